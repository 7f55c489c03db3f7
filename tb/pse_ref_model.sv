// ---------------------------------------------------------------------------
// pse_ref_model.sv  Reference model of the ownership table and rules
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

package pse_ref_model_pkg;

  import pse_tb_pkg::*;

  class pse_ref_model;

    // Table image by byte address
    bit [127:0] image [bit [51:0]];

    // Result of the last evaluation
    bit [7:0]   status;
    bit [39:0]  payload;
    bit [51:0]  write_address [$];
    bit [127:0] write_data    [$];
    bit         needs_shootdown;
    bit [15:0]  shootdown_asid;
    bit [39:0]  shootdown_page;
    bit [1:0]   shootdown_size;

    // Entries read by the last evaluation, for the miss bound
    bit [51:0]  read_address  [$];
    bit         memory_error;

    // Index in the write lists of the write that commits the transition,
    // -1 when there is none
    int         commit_write;

    // Reads before the commit that the memory answered with an error
    // response, as the scoreboard saw them, and a reclaim's reads of its
    // heads and page after the busy write
    bit         faulted [bit [51:0]];
    bit         clear_faulted;

    // Head counts that disagree with the owned pages, from check_counts
    string      count_report;

    // -----------------------------------------------------------------------
    // Image access
    // -----------------------------------------------------------------------
    function bit [127:0] peek(bit [51:0] address);
      if (image.exists(address)) begin
        return image[address];
      end
      return '0;
    endfunction

    function void poke(bit [51:0] address, bit [127:0] entry);
      image[address] = entry;
    endfunction

    function void copy_from_memory();
      image.delete();
      foreach (memory_image[address]) begin
        image[address] = memory_image[address];
      end
    endfunction

    // -----------------------------------------------------------------------
    // Packet check
    // -----------------------------------------------------------------------
    function bit malformed(bit [127:0] word);
      bit [3:0]  opcode;
      bit [1:0]  size;
      bit [39:0] page;
      bit [39:0] guest_page;
      opcode     = word[3:0];
      size       = word[33:32];
      page       = word[79:40];
      guest_page = word[119:80];

      if (opcode == OP_CFG_WRITE || opcode == OP_CFG_READ) begin
        return (word[63:24] != 0);
      end
      if (opcode != OP_ASSIGN && opcode != OP_VALIDATE && opcode != OP_RECLAIM) begin
        return 1'b1;
      end
      if (word[39:36] != 0 || word[127:120] != 0) begin
        return 1'b1;
      end
      if (size == 2'd3) begin
        return 1'b1;
      end
      if ((page & size_mask(size)) != 0) begin
        return 1'b1;
      end
      if (opcode == OP_ASSIGN && (guest_page & size_mask(size)) != 0) begin
        return 1'b1;
      end
      return 1'b0;
    endfunction

    // -----------------------------------------------------------------------
    // Regions: a validate holds its page, assign and reclaim the 1 GiB region
    // -----------------------------------------------------------------------
    function void region_of(bit [127:0] word, output bit [39:0] frame, output bit [1:0] size);
      if (word[3:0] == OP_VALIDATE) begin
        frame = word[79:40];
        size  = word[33:32];
      end
      else begin
        frame = head_1g(word[79:40]);
        size  = SIZE_1G;
      end
    endfunction

    function bit overlaps(bit [127:0] first, bit [127:0] second);
      bit [39:0] frame_a;
      bit [39:0] frame_b;
      bit [1:0]  size_a;
      bit [1:0]  size_b;
      bit [39:0] mask;
      region_of(first, frame_a, size_a);
      region_of(second, frame_b, size_b);
      mask = (size_a > size_b) ? size_mask(size_a) : size_mask(size_b);
      return ((frame_a & ~mask) == (frame_b & ~mask));
    endfunction

    // -----------------------------------------------------------------------
    // Steps
    // -----------------------------------------------------------------------
    local function void clear_result();
      status          = ST_OK;
      payload         = '0;
      needs_shootdown = 1'b0;
      memory_error    = 1'b0;
      commit_write    = -1;
      write_address.delete();
      write_data.delete();
      read_address.delete();
    endfunction

    function void clear_faults();
      faulted.delete();
      clear_faulted = 1'b0;
    endfunction

    // A read before the commit answered with an error response ends the
    // command
    local function bit [127:0] read_step(bit [51:0] address);
      read_address.push_back(address);
      if (faulted.exists(address) || read_error_address.exists(address)) begin
        memory_error = 1'b1;
        status       = ST_MEMORY_ERROR;
      end
      return peek(address);
    endfunction

    // A head step after the commit takes the cached line or the
    // transition's copy of its head and reads no memory, so it always
    // finishes
    local function bit [127:0] head_read(bit [51:0] address);
      read_address.push_back(address);
      return peek(address);
    endfunction

    local function void write_step(bit [51:0] address, bit [127:0] entry);
      if (peek(address) != entry) begin
        image[address] = entry;
        write_address.push_back(address);
        write_data.push_back(entry);
      end
    endfunction

    local function bit [127:0] add_count_2m(bit [127:0] entry, int delta);
      bit [9:0] count;
      count         = entry[73:64];
      count         = count + delta;
      entry[73:64]  = count;
      return entry;
    endfunction

    local function bit [127:0] add_count_1g(bit [127:0] entry, int delta);
      bit [18:0] count;
      count         = entry[92:74];
      count         = count + delta;
      entry[92:74]  = count;
      return entry;
    endfunction

    // Payload of a command that fails at its page step. An assigned,
    // immutable entry is not shown, so that its owner stays hidden.
    local function bit [39:0] failed_payload(bit [127:0] entry);
      if (entry[0] && entry[2]) begin
        return '0;
      end
      return {18'h0, entry[21:0]};
    endfunction

    // -----------------------------------------------------------------------
    // Assign
    // -----------------------------------------------------------------------
    function void evaluate_assign(bit [127:0] word, bit [39:0] table_base);
      bit [39:0]  page;
      bit [1:0]   size;
      bit [51:0]  page_address;
      bit [51:0]  address_2m;
      bit [51:0]  address_1g;
      bit [127:0] entry;
      bit [127:0] written;

      clear_result();
      page         = word[79:40];
      size         = word[33:32];
      page_address = entry_address(table_base, page);
      address_2m   = entry_address(table_base, head_2m(page));
      address_1g   = entry_address(table_base, head_1g(page));

      if (size != SIZE_1G) begin
        entry = read_step(address_1g);
        if (memory_error) return;
        if (entry[0] && entry[5:4] == SIZE_1G) begin
          status = ST_OVERLAP;
          return;
        end
      end
      if (size == SIZE_4K) begin
        entry = read_step(address_2m);
        if (memory_error) return;
        if (entry[0] && entry[5:4] == SIZE_2M) begin
          status = ST_OVERLAP;
          return;
        end
      end

      entry = read_step(page_address);
      if (memory_error) return;
      if (entry[3]) begin
        status  = ST_BUSY;
        payload = failed_payload(entry);
        return;
      end
      if (entry[0]) begin
        status  = ST_ALREADY_ASSIGNED;
        payload = failed_payload(entry);
        return;
      end
      if ((size == SIZE_2M && entry[73:64] != 0) || (size == SIZE_1G && entry[92:74] != 0)) begin
        status  = ST_OVERLAP;
        payload = failed_payload(entry);
        return;
      end

      written         = owned_entry(word[31:16], size, 1'b0, word[34], word[119:80]);
      written[92:64]  = entry[92:64];
      commit_write    = write_address.size();
      write_step(page_address, written);

      if (size == SIZE_4K) begin
        write_step(address_2m, add_count_2m(head_read(address_2m), 1));
      end
      if (size != SIZE_1G) begin
        write_step(address_1g, add_count_1g(head_read(address_1g), 1));
      end

      entry   = peek(page_address);
      payload = {18'h0, entry[21:0]};
    endfunction

    // -----------------------------------------------------------------------
    // Validate
    // -----------------------------------------------------------------------
    function void evaluate_validate(bit [127:0] word, bit [39:0] table_base);
      bit [51:0]  page_address;
      bit [127:0] entry;

      clear_result();
      page_address = entry_address(table_base, word[79:40]);
      entry        = read_step(page_address);
      if (memory_error) return;
      payload      = failed_payload(entry);

      if (!entry[0]) begin
        status = ST_NOT_ASSIGNED;
      end
      else if (entry[3]) begin
        status = ST_BUSY;
      end
      else if (entry[2]) begin
        status = ST_IMMUTABLE;
      end
      else if (entry[23:8] != word[31:16]) begin
        status = ST_WRONG_OWNER;
      end
      else if (entry[5:4] != word[33:32]) begin
        status = ST_WRONG_SIZE;
      end
      else if (entry[63:24] != word[119:80]) begin
        status = ST_WRONG_GUEST_PAGE;
      end
      else begin
        entry[1] = word[35];
        write_step(page_address, entry);
        payload = {18'h0, entry[21:0]};
      end
    endfunction

    // -----------------------------------------------------------------------
    // Reclaim, first step: the checks and the busy write
    // -----------------------------------------------------------------------
    function void evaluate_reclaim_start(bit [127:0] word, bit [39:0] table_base);
      bit [51:0]  page_address;
      bit [127:0] entry;

      clear_result();
      page_address = entry_address(table_base, word[79:40]);
      entry        = read_step(page_address);
      if (memory_error) return;
      payload      = failed_payload(entry);

      if (!entry[0]) begin
        status = ST_NOT_ASSIGNED;
        return;
      end
      if (entry[2]) begin
        status = ST_IMMUTABLE;
        return;
      end
      if (entry[5:4] != word[33:32]) begin
        status = ST_WRONG_SIZE;
        return;
      end

      entry[3] = 1'b1;
      entry[1] = 1'b0;
      write_step(page_address, entry);
      payload         = {18'h0, entry[21:0]};
      needs_shootdown = 1'b1;
      shootdown_asid  = entry[23:8];
      shootdown_page  = word[79:40];
      shootdown_size  = word[33:32];
    endfunction

    // Reclaim, the rest once the shootdown outcome is known. The writes of the
    // first step stay in the result lists ahead of these.
    function void evaluate_reclaim_finish(bit [127:0] word, bit [39:0] table_base,
                                          bit [7:0] outcome, bit [15:0] agents);
      bit [39:0]  page;
      bit [1:0]   size;
      bit [51:0]  page_address;
      bit [51:0]  address_2m;
      bit [51:0]  address_1g;
      bit [127:0] entry;

      page         = word[79:40];
      size         = word[33:32];
      page_address = entry_address(table_base, page);
      address_2m   = entry_address(table_base, head_2m(page));
      address_1g   = entry_address(table_base, head_1g(page));

      if (outcome != ST_OK) begin
        status  = outcome;
        payload = {24'h0, agents};
        return;
      end

      // The heads and then the page are read again before the unassigned
      // write, and an error response to any of them leaves the page busy
      if (clear_faulted) begin
        memory_error = 1'b1;
        status       = ST_MEMORY_ERROR;
        payload      = '0;
        return;
      end

      entry          = peek(page_address);
      entry[63:0]    = '0;
      commit_write   = write_address.size();
      write_step(page_address, entry);
      if (size == SIZE_4K) begin
        write_step(address_2m, add_count_2m(head_read(address_2m), -1));
      end
      if (size != SIZE_1G) begin
        write_step(address_1g, add_count_1g(head_read(address_1g), -1));
      end
      entry   = peek(page_address);
      status  = ST_OK;
      payload = {18'h0, entry[21:0]};
    endfunction

    // -----------------------------------------------------------------------
    // Table consistency: head counts against the owned pages of a region
    // -----------------------------------------------------------------------
    // Every head in the range is checked, also one whose region owns nothing
    // and whose count should be zero. The first faults go to count_report.
    function int check_counts(bit [39:0] table_base, bit [39:0] first_frame, int frames);
      int         faults;
      int         count_2m [bit [39:0]];
      int         count_1g [bit [39:0]];
      bit [127:0] entry;
      bit [39:0]  frame;
      faults       = 0;
      count_report = "";
      foreach (image[address]) begin
        entry = image[address];
        frame = (address - {table_base, 12'h000}) >> 4;
        if (frame < first_frame || frame >= first_frame + frames) begin
          continue;
        end
        if (!count_2m.exists(head_2m(frame))) begin
          count_2m[head_2m(frame)] = 0;
        end
        if (!count_1g.exists(head_1g(frame))) begin
          count_1g[head_1g(frame)] = 0;
        end
        if (entry[0] && entry[5:4] == SIZE_4K) begin
          count_2m[head_2m(frame)]++;
        end
        if (entry[0] && entry[5:4] != SIZE_1G) begin
          count_1g[head_1g(frame)]++;
        end
      end
      foreach (count_2m[head]) begin
        entry = peek(entry_address(table_base, head));
        if (entry[73:64] != count_2m[head]) begin
          faults++;
          if (faults <= 4) begin
            count_report = {count_report, $sformatf(" count_2m of %h is %0d for %0d owned pages;", head, entry[73:64],
                                                    count_2m[head])};
          end
        end
      end
      foreach (count_1g[head]) begin
        entry = peek(entry_address(table_base, head));
        if (entry[92:74] != count_1g[head]) begin
          faults++;
          if (faults <= 4) begin
            count_report = {count_report, $sformatf(" count_1g of %h is %0d for %0d owned pages;", head, entry[92:74],
                                                    count_1g[head])};
          end
        end
      end
      return faults;
    endfunction

  endclass

endpackage
