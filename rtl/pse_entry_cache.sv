// ---------------------------------------------------------------------------
// pse_entry_cache.sv  Tag and data banks, lookup, way select, slots
// ---------------------------------------------------------------------------

module pse_entry_cache
  import pse_pkg::*;
#(
  parameter int READ_DEPTH  = 2,
  parameter int WRITE_DEPTH = 4
) (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         scan_en,

  // Slot phase, high in the cycles of C2, C4 and C6
  output logic         phase,

  // Invalidation walk
  input  logic         inval_req,
  output logic         inval_busy,

  // Issue slots
  input  logic         replay_any,
  output logic         replay_go,
  output logic         new_slot_ok,
  input  logic         new_take,
  input  logic         fill_urgent,
  input  logic [1:0]   read_count,
  input  logic [2:0]   write_count,

  // Lookup request into C3
  input  logic [5:0]   lookup_index,
  input  logic [39:0]  lookup_frame,
  input  logic [7:0]   lookup_set,

  // Held ways of the C3 set
  output logic [7:0]   query_set,
  input  logic [3:0]   held,
  input  logic [23:0]  holders,

  // Lookup outcome at C5
  output logic         outcome_valid,
  output logic         outcome_miss,
  output logic         outcome_conflict,
  output logic [5:0]   outcome_index,
  output logic [1:0]   outcome_way,
  output logic [7:0]   outcome_set,
  output logic [5:0]   outcome_holder,

  // Head copy for a count step at C4
  input  logic         copy_valid,
  input  logic [127:0] copy_entry,

  // Read request at C4
  input  logic [39:0]  table_base,
  output logic         read_push,
  output logic [5:0]   read_index,
  output logic [51:0]  read_address,

  // Fills
  input  logic         fill_valid,
  input  logic [5:0]   fill_index,
  input  logic [127:0] fill_data,
  input  logic         fill_error,
  output logic         fill_take,

  // Operand at C5
  output logic         operand_valid,
  output logic         operand_error,
  output logic [5:0]   operand_index,
  output logic [127:0] operand_entry,
  input  logic [7:0]   operand_hold_set,
  input  logic [1:0]   operand_hold_way,

  // Update result at C5
  input  logic [127:0] result_entry,
  input  logic         result_write,
  input  logic [31:0]  result_tag_bits,
  output logic [127:0] written_entry,

  // Events
  output logic         count_hit,
  output logic         count_miss,
  output logic         parity_fault,

  // Memory BIST
  input  logic         bist_active,
  input  logic [7:0]   bist_ce,
  input  logic [7:0]   bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [127:0] bist_wdata,
  output logic [511:0] bist_rdata_data,
  output logic [135:0] bist_rdata_tag
);

  // ---------------------------------------------------------------------------
  // Slot phase and invalidation walk
  // ---------------------------------------------------------------------------
  logic [7:0] walk_set;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      phase <= 1'b0;
      inval_busy <= 1'b1;
      walk_set <= '0;
    end else begin
      phase <= !phase;
      if (inval_req) begin
        inval_busy <= 1'b1;
        walk_set <= '0;
      end else if (inval_busy) begin
        inval_busy <= (walk_set != '1);
        walk_set <= walk_set + 8'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Issue slots
  // ---------------------------------------------------------------------------
  // Lookups enter C3 only in the cycle after phase is high, so that reads
  // fall on even slots and the writes three cycles later on odd ones. The
  // queue credits count every write or read that may still be pushed ahead
  // of the new lookup.
  logic       c3_valid;
  logic       c4_valid;
  logic       credits_ok;
  logic       fill_stop;
  logic       slot_ok;

  assign credits_ok = ((2'(c4_valid) + read_count) <= 2'(READ_DEPTH - 1)) && (write_count <= 3'(WRITE_DEPTH - 2));

  // A waiting fill stops one lookup. With C4 empty the fill takes this
  // cycle's slot anyway, so no second lookup is stopped.
  assign fill_stop = fill_urgent && c4_valid;
  assign slot_ok = phase && !inval_busy && !bist_active && !fill_stop && credits_ok;
  assign replay_go = slot_ok && replay_any;
  assign new_slot_ok = slot_ok && !replay_any;

  // ---------------------------------------------------------------------------
  // C3: bank read
  // ---------------------------------------------------------------------------
  logic [5:0]  c3_index;
  logic [39:0] c3_frame;
  logic [7:0]  c3_set;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      c3_valid <= 1'b0;
    end else begin
      c3_valid <= replay_go || new_take;
    end
  end

  always_ff @(posedge core_clk) begin
    c3_index <= lookup_index;
    c3_frame <= lookup_frame;
    c3_set <= lookup_set;
  end

  assign query_set = c3_set;

  // ---------------------------------------------------------------------------
  // C4 registers
  // ---------------------------------------------------------------------------
  // The read address is added here, a cycle ahead of the miss decision, so
  // that C4 holds no carry chain.
  logic [5:0]  c4_index;
  logic [31:0] c4_tag_bits;
  logic [51:0] c4_address;
  logic [7:0]  c4_set;
  logic [3:0]  c4_held;
  logic [5:0]  c4_holder [4];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      c4_valid <= 1'b0;
    end else begin
      c4_valid <= c3_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    c4_index <= c3_index;
    c4_tag_bits <= c3_frame[39:8];
    c4_address <= entry_address(table_base, c3_frame);
    c4_set <= c3_set;
    c4_held <= held;
    for (int w = 0; w < 4; w++) begin
      c4_holder[w] <= holders[w*6 +: 6];
    end
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------
  logic         write_valid;
  logic [7:0]   write_set;
  logic [1:0]   write_way;
  logic [127:0] write_data;
  logic         write_tag;
  logic [33:0]  write_tag_word;

  logic [3:0]   data_ce;
  logic [3:0]   data_we;
  logic [31:0]  data_addr;
  logic [511:0] data_wdata;
  logic [511:0] data_rdata;
  logic [3:0]   tag_ce;
  logic [3:0]   tag_we;
  logic [31:0]  tag_addr;
  logic [135:0] tag_wdata;
  logic [135:0] tag_rdata;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      if (bist_active) begin
        data_ce[w] = bist_ce[w];
        data_we[w] = bist_we[w];
        data_addr[w*8 +: 8] = bist_addr;
        data_wdata[w*128 +: 128] = bist_wdata;
        tag_ce[w] = bist_ce[4+w];
        tag_we[w] = bist_we[4+w];
        tag_addr[w*8 +: 8] = bist_addr;
        tag_wdata[w*34 +: 34] = bist_wdata[33:0];
      end else if (inval_busy) begin
        data_ce[w] = 1'b0;
        data_we[w] = 1'b0;
        data_addr[w*8 +: 8] = walk_set;
        data_wdata[w*128 +: 128] = write_data;
        tag_ce[w] = 1'b1;
        tag_we[w] = 1'b1;
        tag_addr[w*8 +: 8] = walk_set;
        tag_wdata[w*34 +: 34] = '0;
      end else begin
        data_ce[w] = c3_valid || (write_valid && (write_way == 2'(w)));
        data_we[w] = !c3_valid;
        data_addr[w*8 +: 8] = c3_valid ? c3_set : write_set;
        data_wdata[w*128 +: 128] = write_data;
        tag_ce[w] = c3_valid || (write_valid && write_tag && (write_way == 2'(w)));
        tag_we[w] = !c3_valid;
        tag_addr[w*8 +: 8] = c3_valid ? c3_set : write_set;
        tag_wdata[w*34 +: 34] = write_tag_word;
      end
    end
  end

  pse_sram_256x128 u_data [3:0] (
    .clk   (core_clk),
    .ce    (data_ce),
    .we    (data_we),
    .addr  (data_addr),
    .wdata (data_wdata),
    .rdata (data_rdata)
  );

  pse_sram_256x34 u_tag [3:0] (
    .clk   (core_clk),
    .ce    (tag_ce),
    .we    (tag_we),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata)
  );

  assign bist_rdata_data = data_rdata;
  assign bist_rdata_tag = tag_rdata;

  // ---------------------------------------------------------------------------
  // C4: forwarding, tag compare and way select
  // ---------------------------------------------------------------------------
  // The write that lands in this cycle (C6 of an older operation) is not in
  // the bank read of the previous cycle, so it replaces that way here.
  logic [3:0]   forward;
  logic [33:0]  way_tag   [4];
  logic [127:0] way_data  [4];
  logic [3:0]   way_parity_bad;
  logic [3:0]   way_valid;
  logic [3:0]   way_match;
  logic [3:0]   way_hit;

  for (genvar w = 0; w < 4; w++) begin : g_way
    assign forward[w] = write_valid && (write_set == c4_set) && (write_way == 2'(w));
    assign way_tag[w] = (forward[w] && write_tag) ? write_tag_word : tag_rdata[w*34 +: 34];
    assign way_data[w] = forward[w] ? write_data : data_rdata[w*128 +: 128];
    assign way_parity_bad[w] = ^way_tag[w];
    assign way_valid[w] = way_tag[w][TAG_VALID] && !way_parity_bad[w];
    assign way_match[w] = way_valid[w] && (way_tag[w][31:0] == c4_tag_bits);
    assign way_hit[w] = way_match[w] && !c4_held[w];
  end

  logic any_hit;
  logic held_match;
  logic all_held;
  logic lookup_hit;
  logic lookup_miss;
  logic lookup_conflict;
  logic copy_take;

  // A count step that misses takes the transition's own copy of its head
  // and reads no memory. A line in a held way is waited for as before,
  // since the fill may fail and leave it valid.
  assign any_hit = |way_hit;
  assign held_match = |(way_match & c4_held);
  assign all_held = &c4_held;
  assign lookup_hit = c4_valid && any_hit;
  assign copy_take = c4_valid && copy_valid && !any_hit && !held_match;
  assign lookup_miss = c4_valid && !any_hit && !held_match && !all_held && !copy_valid;
  assign lookup_conflict = c4_valid && !any_hit && (held_match || (all_held && !copy_valid));

  logic [127:0] hit_data;
  logic [1:0]   hit_way;

  always_comb begin
    hit_data = '0;
    hit_way = '0;
    for (int w = 0; w < 4; w++) begin
      hit_data = hit_data | (way_hit[w] ? way_data[w] : '0);
      hit_way = hit_way | (way_hit[w] ? 2'(w) : 2'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // C4: victim choice
  // ---------------------------------------------------------------------------
  // An invalid way that no entry holds goes first, then the pseudo-LRU way,
  // then any way that no entry holds.
  logic [2:0] plru_bits [256];
  logic [2:0] plru_read;
  logic [1:0] plru_way;
  logic [3:0] free_ways;
  logic [3:0] open_ways;
  logic [3:0] free_first;
  logic [3:0] open_first;
  logic [1:0] victim_way;

  assign plru_read = plru_bits[c4_set];
  assign plru_way = plru_read[0] ? {1'b1, plru_read[2]} : {1'b0, plru_read[1]};
  assign open_ways = ~c4_held;
  assign free_ways = ~way_valid & open_ways;
  assign free_first = 4'(first_one(64'(free_ways)));
  assign open_first = 4'(first_one(64'(open_ways)));

  always_comb begin
    if (free_ways != '0) begin
      victim_way = 2'(onehot_index(64'(free_first)));
    end else if (open_ways[plru_way]) begin
      victim_way = plru_way;
    end else begin
      victim_way = 2'(onehot_index(64'(open_first)));
    end
  end

  // A match on a held way waits for its holder; with every way held the
  // lookup waits for the holder of way 0.
  logic [5:0] conflict_holder;

  always_comb begin
    conflict_holder = c4_holder[0];
    for (int w = 0; w < 4; w++) begin
      if (way_match[w] && c4_held[w]) begin
        conflict_holder = c4_holder[w];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // C4: read request and fill slot
  // ---------------------------------------------------------------------------
  assign read_push = lookup_miss;
  assign read_index = c4_index;
  assign read_address = c4_address;

  // A fill takes the C5 slot of a lookup that neither hit nor took its copy,
  // or of no lookup.
  assign fill_take = phase && fill_valid && !lookup_hit && !copy_take && (write_count <= 3'(WRITE_DEPTH - 1));

  // ---------------------------------------------------------------------------
  // C5 registers
  // ---------------------------------------------------------------------------
  logic       outcome_hit;
  logic       outcome_copy;
  logic       operand_fill;
  logic       operand_copy;
  logic [1:0] operand_way;
  logic [7:0] operand_set;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      outcome_valid <= 1'b0;
      outcome_hit <= 1'b0;
      outcome_copy <= 1'b0;
      outcome_miss <= 1'b0;
      outcome_conflict <= 1'b0;
      operand_valid <= 1'b0;
      parity_fault <= 1'b0;
    end else begin
      outcome_valid <= c4_valid;
      outcome_hit <= lookup_hit;
      outcome_copy <= copy_take;
      outcome_miss <= lookup_miss;
      outcome_conflict <= lookup_conflict;
      operand_valid <= lookup_hit || fill_take || copy_take;
      parity_fault <= c4_valid && (way_parity_bad != '0);
    end
  end

  always_ff @(posedge core_clk) begin
    outcome_index <= c4_index;
    outcome_way <= victim_way;
    outcome_set <= c4_set;
    outcome_holder <= conflict_holder;
    operand_fill <= !lookup_hit && !copy_take;
    operand_copy <= copy_take;
    operand_error <= fill_error && !lookup_hit && !copy_take;
    operand_index <= (lookup_hit || copy_take) ? c4_index : fill_index;
    operand_entry <= lookup_hit ? hit_data : (copy_take ? copy_entry : fill_data);
    operand_way <= hit_way;
    operand_set <= c4_set;
  end

  assign count_hit = outcome_hit;
  assign count_miss = outcome_miss || outcome_copy;

  // ---------------------------------------------------------------------------
  // C6: bank write
  // ---------------------------------------------------------------------------
  logic [7:0] next_write_set;
  logic [1:0] next_write_way;
  logic       install;

  assign install = operand_valid && operand_fill && !operand_error;
  assign next_write_set = operand_fill ? operand_hold_set : operand_set;
  assign next_write_way = operand_fill ? operand_hold_way : operand_way;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= install || (result_write && !operand_copy);
    end
  end

  always_ff @(posedge core_clk) begin
    write_set <= next_write_set;
    write_way <= next_write_way;
    write_data <= result_entry;
    write_tag <= operand_fill;
    write_tag_word <= tag_word(result_tag_bits);
  end

  assign written_entry = write_data;

  // ---------------------------------------------------------------------------
  // Pseudo-LRU
  // ---------------------------------------------------------------------------
  // Bit 0 points at the victim half, bit 1 into ways 0-1, bit 2 into ways
  // 2-3. Sets are gated in groups of 16; the walk clears them.
  logic       plru_write;
  logic [2:0] plru_touched;
  logic [7:0] plru_set;

  assign plru_write = operand_valid && !operand_error && !operand_copy;
  assign plru_set = inval_busy ? walk_set : next_write_set;

  always_comb begin
    plru_touched = plru_bits[next_write_set];
    case (next_write_way)
      2'd0: begin
        plru_touched[0] = 1'b1;
        plru_touched[1] = 1'b1;
      end
      2'd1: begin
        plru_touched[0] = 1'b1;
        plru_touched[1] = 1'b0;
      end
      2'd2: begin
        plru_touched[0] = 1'b0;
        plru_touched[2] = 1'b1;
      end
      default: begin
        plru_touched[0] = 1'b0;
        plru_touched[2] = 1'b0;
      end
    endcase
    if (inval_busy) begin
      plru_touched = '0;
    end
  end

  for (genvar g = 0; g < 16; g++) begin : g_plru_group
    logic group_clock;
    logic group_enable;

    assign group_enable = (plru_write || inval_busy) && (plru_set[7:4] == 4'(g));

    pse_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (group_enable),
      .test_enable (scan_en),
      .gated_clk   (group_clock)
    );

    logic [2:0] group_bits [16];

    always_ff @(posedge group_clock) begin
      for (int r = 0; r < 16; r++) begin
        if (plru_set[3:0] == 4'(r)) begin
          group_bits[r] <= plru_touched;
        end
      end
    end

    for (genvar r = 0; r < 16; r++) begin : g_row
      assign plru_bits[g*16 + r] = group_bits[r];
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

`ifndef SYNTHESIS
  // From a random start the design runs unreset until the synchronized
  // reset acts, so the checks hold from the first reset on
  bit core_reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (core_rst === 1'b1) begin
      core_reset_seen <= 1'b1;
    end
  end

  lookup_on_even_slot: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0 || !core_reset_seen) (c3_valid) -> (!phase));
  write_on_odd_slot: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0 || !core_reset_seen) (write_valid) -> (phase));
  no_lookup_during_walk: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0 || !core_reset_seen) (inval_busy) -> (!c3_valid && !write_valid && !operand_valid));
  one_way_hits: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0 || !core_reset_seen) (c4_valid) -> (((way_match & (way_match - 4'd1)) == '0)));
`endif

endmodule
