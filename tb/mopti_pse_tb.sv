// ---------------------------------------------------------------------------
// mopti_pse_tb.sv  Self-checking top-level testbench of the engine
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module mopti_pse_tb;

  import pse_tb_pkg::*;
  import pse_tb_scoreboard_pkg::*;

  // -------------------------------------------------------------------------
  // Ports of the engine
  // -------------------------------------------------------------------------
  logic         core_clk;
  logic         core_rst_n;
  logic         fabric_clk;
  logic         fabric_rst_n;

  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [127:0] cmd_data  = '0;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [63:0]  cpl_data;

  logic         sd_valid;
  logic [15:0]  sd_asid;
  logic [39:0]  sd_page;
  logic [1:0]   sd_size;
  logic [15:0]  sd_ack;

  logic         axi_awvalid;
  logic         axi_awready;
  logic [5:0]   axi_awid;
  logic [51:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [5:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [5:0]   axi_arid;
  logic [51:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [5:0]   axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  logic         fk_valid;
  logic         fk_ready;
  logic [15:0]  fk_asid;
  logic [39:0]  fk_page;
  logic [1:0]   fk_size;
  logic         fk_done;

  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in   = '0;
  logic [15:0]  scan_out;

  // -------------------------------------------------------------------------
  // Clocks, engine and the models around it
  // -------------------------------------------------------------------------
  pse_tb_clock_reset u_clocks (
    .core_clk     (core_clk),
    .fabric_clk   (fabric_clk),
    .core_rst_n   (core_rst_n),
    .fabric_rst_n (fabric_rst_n)
  );

  mopti_pse dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_data     (cmd_data),
    .cpl_valid    (cpl_valid),
    .cpl_ready    (cpl_ready),
    .cpl_data     (cpl_data),
    .sd_valid     (sd_valid),
    .sd_asid      (sd_asid),
    .sd_page      (sd_page),
    .sd_size      (sd_size),
    .sd_ack       (sd_ack),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awid     (axi_awid),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_awsize   (axi_awsize),
    .axi_awburst  (axi_awburst),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (axi_wlast),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bid      (axi_bid),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_arid     (axi_arid),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rid      (axi_rid),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .fk_valid     (fk_valid),
    .fk_ready     (fk_ready),
    .fk_asid      (fk_asid),
    .fk_page      (fk_page),
    .fk_size      (fk_size),
    .fk_done      (fk_done),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  pse_tb_axi_memory u_memory (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awid     (axi_awid),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_awsize   (axi_awsize),
    .axi_awburst  (axi_awburst),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (axi_wlast),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bid      (axi_bid),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_arid     (axi_arid),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rid      (axi_rid),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast)
  );

  pse_tb_agents u_agents (
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .sd_valid     (sd_valid),
    .sd_asid      (sd_asid),
    .sd_page      (sd_page),
    .sd_size      (sd_size),
    .sd_ack       (sd_ack)
  );

  pse_tb_flush_responder u_flush (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fk_valid     (fk_valid),
    .fk_ready     (fk_ready),
    .fk_asid      (fk_asid),
    .fk_page      (fk_page),
    .fk_size      (fk_size),
    .fk_done      (fk_done)
  );

  pse_tb_completion_checker u_completions (
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .cpl_valid    (cpl_valid),
    .cpl_ready    (cpl_ready),
    .cpl_data     (cpl_data)
  );

  // -------------------------------------------------------------------------
  // Cycle counts and port timing records
  // -------------------------------------------------------------------------
  longint      core_cycle   = 0;
  longint      fabric_cycle = 0;
  longint      aw_accept_cycle [$];
  bit          record_aw;
  realtime     awvalid_rise_at;
  logic        awvalid_before = 1'b0;
  realtime     cmd_accept_at [int unsigned];

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (axi_awvalid === 1'b1 && !awvalid_before) begin
      awvalid_rise_at = $realtime;
    end
    awvalid_before <= (axi_awvalid === 1'b1) && !(axi_awready === 1'b1);
    if (record_aw && axi_awvalid === 1'b1 && axi_awready === 1'b1) begin
      aw_accept_cycle.push_back(core_cycle);
    end
  end

  always @(posedge fabric_clk) begin
    fabric_cycle <= fabric_cycle + 1;
  end

  // -------------------------------------------------------------------------
  // Command driver
  // -------------------------------------------------------------------------
  command_t    send_queue [$];
  int unsigned sent_count;
  int          driver_gap_percent = 0;
  bit          driver_paused      = 1'b0;
  bit [11:0]   tag_counter        = 12'h001;

  always @(posedge fabric_clk) begin
    bit accepted;
    accepted = 1'b0;
    if (fabric_rst_n && cmd_valid && cmd_ready === 1'b1) begin
      command_t    command;
      int unsigned serial;
      command  = send_queue.pop_front();
      serial = accept(command);
      accepted = 1'b1;
      if (serial != command.serial) begin
        fail($sformatf("driver and scoreboard disagree on serial (%0d, %0d)", command.serial, serial));
      end
      cmd_accept_at[serial] = $realtime;
    end
    if (fabric_rst_n && cmd_valid && cmd_ready !== 1'b1) begin
      stall_cmd++;
    end

    if (!fabric_rst_n) begin
      cmd_valid <= 1'b0;
    end
    else if (cmd_valid && !accepted) begin
      cmd_valid <= 1'b1;
    end
    else if (send_queue.size() > 0 && !driver_paused && !chance(driver_gap_percent)) begin
      cmd_valid <= 1'b1;
      cmd_data  <= send_queue[0].word;
    end
    else begin
      cmd_valid <= 1'b0;
    end
  end

  function automatic bit tag_in_use(bit [11:0] tag);
    foreach (pending[i]) begin
      if (pending[i].word[15:4] == tag) begin
        return 1'b1;
      end
    end
    foreach (send_queue[i]) begin
      if (send_queue[i].word[15:4] == tag) begin
        return 1'b1;
      end
    end
    return cut_holds_tag(tag);
  endfunction

  function automatic int unsigned send(bit [127:0] word, int status = -1, longint payload = -1);
    command_t command;
    while (tag_in_use(tag_counter)) begin
      tag_counter++;
    end
    word[15:4]                   = tag_counter;
    tag_counter++;
    command                      = '{default: '0};
    command.word                 = word;
    command.serial             = sent_count;
    command.has_expected_status  = (status >= 0);
    command.expected_status      = status[7:0];
    command.has_expected_payload = (payload >= 0);
    command.expected_payload     = payload[39:0];
    sent_count++;
    send_queue.push_back(command);
    return command.serial;
  endfunction

  // Accept any outcome of a command whose result the specification leaves open
  function automatic void relax(int unsigned serial);
    foreach (send_queue[i]) begin
      if (send_queue[i].serial == serial) begin
        send_queue[i].any_outcome = 1'b1;
      end
    end
    foreach (pending[i]) begin
      if (pending[i].serial == serial) begin
        pending[i].any_outcome = 1'b1;
      end
    end
  endfunction

  // -------------------------------------------------------------------------
  // Waiting
  // -------------------------------------------------------------------------
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_fabric(int cycles);
    repeat (cycles) @(posedge fabric_clk);
  endtask

  // Keep the driver fed without letting its queue grow without bound
  task automatic wait_room(int limit);
    while (send_queue.size() >= limit) begin
      @(posedge fabric_clk);
    end
  endtask

  task automatic wait_done(int unsigned serial, int limit = 40000);
    longint start;
    start = core_cycle;
    while (!completion_word.exists(serial)) begin
      @(posedge core_clk);
      if (core_cycle - start > limit) begin
        fail($sformatf("seq %0d did not complete within %0d core cycles", serial, limit));
        return;
      end
    end
  endtask

  function automatic bit [7:0] status_of(int unsigned serial);
    return completion_word.exists(serial) ? completion_word[serial][23:16] : 8'hFF;
  endfunction

  function automatic bit [39:0] payload_of(int unsigned serial);
    return completion_word.exists(serial) ? completion_word[serial][63:24] : 40'h0;
  endfunction

  function automatic int live_pending();
    int count;
    count = 0;
    foreach (pending[i]) begin
      if (!pending[i].may_drop) begin
        count++;
      end
    end
    return count;
  endfunction

  // Everything sent has completed and the memory and agents are quiet
  task automatic drain(string where, int limit = 30000);
    longint      last_progress;
    int unsigned seen;
    seen          = completions_seen;
    last_progress = core_cycle;
    while (send_queue.size() > 0 || live_pending() > 0 || writes_outstanding > 0 ||
           reads_outstanding > 0 || episode_active >= 0 || sd_valid === 1'b1 || fk_valid === 1'b1) begin
      @(posedge core_clk);
      if (completions_seen != seen) begin
        seen          = completions_seen;
        last_progress = core_cycle;
      end
      if (core_cycle - last_progress > limit) begin
        fail($sformatf("%s: no progress for %0d core cycles (%0d queued, %0d in flight, %0d writes, %0d reads)",
                       where, limit, send_queue.size(), pending.size(), writes_outstanding, reads_outstanding));
        foreach (pending[i]) begin
          $display("  in flight: seq %0d word %h", pending[i].serial, pending[i].word);
        end
        send_queue.delete();
        return;
      end
    end
    wait_core(24);
    check_quiet(where);
  endtask

  // -------------------------------------------------------------------------
  // Tables laid out before a test
  // -------------------------------------------------------------------------
  function automatic void preload_page(bit [39:0] table_base, bit [39:0] frame, bit [15:0] owner,
                                       bit [1:0] size, bit [39:0] guest_page, bit validated = 1'b0,
                                       bit immutable = 1'b0);
    bit [127:0] entry;
    bit [51:0]  address;
    address = entry_address(table_base, frame);
    entry   = owned_entry(owner, size, validated, immutable, guest_page);
    entry[92:64] = model.peek(address) >> 64;
    preload(address, entry);
    if (size == SIZE_4K) begin
      address = entry_address(table_base, head_2m(frame));
      entry   = model.peek(address);
      entry[73:64] = entry[73:64] + 1;
      preload(address, entry);
    end
    if (size != SIZE_1G) begin
      address = entry_address(table_base, head_1g(frame));
      entry   = model.peek(address);
      entry[92:74] = entry[92:74] + 1;
      preload(address, entry);
    end
  endfunction

  function automatic bit [127:0] entry_now(bit [39:0] table_base, bit [39:0] frame);
    return model.peek(entry_address(table_base, frame));
  endfunction

  // Validate that matches the entry as the model holds it, with the
  // validated bit flipped so that it writes
  function automatic bit [127:0] toggling_validate(bit [39:0] table_base, bit [39:0] frame, bit value);
    bit [127:0] entry;
    entry = entry_now(table_base, frame);
    return validate_word(entry[23:8], entry[5:4], value, frame, entry[63:24]);
  endfunction

  // -------------------------------------------------------------------------
  // Configuration packets
  // -------------------------------------------------------------------------
  function automatic int unsigned config_write(bit [7:0] register, bit [39:0] data, int status = -1,
                                               longint payload = -1);
    return send(config_word(1'b1, register, data), status, payload);
  endfunction

  function automatic int unsigned config_read(bit [7:0] register, int status = -1, longint payload = -1);
    return send(config_word(1'b0, register, 40'h0), status, payload);
  endfunction

  task automatic read_register(bit [7:0] register, output bit [39:0] value);
    int unsigned serial;
    serial = config_read(register);
    wait_done(serial);
    value = payload_of(serial);
  endtask

  // -------------------------------------------------------------------------
  // Quiet outputs while the logic behind them is in reset
  // -------------------------------------------------------------------------
  function automatic bit held_in_core_reset(realtime grace_core);
    return core_in_reset && ($realtime - core_reset_fall > grace_core * core_period_ns);
  endfunction

  function automatic bit held_in_fabric_reset(realtime grace_fabric);
    return fabric_in_reset && ($realtime - fabric_reset_fall > grace_fabric * fabric_period_ns);
  endfunction

  bit out_of_first_reset = 1'b0;

  always @(posedge core_clk) begin
    if (held_in_core_reset(5)) begin
      if (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0 || axi_arvalid !== 1'b0 || fk_valid !== 1'b0) begin
        fail($sformatf("core channel valid during core reset (aw %b w %b ar %b fk %b)", axi_awvalid,
                       axi_wvalid, axi_arvalid, fk_valid));
      end
      if (axi_bready !== 1'b0 || axi_rready !== 1'b0) begin
        fail($sformatf("bready or rready high during core reset (%b %b)", axi_bready, axi_rready));
      end
    end
    if (out_of_first_reset && !core_in_reset) begin
      if ($isunknown({axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready, fk_valid})) begin
        fail("unknown value on a core control output");
      end
    end
  end

  always @(posedge fabric_clk) begin
    if (held_in_fabric_reset(5) || held_in_core_reset(5 + 5 * fabric_period_ns / core_period_ns)) begin
      if (cmd_ready !== 1'b0 || cpl_valid !== 1'b0) begin
        fail($sformatf("cmd_ready %b or cpl_valid %b high while a domain is in reset", cmd_ready, cpl_valid));
      end
    end
    if (held_in_fabric_reset(5) && sd_valid !== 1'b0) begin
      fail("sd_valid high during fabric reset");
    end
    if (out_of_first_reset && !fabric_in_reset) begin
      if ($isunknown({cmd_ready, cpl_valid, sd_valid})) begin
        fail("unknown value on a fabric control output");
      end
    end
  end

  // -------------------------------------------------------------------------
  // Figures
  // -------------------------------------------------------------------------
  function automatic real mean_interval(longint cycles [$], int first, int last);
    if (last <= first || last >= cycles.size()) begin
      fail($sformatf("interval window %0d to %0d outside %0d samples", first, last, cycles.size()));
      return 0.0;
    end
    return real'(cycles[last] - cycles[first]) / real'(last - first);
  endfunction

  // =========================================================================
  // Traffic generation
  // =========================================================================
  bit [39:0] universe_frame [$];
  bit [1:0]  universe_size  [$];

  function automatic void add_page(bit [39:0] frame, bit [1:0] size);
    universe_frame.push_back(frame);
    universe_size.push_back(size);
  endfunction

  // Regions of 1 GiB with 4 KiB pages, 2 MiB pages over and beside them, and
  // the 1 GiB head itself, so that assigns meet every overlap rule
  function automatic void build_universe(int first_region, int regions);
    universe_frame.delete();
    universe_size.delete();
    for (int r = first_region; r < first_region + regions; r++) begin
      bit [39:0] head;
      head = 40'(r) << 18;
      add_page(head + 40'h200, SIZE_4K);
      add_page(head + 40'h201, SIZE_4K);
      add_page(head + 40'h202, SIZE_4K);
      add_page(head + 40'h207, SIZE_4K);
      add_page(head + 40'h231, SIZE_4K);
      add_page(head + 40'h3FF, SIZE_4K);
      add_page(head + 40'h000, SIZE_4K);
      add_page(head + 40'h400, SIZE_4K);
      add_page(head + 40'h9C5, SIZE_4K);
      add_page(head + 40'h200, SIZE_2M);
      add_page(head + 40'h400, SIZE_2M);
      add_page(head + 40'h600, SIZE_2M);
      add_page(head + 40'h800, SIZE_2M);
      add_page(head, SIZE_1G);
    end
  endfunction

  function automatic bit [39:0] aligned_guest(bit [1:0] size);
    bit [39:0] guest;
    bit [31:0] high;
    high  = random_word();
    guest = {high[7:0], random_word()};
    return guest & ~size_mask(size);
  endfunction

  function automatic bit [15:0] random_owner();
    case (random_range(0, 3))
      0:       return 16'h0011;
      1:       return 16'h2200;
      2:       return 16'hA5A5;
      default: return 16'h5A5A;
    endcase
  endfunction

  // One command for a page, chosen from the entry as the model holds it
  function automatic bit [127:0] traffic_word(bit [39:0] table_base, int index);
    bit [39:0]  frame;
    bit [1:0]   size;
    bit [127:0] entry;
    int         roll;
    frame = universe_frame[index];
    size  = universe_size[index];
    entry = entry_now(table_base, frame);
    roll  = random_range(0, 99);

    if (entry[3]) begin
      return reclaim_word(random_owner(), entry[5:4], frame);
    end
    if (entry[0]) begin
      if (roll < 66) return validate_word(entry[23:8], entry[5:4], !entry[1], frame, entry[63:24]);
      if (roll < 69) return validate_word(entry[23:8] ^ 16'h0100, entry[5:4], 1'b1, frame, entry[63:24]);
      if (roll < 71) return validate_word(entry[23:8], entry[5:4], 1'b1, frame, entry[63:24] ^ 40'h1000);
      if (roll < 73) return validate_word(entry[23:8], size, 1'b1, frame, entry[63:24]);
      if (roll < 91) return reclaim_word(random_owner(), entry[5:4], frame);
      if (roll < 93) return reclaim_word(entry[23:8], size, frame);
      return assign_word(random_owner(), size, 1'b0, frame, aligned_guest(size));
    end
    if (roll < 85) return assign_word(random_owner(), size, (random_range(0, 99) < 2), frame, aligned_guest(size));
    if (roll < 93) return validate_word(random_owner(), size, 1'b1, frame, aligned_guest(size));
    return reclaim_word(random_owner(), size, frame);
  endfunction

  function automatic int pick_page();
    int roll;
    int index;
    roll  = random_range(0, 99);
    index = random_range(0, universe_frame.size() - 1);
    // The 1 GiB pages take one pick in twenty
    while (universe_size[index] == SIZE_1G && roll >= 5) begin
      index = random_range(0, universe_frame.size() - 1);
    end
    return index;
  endfunction

  function automatic bit [127:0] malformed_word();
    bit [127:0] word;
    word = validate_word(16'h0011, SIZE_4K, 1'b1, 40'h1000, 40'h55);
    case (random_range(0, 6))
      0: word[3:0]    = 4'h0;
      1: word[3:0]    = 4'h5;
      2: word[37]     = 1'b1;
      3: word[125]    = 1'b1;
      4: word[33:32]  = 2'd3;
      5: begin
        word[33:32]  = SIZE_2M;
        word[79:40]  = 40'h1003;
      end
      default: begin
        word = assign_word(16'h0011, SIZE_2M, 1'b0, 40'h1200, 40'h7);
      end
    endcase
    return word;
  endfunction

  // Random mix over the universe, with a few packet faults and counter reads
  task automatic run_traffic(int commands, int queue_limit);
    for (int i = 0; i < commands; i++) begin
      int roll;
      wait_room(queue_limit);
      roll = random_range(0, 199);
      if (roll == 0) begin
        void'(send(malformed_word(), ST_MALFORMED));
      end
      else if (roll == 1) begin
        void'(config_read(REG_COUNT_CMDS));
      end
      else begin
        void'(send(traffic_word(mirror_table_base, pick_page())));
      end
    end
  endtask

  function automatic void normal_agents(int delay_min, int delay_max);
    for (int a = 0; a < AGENTS; a++) begin
      agent_mode[a]  = AGENT_NORMAL;
      agent_delay[a] = random_range(delay_min, delay_max);
    end
    agents_present = 16'hFFFF;
    agent_restart  = 16'hFFFF;
  endfunction

  // =========================================================================
  // workload: the sustained mix, whose activity gives the power figure
  // =========================================================================
  task automatic test_workload();
    int      commands;
    realtime from;
    commands = 3000;
    void'($value$plusargs("commands=%d", commands));

    memory_latency_min = 40;
    memory_latency_max = 110;
    awready_percent    = 90;
    wready_percent     = 90;
    arready_percent    = 90;
    bvalid_delay_max   = 8;
    cpl_ready_percent  = 95;
    fk_done_delay_min  = 4;
    fk_done_delay_max  = 20;
    normal_agents(6, 60);

    build_universe(1, 12);
    void'(config_write(REG_TABLE_BASE, 40'h0000_8000, ST_OK));
    drain("workload set-up");

    from = $realtime;
    $display("FIGURE workload_from_ns %0.1f", from);
    run_traffic(commands, 24);
    drain("workload");
    $display("FIGURE workload_to_ns %0.1f", $realtime);
    $display("FIGURE workload_core_cycles %0d", longint'(($realtime - from) / core_period_ns));
    if (model.check_counts(40'h0000_8000, 40'h0, 40'(14) << 18) != 0) begin
      fail("workload: head counts disagree with the owned pages");
    end
  endtask

  // =========================================================================
  // virus: every tracker entry busy, a lookup in every slot, alternating data
  // =========================================================================
  task automatic test_virus();
    bit [39:0] first;
    int        pages;
    longint    start;
    longint    cycles;
    bit        value [int];
    int        index;
    realtime   from;
    longint    outstanding_sum;
    int        latency;
    int        reads_before;

    // R7: the stimulus of the power and IR analysis
    cycles = 20000;
    void'($value$plusargs("virus_cycles=%d", cycles));
    pages = 2048;
    first = 40'h10_0000;
    for (int i = 0; i < pages; i++) begin
      bit [15:0] owner;
      bit [39:0] guest;
      owner = i[0] ? 16'hAAAA : 16'h5555;
      guest = i[0] ? 40'hAA_AAAA_AAAA : 40'h55_5555_5555;
      preload_page(40'h0, first + 40'(i), owner, SIZE_4K, guest, i[1], 1'b0);
      value[i] = i[1];
    end

    // Misses can take every second cycle's lookup slot, so the tracker stays
    // full once an entry is held longer than 2 x TRACKER_DEPTH cycles. A
    // round trip of 100 cycles holds each entry about 108 and keeps the
    // lookups in nine slots of ten; a longer one would only thin them out.
    latency = 100;
    void'($value$plusargs("virus_latency=%d", latency));
    memory_latency_min = latency;
    memory_latency_max = latency;

    wait_core(INVALIDATE_CYCLES + 20);
    from  = $realtime;
    start = core_cycle;
    index = 0;
    reads_before = ar_count;
    $display("FIGURE virus_from_ns %0.1f", from);
    fork
      begin
        while (core_cycle - start < cycles) begin
          @(posedge core_clk);
          outstanding_sum += reads_outstanding;
        end
      end
    join_none
    while (core_cycle - start < cycles) begin
      wait_room(8);
      value[index] = !value[index];
      void'(send(toggling_validate(40'h0, first + 40'(index), value[index]), ST_OK));
      index = (index + 1) % pages;
    end
    $display("FIGURE virus_to_ns %0.1f", $realtime);
    $display("FIGURE virus_mean_reads_outstanding %0.2f", real'(outstanding_sum) / real'(cycles));
    $display("FIGURE virus_miss_interval_cycles %0.3f", real'(cycles) / real'(ar_count - reads_before));
    if (reads_outstanding_max != TRACKER_DEPTH) begin
      fail($sformatf("virus: at most %0d reads outstanding, the tracker should hold %0d", reads_outstanding_max,
                     TRACKER_DEPTH));
    end
    if (real'(cycles) > 1.2 * real'(latency + MISS_SHARE_P) / real'(TRACKER_DEPTH) * real'(ar_count - reads_before)) begin
      fail($sformatf("virus: a miss every %0.2f cycles, the full tracker allows one every %0.2f",
                     real'(cycles) / real'(ar_count - reads_before), real'(latency + MISS_SHARE_P) / real'(TRACKER_DEPTH)));
    end
    drain("virus");
  endtask

  // =========================================================================
  // hits: hit latency, conflict release and the hit stream
  // =========================================================================
  task automatic test_hits();
    bit [39:0]   first;
    int          pages;
    int          passes;
    int unsigned serial;
    int unsigned serial_second;
    bit          value [int];
    real         latency;
    real         interval;
    real         port_interval;
    realtime     first_cpl;
    realtime     last_cpl;
    bit [39:0]   hits_before;
    bit [39:0]   misses_before;
    bit [39:0]   hits_after;
    bit [39:0]   misses_after;
    int          stream;

    pages  = 64;
    passes = 10;
    first  = 40'h24_0000;
    memory_latency_min = 20;
    memory_latency_max = 20;
    for (int i = 0; i < pages; i++) begin
      preload_page(40'h0, first + 40'(i), 16'h0101 + 16'(i), SIZE_4K, 40'h1000 + 40'(i), 1'b0, 1'b0);
      value[i] = 1'b0;
    end

    // Warm the cache: one miss for each page
    for (int i = 0; i < pages; i++) begin
      value[i] = 1'b1;
      void'(send(toggling_validate(40'h0, first + 40'(i), 1'b1), ST_OK));
    end
    drain("hits warm-up");
    read_register(REG_COUNT_HITS, hits_before);
    read_register(REG_COUNT_MISSES, misses_before);
    if (misses_before < pages) begin
      fail($sformatf("hits: %0d misses counted for %0d cold pages", misses_before, pages));
    end

    // Hit latency at the ports: command accepted to the AW of its write
    drain("hits latency set-up");
    wait_core(40);
    value[0] = 1'b0;
    serial = send(toggling_validate(40'h0, first, 1'b0), ST_OK);
    wait_done(serial);
    latency = (awvalid_rise_at - cmd_accept_at[serial]) / core_period_ns;
    $display("FIGURE hit_latency_port_cycles %0.2f", latency);
    $display("FIGURE hit_completion_latency_ns %0.2f", completion_at[serial] - cmd_accept_at[serial]);
    if (latency > real'(HIT_LATENCY_LIMIT + CMD_CROSSING_LIMIT)) begin
      fail($sformatf("hits: a hit took %0.2f core cycles from cmd to AW, limit %0d plus %0d for the crossing",
                     latency, HIT_LATENCY_LIMIT, CMD_CROSSING_LIMIT));
    end
    drain("hits latency");

    // One-cycle conflict check: a second validate of the same page waits for
    // the first to complete and then goes straight through
    wait_core(40);
    aw_accept_cycle.delete();
    record_aw  = 1'b1;
    value[1]   = 1'b0;
    serial   = send(toggling_validate(40'h0, first + 1, 1'b0), ST_OK);
    serial_second = send(validate_word(16'h0102, SIZE_4K, 1'b1, first + 1, 40'h1001), ST_OK);
    value[1]   = 1'b1;
    wait_done(serial_second);
    drain("hits conflict");
    record_aw = 1'b0;
    if (aw_accept_cycle.size() != 2) begin
      fail($sformatf("hits: %0d writes for two validates of one page", aw_accept_cycle.size()));
    end
    else begin
      $display("FIGURE conflict_release_cycles %0d", aw_accept_cycle[1] - aw_accept_cycle[0]);
      if (aw_accept_cycle[1] - aw_accept_cycle[0] < 2 || aw_accept_cycle[1] - aw_accept_cycle[0] > 7) begin
        fail($sformatf("hits: second write of one page %0d cycles after the first, expected 2 to 7",
                       aw_accept_cycle[1] - aw_accept_cycle[0]));
      end
    end

    // R10: the stream of hits retires one every 2 cycles
    aw_accept_cycle.delete();
    record_aw = 1'b1;
    stream    = 0;
    for (int pass = 0; pass < passes; pass++) begin
      for (int i = 0; i < pages; i++) begin
        wait_room(32);
        value[i] = !value[i];
        serial = send(toggling_validate(40'h0, first + 40'(i), value[i]), ST_OK);
        if (pass == 1 && i == 0) begin
          serial_second = serial;
        end
        stream++;
      end
    end
    drain("hits stream");
    record_aw = 1'b0;
    interval = mean_interval(aw_accept_cycle, pages, stream - 1);
    first_cpl = completion_at[serial_second];
    last_cpl  = completion_at[serial];
    port_interval = (last_cpl - first_cpl) / core_period_ns / real'(stream - 1 - pages);
    $display("FIGURE hit_interval_cycles %0.3f", interval);
    $display("FIGURE hit_interval_port_cycles %0.3f", port_interval);

    read_register(REG_COUNT_HITS, hits_after);
    read_register(REG_COUNT_MISSES, misses_after);
    if (misses_after != misses_before) begin
      fail($sformatf("hits: %0d misses in a stream of hits", misses_after - misses_before));
    end
    if (hits_after - hits_before != 40'(stream + 3)) begin
      fail($sformatf("hits: %0d hits counted, %0d lookups made", hits_after - hits_before, stream + 3));
    end
    most_recent_kept(3);
    every_tag_bit();
    newest_line_kept(6);
  endtask

  // Pseudo-LRU: the line used last in a set is never the next victim. Every
  // set keeps one page in a way that varies from set to set, and each round
  // looks it up between two misses of its set.
  task automatic most_recent_kept(int rounds);
    bit [39:0] hits_before;
    bit [39:0] misses_before;
    bit [39:0] hits_after;
    bit [39:0] misses_after;
    bit [1:0]  kept_way;

    void'(config_write(REG_TABLE_BASE, 40'h0, ST_OK, 0));
    drain("most recent set-up");
    read_register(REG_COUNT_HITS, hits_before);
    read_register(REG_COUNT_MISSES, misses_before);
    for (int j = 0; j < 4 + rounds; j++) begin
      for (int set = 0; set < 256; set++) begin
        kept_way = 2'(set) ^ 2'(set >> 2) ^ 2'(set >> 4) ^ 2'(set >> 6);
        if (j >= 4) begin
          wait_room(32);
          void'(send(validate_word(16'h5151, SIZE_4K, 1'b1, lru_frame(set, kept_way), 40'h0), ST_NOT_ASSIGNED));
        end
      end
      for (int set = 0; set < 256; set++) begin
        wait_room(32);
        void'(send(validate_word(16'h5151, SIZE_4K, 1'b1, lru_frame(set, j), 40'h0), ST_NOT_ASSIGNED));
      end
    end
    drain("most recent kept");
    read_register(REG_COUNT_HITS, hits_after);
    read_register(REG_COUNT_MISSES, misses_after);
    if (hits_after - hits_before != 40'(256 * rounds) || misses_after - misses_before != 40'(256 * (4 + rounds))) begin
      fail($sformatf("hits: %0d hits and %0d misses, expected %0d and %0d, so a line used last was evicted",
                     hits_after - hits_before, misses_after - misses_before, 256 * rounds, 256 * (4 + rounds)));
    end
  endtask

  function automatic bit [39:0] lru_frame(int set, int j);
    return (40'h50 << 18) + (40'(j + 1) << 9) + 40'(8'(set) ^ 8'(j + 1) ^ 8'h50);
  endfunction

  // Each frame bit from 8 to 39 is set in one page, in a set of its own. The
  // second lookup of every page hits, and no tag parity fault is counted.
  task automatic every_tag_bit();
    bit [39:0] frame [$];
    bit [39:0] page;
    bit [39:0] hits_before;
    bit [39:0] misses_before;
    bit [39:0] errors_before;
    bit [39:0] hits_after;
    bit [39:0] misses_after;
    bit [39:0] errors_after;

    for (int b = 8; b < 40; b++) begin
      page = 40'h1 << b;
      page = page | 40'(set_of(page) ^ 8'(b));
      frame.push_back(page);
      preload_page(40'h0, page, 16'h7A00 + 16'(b), SIZE_4K, 40'h7A00 + 40'(b));
    end
    read_register(REG_COUNT_ERRORS, errors_before);

    // Fill one line per page
    foreach (frame[i]) begin
      void'(send(toggling_validate(40'h0, frame[i], 1'b1), ST_OK));
    end
    drain("every tag bit, fills");
    read_register(REG_COUNT_HITS, hits_before);
    read_register(REG_COUNT_MISSES, misses_before);

    // Look every page up again
    foreach (frame[i]) begin
      void'(send(toggling_validate(40'h0, frame[i], 1'b0), ST_OK));
    end
    drain("every tag bit, hits");
    read_register(REG_COUNT_HITS, hits_after);
    read_register(REG_COUNT_MISSES, misses_after);
    read_register(REG_COUNT_ERRORS, errors_after);
    if (hits_after - hits_before != 40'(frame.size()) || misses_after != misses_before ||
        errors_after != errors_before) begin
      fail($sformatf("hits: %0d hits, %0d misses and %0d errors for %0d pages looked up again, one per tag bit",
                     hits_after - hits_before, misses_after - misses_before, errors_after - errors_before,
                     frame.size()));
    end
  endtask

  // Pseudo-LRU: the line filled last in a set and then used again outlives
  // the next miss of its set, whichever way it went to
  task automatic newest_line_kept(int newest);
    bit [39:0] hits_before;
    bit [39:0] misses_before;
    bit [39:0] hits_after;
    bit [39:0] misses_after;

    read_register(REG_COUNT_HITS, hits_before);
    read_register(REG_COUNT_MISSES, misses_before);
    for (int pass = 0; pass < 3; pass++) begin
      for (int set = 0; set < 256; set++) begin
        wait_room(32);
        void'(send(validate_word(16'h5151, SIZE_4K, 1'b1, lru_frame(set, newest + (pass == 1)), 40'h0),
                   ST_NOT_ASSIGNED));
      end
    end
    drain("newest line kept");
    read_register(REG_COUNT_HITS, hits_after);
    read_register(REG_COUNT_MISSES, misses_after);
    if (hits_after - hits_before != 40'd512 || misses_after - misses_before != 40'd256) begin
      fail($sformatf("hits: %0d hits and %0d misses, expected 512 and 256, so the newest line of a set was evicted",
                     hits_after - hits_before, misses_after - misses_before));
    end
  endtask

  // =========================================================================
  // misses: tracker depth, miss streams at both round-trip readings
  // =========================================================================
  task automatic miss_stream(bit [39:0] first, bit [39:0] step, bit [1:0] size, int count, string figure,
                             output real interval);
    for (int i = 0; i < count; i++) begin
      preload_page(40'h0, first + 40'(i) * step, 16'h3300 + 16'(i % 7), size, 40'(i) << 18, 1'b0, 1'b0);
    end
    drain({figure, " set-up"});
    aw_accept_cycle.delete();
    record_aw = 1'b1;
    for (int i = 0; i < count; i++) begin
      wait_room(32);
      void'(send(toggling_validate(40'h0, first + 40'(i) * step, 1'b1), ST_OK));
    end
    drain(figure);
    record_aw = 1'b0;
    interval = mean_interval(aw_accept_cycle, count / 5, count - count / 10);
    $display("FIGURE %s %0.3f", figure, interval);
  endtask

  // Every tracker entry serves a reclaim and, above entry 0, a five-step
  // assign: cold misses held in memory fill the entries below it first.
  task automatic every_entry();
    bit [39:0] cold_frame;
    bit [39:0] reclaim_page;
    bit [39:0] assign_page;
    int        expected;
    longint    start;

    normal_agents(2, 10);
    memory_latency_min = 8;
    memory_latency_max = 16;
    cold_frame = 40'hC8 << 18;
    for (int k = 0; k < TRACKER_DEPTH; k++) begin
      reclaim_page = (40'(8'h60 + k) << 18) + 40'h1234;
      assign_page  = (40'(8'h90 + k) << 18) + 40'h2345;
      preload_page(40'h0, reclaim_page, 16'h4400 + 16'(k), SIZE_4K, 40'h6000 + 40'(k));
      hold_reads = 1'b1;
      for (int i = 0; i < k; i++) begin
        void'(send(validate_word(16'h4401, SIZE_4K, 1'b1, cold_frame, 40'h0), ST_NOT_ASSIGNED));
        cold_frame++;
      end
      void'(send(reclaim_word(16'h0, SIZE_4K, reclaim_page), ST_OK));
      expected = k + 1;
      if (k + 1 < TRACKER_DEPTH) begin
        void'(send(assign_word(16'h4500 + 16'(k), SIZE_4K, 1'b0, assign_page, 40'h7000 + 40'(k)), ST_OK));
        expected++;
      end
      start = core_cycle;
      while (reads_outstanding < expected && core_cycle - start < 2000) begin
        @(posedge core_clk);
      end
      if (reads_outstanding != expected) begin
        fail($sformatf("misses: %0d reads held for %0d commands in flight", reads_outstanding, expected));
      end
      hold_reads = 1'b0;
      drain($sformatf("every entry, %0d below", k));
    end
  endtask

  // Reads of the memory, held back, reach the expected number
  task automatic wait_reads(int count, string where);
    longint start;
    start = core_cycle;
    while (reads_outstanding < count && core_cycle - start < 4000) begin
      @(posedge core_clk);
    end
    if (reads_outstanding != count) begin
      fail($sformatf("%s: %0d reads held, expected %0d", where, reads_outstanding, count));
    end
  endtask

  // Five-step assigns in every tracker entry at once, with the heads and
  // pages of all of them in cache set 0. Reads of 30 cycles and more keep
  // the ways of the set held, so the count steps miss or wait for a held
  // way while other entries replay. The payload, the page's own entry as
  // its step wrote it, must come through the count steps.
  task automatic heads_in_one_set();
    bit [39:0]  page;
    bit [127:0] entry;
    bit         entry_seen [int];
    int         reads_before;

    memory_latency_min = 30;
    memory_latency_max = 40;
    reads_before = reads_log.size();
    for (int k = 0; k < 2 * TRACKER_DEPTH; k++) begin
      page = (40'(k + 1) << 26) + 40'h2_0100;
      entry = owned_entry(16'h6600 + 16'(k), SIZE_4K, 1'b0, 1'b0, 40'h8000 + 40'(k));
      void'(send(assign_word(16'h6600 + 16'(k), SIZE_4K, 1'b0, page, 40'h8000 + 40'(k)), ST_OK,
                 40'(entry[21:0])));
    end
    drain("heads in one set");
    for (int i = reads_before; i < reads_log.size(); i++) begin
      entry_seen[reads_log[i].id] = 1'b1;
    end
    if (entry_seen.size() != TRACKER_DEPTH) begin
      fail($sformatf("misses: %0d of %0d tracker entries read for the assigns in one set", entry_seen.size(),
                     TRACKER_DEPTH));
    end
  endtask

  task automatic test_misses();
    int        count;
    bit [39:0] first;
    real       interval_4k;
    real       interval_2m;
    int        outstanding;

    // Tracker depth from behaviour: with no read answered, exactly
    // TRACKER_DEPTH misses go out and the rest wait
    hold_reads = 1'b1;
    first      = 40'h2C_0000;
    for (int i = 0; i < TRACKER_DEPTH + 8; i++) begin
      void'(send(validate_word(16'h0001, SIZE_4K, 1'b1, first + 40'(i), 40'h0), ST_NOT_ASSIGNED));
    end
    wait_core(INVALIDATE_CYCLES + 600);
    outstanding = reads_outstanding;
    $display("FIGURE tracker_fill_reads %0d", outstanding);
    if (outstanding != TRACKER_DEPTH) begin
      fail($sformatf("misses: %0d reads outstanding with the memory stopped, tracker depth is %0d", outstanding,
                     TRACKER_DEPTH));
    end
    hold_reads = 1'b0;
    drain("tracker depth");
    every_entry();

    // Memory answers 160 - P cycles after arvalid, so that the interval
    // shows the engine's own share P of a miss
    count = 600;
    void'($value$plusargs("miss_commands=%d", count));
    memory_latency_min   = 160 - MISS_SHARE_P;
    memory_latency_max   = 160 - MISS_SHARE_P;
    latency_from_arvalid = 1'b1;
    miss_stream(40'h28_0000, 40'h1, SIZE_4K, count, "miss_interval_cycles", interval_4k);

    // R3, R8: the same stream of 2 MiB pages spreads over the sets, and fills
    // take the free write slots
    miss_stream(40'h30_0000, 40'h200, SIZE_2M, count, "miss_interval_2m_cycles", interval_2m);
    if (interval_2m > 1.25 * interval_4k) begin
      fail($sformatf("misses: 2 MiB pages retire every %0.2f cycles against %0.2f for 4 KiB pages", interval_2m,
                     interval_4k));
    end

    // R9: the miss target's round trip, memory answering 160 cycles after
    // arvalid rises
    memory_latency_min   = 160;
    memory_latency_max   = 160;
    latency_from_arvalid = 1'b1;
    miss_stream(40'h38_0000, 40'h1, SIZE_4K, count, "miss_interval_at_port_cycles", interval_2m);
    heads_in_one_set();
  endtask

  // =========================================================================
  // rules: registers, packet check, every transition status, R4, S1, S4,
  // then the immutable run
  // =========================================================================
  // Write and read error responses arrive together in every cycle of a
  // burst, and each is counted
  task automatic error_burst();
    bit [39:0] writer;
    bit [39:0] reader;
    bit [39:0] errors_before;
    bit [39:0] errors_after;
    longint    start;

    for (int i = 0; i < 24; i++) begin
      writer = (40'hC << 18) + 40'(i);
      reader = (40'hC << 18) + 40'h100 + 40'(i);
      preload_page(40'h0, writer, 16'h0C10, SIZE_4K, 40'h300 + 40'(i));
      preload_page(40'h0, reader, 16'h0C20, SIZE_4K, 40'h400 + 40'(i));
      void'(send(validate_word(16'h0C10, SIZE_4K, 1'b1, writer, 40'h300 + 40'(i)), ST_OK));
    end
    drain("error burst set-up");
    read_register(REG_COUNT_ERRORS, errors_before);

    hold_writes      = 1'b1;
    hold_reads       = 1'b1;
    b_errors_pending = 24;
    for (int i = 0; i < 24; i++) begin
      writer = (40'hC << 18) + 40'(i);
      reader = (40'hC << 18) + 40'h100 + 40'(i);
      read_error_address[entry_address(40'h0, reader)] = 1'b1;
      void'(send(validate_word(16'h0C10, SIZE_4K, 1'b0, writer, 40'h300 + 40'(i)), ST_OK));
      void'(send(validate_word(16'h0C20, SIZE_4K, 1'b1, reader, 40'h400 + 40'(i)), ST_MEMORY_ERROR, 0));
    end
    start = core_cycle;
    while ((writes_outstanding < 24 || reads_outstanding < 24) && core_cycle - start < 4000) begin
      @(posedge core_clk);
    end
    hold_writes = 1'b0;
    hold_reads  = 1'b0;
    drain("error burst");
    read_error_address.delete();
    read_register(REG_COUNT_ERRORS, errors_after);
    $display("FIGURE error_burst_counted %0d", errors_after - errors_before);
    if (errors_after - errors_before != 48) begin
      fail($sformatf("rules: %0d of 48 error responses in a burst counted", errors_after - errors_before));
    end
  endtask

  task automatic test_rules();
    bit [39:0]   region;
    bit [39:0]   page;
    bit [39:0]   other;
    bit [39:0]   huge;
    bit [39:0]   hits_before;
    bit [39:0]   misses_before;
    bit [39:0]   hits_after;
    bit [39:0]   misses_after;
    bit [51:0]   address;
    int unsigned serial;
    int          reads_before;
    bit          seen;

    normal_agents(4, 30);
    fk_done_delay_min = 3;
    fk_done_delay_max = 12;

    // Registers at reset
    void'(config_read(REG_TABLE_BASE, ST_OK, 0));
    void'(config_read(REG_AGENT_MASK, ST_OK, 40'hFFFF));
    void'(config_read(REG_SD_TIMEOUT, ST_OK, 40'(SD_TIMEOUT_RESET)));
    void'(config_read(REG_AGENT_RELEASE, ST_OK, 0));
    void'(config_read(REG_BIST_CTRL, ST_OK, 0));
    void'(config_read(REG_COUNT_CMDS, ST_OK, 0));
    void'(config_read(REG_COUNT_HITS, ST_OK, 0));
    void'(config_read(REG_COUNT_MISSES, ST_OK, 0));
    void'(config_read(REG_COUNT_ERRORS, ST_OK, 0));

    // Every writable register, written and read back
    void'(config_write(REG_TABLE_BASE, 40'h12_3456_789A, ST_OK, 0));
    void'(config_read(REG_TABLE_BASE, ST_OK, 40'h12_3456_789A));
    void'(config_write(REG_TABLE_BASE, 40'h0, ST_OK, 0));
    void'(config_write(REG_AGENT_MASK, 40'h00FF, ST_OK, 0));
    void'(config_read(REG_AGENT_MASK, ST_OK, 40'h00FF));
    void'(config_write(REG_AGENT_MASK, 40'hFFFF, ST_OK, 0));
    void'(config_write(REG_SD_TIMEOUT, 40'h00_0003_21, ST_OK, 0));
    void'(config_read(REG_SD_TIMEOUT, ST_OK, 40'h321));
    void'(config_write(REG_SD_TIMEOUT, 40'hAB_CDEF, ST_OK, 0));
    void'(config_read(REG_SD_TIMEOUT, ST_OK, 40'hAB_CDEF));
    void'(config_write(REG_SD_TIMEOUT, 40'h400, ST_OK, 0));
    void'(config_write(REG_AGENT_RELEASE, 40'h0003, ST_OK, 0));
    void'(config_write(REG_BIST_CTRL, 40'h0, ST_OK));

    // Read-only and unlisted registers
    void'(config_write(REG_COUNT_CMDS, 40'h5, ST_BAD_REGISTER, 0));
    void'(config_write(REG_COUNT_HITS, 40'h5, ST_BAD_REGISTER, 0));
    void'(config_write(REG_COUNT_MISSES, 40'h5, ST_BAD_REGISTER, 0));
    void'(config_write(REG_COUNT_ERRORS, 40'h5, ST_BAD_REGISTER, 0));
    void'(config_write(8'h05, 40'h1, ST_BAD_REGISTER, 0));
    void'(config_write(8'h0C, 40'h1, ST_BAD_REGISTER, 0));
    void'(config_read(8'h07, ST_BAD_REGISTER, 0));
    void'(config_read(8'h0C, ST_BAD_REGISTER, 0));
    void'(config_read(8'hFF, ST_BAD_REGISTER, 0));
    void'(config_read(REG_AGENT_MASK, ST_OK, 40'hFFFF));
    void'(config_read(REG_COUNT_CMDS, ST_OK, 0));
    drain("registers");

    // Packet check
    begin
      bit [127:0] word;
      word = config_word(1'b0, REG_AGENT_MASK, 40'h0);
      word[40] = 1'b1;
      void'(send(word, ST_MALFORMED, 0));
      for (int opcode = 0; opcode < 16; opcode++) begin
        if (!(opcode inside {1, 2, 3, 8, 9})) begin
          word = validate_word(16'h0011, SIZE_4K, 1'b1, 40'h1000, 40'h0);
          word[3:0] = 4'(opcode);
          void'(send(word, ST_MALFORMED, 0));
        end
      end
      word = validate_word(16'h0011, SIZE_4K, 1'b1, 40'h1000, 40'h0);
      word[36] = 1'b1;
      void'(send(word, ST_MALFORMED, 0));
      word = validate_word(16'h0011, SIZE_4K, 1'b1, 40'h1000, 40'h0);
      word[39] = 1'b1;
      void'(send(word, ST_MALFORMED, 0));
      word = assign_word(16'h0011, SIZE_4K, 1'b0, 40'h1000, 40'h0);
      word[120] = 1'b1;
      void'(send(word, ST_MALFORMED, 0));
      word = reclaim_word(16'h0011, SIZE_4K, 40'h1000);
      word[127] = 1'b1;
      void'(send(word, ST_MALFORMED, 0));
      void'(send(validate_word(16'h0011, 2'd3, 1'b1, 40'h40000, 40'h0), ST_MALFORMED, 0));
      void'(send(validate_word(16'h0011, SIZE_2M, 1'b1, 40'h1100, 40'h0), ST_MALFORMED, 0));
      void'(send(reclaim_word(16'h0011, SIZE_2M, 40'h1001), ST_MALFORMED, 0));
      void'(send(assign_word(16'h0011, SIZE_1G, 1'b0, 40'h40200, 40'h0), ST_MALFORMED, 0));
      void'(send(assign_word(16'h0011, SIZE_2M, 1'b0, 40'h1200, 40'h1), ST_MALFORMED, 0));
      void'(send(assign_word(16'h0011, SIZE_1G, 1'b0, 40'h80000, 40'h200), ST_MALFORMED, 0));
      // A validate's guest page need not be aligned
      void'(send(validate_word(16'h0011, SIZE_2M, 1'b1, 40'h1200, 40'h3), ST_NOT_ASSIGNED));
    end
    drain("packet check");

    // COUNT_CMDS includes a transition that completed just ahead of the read
    // without writing anything
    void'(config_read(REG_COUNT_CMDS));
    for (int i = 0; i < 4; i++) begin
      void'(send(validate_word(16'h0011, SIZE_4K, 1'b1, 40'h2000 + 40'(i), 40'h0), ST_NOT_ASSIGNED));
      void'(config_read(REG_COUNT_CMDS));
    end
    drain("command count");

    // Every status of assign, validate and reclaim
    region = 40'h5 << 18;
    page   = region + 40'h201;
    void'(send(assign_word(16'h0011, SIZE_4K, 1'b0, page, 40'h777), ST_OK));
    void'(send(assign_word(16'h0022, SIZE_4K, 1'b0, page, 40'h778), ST_ALREADY_ASSIGNED));
    void'(send(validate_word(16'h0022, SIZE_4K, 1'b1, page, 40'h777), ST_WRONG_OWNER));
    void'(send(validate_word(16'h0011, SIZE_4K, 1'b1, page, 40'h778), ST_WRONG_GUEST_PAGE));
    void'(send(validate_word(16'h0011, SIZE_4K, 1'b1, page, 40'h777), ST_OK));
    void'(send(validate_word(16'h0011, SIZE_4K, 1'b1, page, 40'h777), ST_OK));
    void'(send(validate_word(16'h0011, SIZE_4K, 1'b0, page, 40'h777), ST_OK));
    void'(send(assign_word(16'h0033, SIZE_4K, 1'b1, region + 40'h202, 40'h10), ST_OK));
    void'(send(validate_word(16'h0033, SIZE_4K, 1'b1, region + 40'h202, 40'h10), ST_IMMUTABLE));
    void'(send(reclaim_word(16'h0033, SIZE_4K, region + 40'h202), ST_IMMUTABLE));
    void'(send(validate_word(16'h0033, SIZE_4K, 1'b1, region + 40'h203, 40'h10), ST_NOT_ASSIGNED));
    void'(send(reclaim_word(16'h0033, SIZE_4K, region + 40'h203), ST_NOT_ASSIGNED));
    void'(send(assign_word(16'h0044, SIZE_4K, 1'b0, region + 40'h400, 40'h20), ST_OK));
    void'(send(validate_word(16'h0044, SIZE_2M, 1'b1, region + 40'h400, 40'h20), ST_WRONG_SIZE));
    void'(send(reclaim_word(16'h0044, SIZE_2M, region + 40'h400), ST_WRONG_SIZE));
    void'(send(assign_word(16'h0044, SIZE_2M, 1'b0, region + 40'h400, 40'h200), ST_ALREADY_ASSIGNED));
    void'(send(reclaim_word(16'h0011, SIZE_4K, page), ST_OK));
    void'(send(validate_word(16'h0011, SIZE_4K, 1'b1, page, 40'h777), ST_NOT_ASSIGNED));
    void'(send(assign_word(16'h0055, SIZE_4K, 1'b0, page, 40'h999), ST_OK));
    void'(send(reclaim_word(16'h0044, SIZE_4K, region + 40'h400), ST_OK));
    void'(send(assign_word(16'h0044, SIZE_2M, 1'b0, region + 40'h400, 40'h200), ST_OK));
    void'(send(validate_word(16'h0044, SIZE_2M, 1'b1, region + 40'h400, 40'h200), ST_OK));
    drain("transition statuses");

    // S1: a page inside an owned larger page
    other = region + 40'h600;
    void'(send(assign_word(16'h00A1, SIZE_2M, 1'b0, other, 40'h400), ST_OK));
    void'(send(assign_word(16'h00B1, SIZE_4K, 1'b0, other + 40'h5, 40'h1), ST_OVERLAP, 0));
    void'(send(assign_word(16'h00B1, SIZE_4K, 1'b0, region + 40'h805, 40'h1), ST_OK));
    void'(send(assign_word(16'h00A1, SIZE_2M, 1'b0, region + 40'h800, 40'h600), ST_OVERLAP));
    huge = 40'h6 << 18;
    void'(send(assign_word(16'h00C1, SIZE_1G, 1'b0, huge, 40'h40000), ST_OK));
    void'(send(assign_word(16'h00D1, SIZE_4K, 1'b0, huge + 40'h1234, 40'h2), ST_OVERLAP, 0));
    void'(send(assign_word(16'h00D1, SIZE_2M, 1'b0, huge + 40'h400, 40'h200), ST_OVERLAP, 0));
    void'(send(assign_word(16'h00D1, SIZE_4K, 1'b0, huge, 40'h2), ST_OVERLAP, 0));
    void'(send(assign_word(16'h00C1, SIZE_1G, 1'b0, region, 40'h40000), ST_OVERLAP));
    void'(send(reclaim_word(16'h00B1, SIZE_4K, region + 40'h805), ST_OK));
    void'(send(assign_word(16'h00A1, SIZE_2M, 1'b0, region + 40'h800, 40'h600), ST_OK));
    void'(send(reclaim_word(16'h00C1, SIZE_1G, huge), ST_OK));
    void'(send(assign_word(16'h00D1, SIZE_4K, 1'b0, huge + 40'h1234, 40'h2), ST_OK));
    void'(send(assign_word(16'h00D1, SIZE_2M, 1'b0, huge + 40'h400, 40'h200), ST_OK));
    void'(send(assign_word(16'h00C1, SIZE_1G, 1'b0, huge, 40'h40000), ST_OVERLAP));
    // A 4 KiB page on its own 2 MiB head counts itself
    void'(send(assign_word(16'h00E1, SIZE_4K, 1'b0, region + 40'hA00, 40'h3), ST_OK));
    void'(send(assign_word(16'h00E1, SIZE_2M, 1'b0, region + 40'hA00, 40'h200), ST_ALREADY_ASSIGNED));
    void'(send(reclaim_word(16'h00E1, SIZE_4K, region + 40'hA00), ST_OK));
    void'(send(assign_word(16'h00E1, SIZE_2M, 1'b0, region + 40'hA00, 40'h200), ST_OK));
    drain("overlap rules");
    if (model.check_counts(40'h0, region, 40'h80000) != 0) begin
      fail("rules: head counts disagree with the owned pages");
    end

    // MEMORY_ERROR leaves the line invalid, and both error kinds are counted
    page    = (40'h7 << 18) + 40'h33;
    address = entry_address(40'h0, page);
    preload_page(40'h0, page, 16'h0044, SIZE_4K, 40'h99);
    read_error_address[address] = 1'b1;
    serial = send(validate_word(16'h0044, SIZE_4K, 1'b1, page, 40'h99), ST_MEMORY_ERROR, 0);
    wait_done(serial);
    drain("memory error");
    read_error_address.delete();
    void'(config_read(REG_COUNT_ERRORS, ST_OK, 1));
    reads_before = reads_log.size();
    void'(send(validate_word(16'h0044, SIZE_4K, 1'b1, page, 40'h99), ST_OK));
    drain("after memory error");
    seen = 1'b0;
    for (int i = reads_before; i < reads_log.size(); i++) begin
      if (reads_log[i].address == address) begin
        seen = 1'b1;
      end
    end
    if (!seen) begin
      fail("rules: the line of a MEMORY_ERROR read was used again without a new read");
    end
    b_errors_pending = 1;
    void'(send(validate_word(16'h0044, SIZE_4K, 1'b0, page, 40'h99), ST_OK));
    drain("write error");
    void'(config_read(REG_COUNT_ERRORS, ST_OK, 2));
    drain("error count");

    // A configuration packet waits for every write response, so a counter
    // read right behind a write whose error response comes late counts it
    bvalid_delay_min = 150;
    bvalid_delay_max = 150;
    b_errors_pending = 1;
    void'(send(validate_word(16'h0044, SIZE_4K, 1'b1, page, 40'h99), ST_OK));
    serial = config_read(REG_COUNT_ERRORS, ST_OK, 3);
    wait_done(serial);
    if (completion_at[serial] < last_b_at) begin
      fail($sformatf("rules: a configuration read completed at %0t before the write response at %0t",
                     completion_at[serial], last_b_at));
    end
    drain("late write response");
    bvalid_delay_min = 0;
    bvalid_delay_max = 0;

    // R4: a new TABLE_BASE drops the old table's lines
    page = (40'h8 << 18) + 40'h10;
    void'(send(assign_word(16'h0A0A, SIZE_4K, 1'b0, page, 40'h123), ST_OK));
    void'(send(validate_word(16'h0A0A, SIZE_4K, 1'b1, page, 40'h123), ST_OK));
    void'(config_write(REG_TABLE_BASE, 40'h100, ST_OK, 0));
    void'(send(validate_word(16'h0A0A, SIZE_4K, 1'b0, page, 40'h123), ST_NOT_ASSIGNED, 0));
    void'(send(assign_word(16'h0B0B, SIZE_4K, 1'b0, page, 40'h456), ST_OK));
    void'(send(validate_word(16'h0B0B, SIZE_4K, 1'b1, page, 40'h456), ST_OK));
    void'(config_write(REG_TABLE_BASE, 40'h0, ST_OK, 0));
    void'(send(validate_word(16'h0B0B, SIZE_4K, 1'b1, page, 40'h456), ST_WRONG_OWNER));
    void'(send(validate_word(16'h0A0A, SIZE_4K, 1'b0, page, 40'h123), ST_OK));
    drain("table base");

    // A line is missed once after the invalidation, then hit
    void'(config_write(REG_TABLE_BASE, 40'h0, ST_OK, 0));
    drain("table base again");
    read_register(REG_COUNT_HITS, hits_before);
    read_register(REG_COUNT_MISSES, misses_before);
    void'(send(validate_word(16'h0A0A, SIZE_4K, 1'b1, page, 40'h123), ST_OK));
    drain("first lookup");
    void'(send(validate_word(16'h0A0A, SIZE_4K, 1'b0, page, 40'h123), ST_OK));
    drain("second lookup");
    read_register(REG_COUNT_HITS, hits_after);
    read_register(REG_COUNT_MISSES, misses_after);
    if (misses_after - misses_before != 1 || hits_after - hits_before != 1) begin
      fail($sformatf("rules: miss then hit counted as %0d misses and %0d hits", misses_after - misses_before,
                     hits_after - hits_before));
    end

    // S4: writes of one entry reach memory in command order, with the
    // write responses held back
    bvalid_delay_max = 120;
    awready_percent  = 40;
    wready_percent   = 40;
    for (int i = 0; i < 12; i++) begin
      page = (40'h9 << 18) + 40'(i);
      void'(send(assign_word(16'h0C0C, SIZE_4K, 1'b0, page, 40'(i)), ST_OK));
      void'(send(validate_word(16'h0C0C, SIZE_4K, 1'b1, page, 40'(i)), ST_OK));
      void'(send(reclaim_word(16'h0C0C, SIZE_4K, page), ST_OK));
      void'(send(assign_word(16'h0D0D, SIZE_4K, 1'b0, page, 40'(i + 1)), ST_OK));
    end
    drain("write order");
    bvalid_delay_max = 0;
    awready_percent  = 100;
    wready_percent   = 100;
    void'(config_read(REG_COUNT_CMDS));
    drain("rules");
    fork error_burst(); join
    fork immutable_rules(); join
  endtask

  // =========================================================================
  // immutable: page checks and payloads of immutable and mutable pages
  // =========================================================================
  typedef struct {
    string       name;
    int unsigned serial;
    bit [7:0]    status;
    bit [39:0]   payload;
  } rule_case_t;

  rule_case_t rule_cases [$];

  // The status and payload that the rule gives, checked beside the model's
  function automatic void expect_rule(string name, bit [127:0] word, bit [7:0] status, bit [39:0] payload);
    rule_case_t item;
    item.name    = name;
    item.status  = status;
    item.payload = payload;
    item.serial  = send(word, status, payload);
    rule_cases.push_back(item);
  endfunction

  // Bits 21:0 of an owned entry, widened to the payload
  function automatic bit [39:0] entry_bits(bit [15:0] owner, bit [1:0] size, bit validated, bit immutable,
                                           bit busy);
    bit [127:0] entry;
    entry    = owned_entry(owner, size, validated, immutable, 40'h0);
    entry[3] = busy;
    return {18'h0, entry[21:0]};
  endfunction

  // Every wrong field of validate, reclaim and assign on one owned page that
  // is not busy. other_size differs from size, and frame is aligned to both.
  function automatic void wrong_fields(string label, bit [39:0] frame, bit [15:0] owner, bit [1:0] size,
                                       bit [39:0] guest, bit validated, bit immutable, bit [1:0] other_size);
    bit [15:0] stranger;
    bit [39:0] elsewhere;
    bit [39:0] shown;
    bit [7:0]  status;
    bit [39:0] payload;

    stranger  = owner ^ 16'h0101;
    elsewhere = guest ^ 40'h40000;
    shown     = immutable ? 40'h0 : entry_bits(owner, size, validated, 1'b0, 1'b0);

    // Validate
    if (immutable) begin
      expect_rule({label, " validate, every field right"}, validate_word(owner, size, 1'b1, frame, guest),
                  ST_IMMUTABLE, 0);
      expect_rule({label, " validate clear, every field right"}, validate_word(owner, size, 1'b0, frame, guest),
                  ST_IMMUTABLE, 0);
    end
    status = immutable ? ST_IMMUTABLE : ST_WRONG_OWNER;
    expect_rule({label, " validate, wrong owner"}, validate_word(stranger, size, 1'b1, frame, guest), status, shown);
    expect_rule({label, " validate, wrong owner and size"}, validate_word(stranger, other_size, 1'b1, frame, guest),
                status, shown);
    expect_rule({label, " validate, every field wrong"}, validate_word(stranger, other_size, 1'b1, frame, elsewhere),
                status, shown);
    status = immutable ? ST_IMMUTABLE : ST_WRONG_SIZE;
    expect_rule({label, " validate, wrong size"}, validate_word(owner, other_size, 1'b1, frame, guest), status, shown);
    expect_rule({label, " validate, wrong size and guest page"},
                validate_word(owner, other_size, 1'b1, frame, elsewhere), status, shown);
    status = immutable ? ST_IMMUTABLE : ST_WRONG_GUEST_PAGE;
    expect_rule({label, " validate, wrong guest page"}, validate_word(owner, size, 1'b1, frame, elsewhere), status,
                shown);

    // Reclaim, whose owner and guest page fields are not checked
    if (immutable) begin
      expect_rule({label, " reclaim, every field right"}, reclaim_word(owner, size, frame), ST_IMMUTABLE, 0);
      expect_rule({label, " reclaim, wrong owner"}, reclaim_word(stranger, size, frame), ST_IMMUTABLE, 0);
      expect_rule({label, " reclaim, guest page given"},
                  transition_word(OP_RECLAIM, owner, size, 1'b0, 1'b0, frame, elsewhere), ST_IMMUTABLE, 0);
    end
    status = immutable ? ST_IMMUTABLE : ST_WRONG_SIZE;
    expect_rule({label, " reclaim, wrong size"}, reclaim_word(owner, other_size, frame), status, shown);
    expect_rule({label, " reclaim, wrong owner and size"}, reclaim_word(stranger, other_size, frame), status, shown);

    // Assign. A smaller size meets the page at a head step first.
    expect_rule({label, " assign, every field the same"}, assign_word(owner, size, immutable, frame, guest),
                ST_ALREADY_ASSIGNED, shown);
    expect_rule({label, " assign, other owner"}, assign_word(stranger, size, immutable, frame, guest),
                ST_ALREADY_ASSIGNED, shown);
    expect_rule({label, " assign, other guest page"}, assign_word(owner, size, immutable, frame, elsewhere),
                ST_ALREADY_ASSIGNED, shown);
    expect_rule({label, " assign, other immutable bit"}, assign_word(owner, size, !immutable, frame, guest),
                ST_ALREADY_ASSIGNED, shown);
    status  = (other_size < size) ? ST_OVERLAP : ST_ALREADY_ASSIGNED;
    payload = (other_size < size) ? 40'h0 : shown;
    expect_rule({label, " assign, other size"},
                assign_word(stranger, other_size, 1'b0, frame, elsewhere & ~size_mask(other_size)), status, payload);
  endfunction

  // A busy page refuses assign and validate with BUSY
  function automatic void busy_fields(string label, bit [39:0] frame, bit [15:0] owner, bit [1:0] size,
                                      bit [39:0] guest, bit immutable, bit [1:0] other_size);
    bit [39:0] shown;
    shown = immutable ? 40'h0 : entry_bits(owner, size, 1'b0, 1'b0, 1'b1);
    expect_rule({label, " validate, every field right"}, validate_word(owner, size, 1'b1, frame, guest), ST_BUSY,
                shown);
    expect_rule({label, " validate, wrong owner"}, validate_word(owner ^ 16'h0101, size, 1'b1, frame, guest),
                ST_BUSY, shown);
    expect_rule({label, " assign, other owner"}, assign_word(owner ^ 16'h0101, size, 1'b0, frame, guest), ST_BUSY,
                shown);
    if (immutable) begin
      expect_rule({label, " reclaim, every field right"}, reclaim_word(owner, size, frame), ST_IMMUTABLE, 0);
      expect_rule({label, " reclaim, wrong size"}, reclaim_word(owner, other_size, frame), ST_IMMUTABLE, 0);
    end
  endfunction

  task automatic immutable_rules();
    bit [39:0]  base;
    bit [39:0]  region;
    bit [39:0]  huge;
    bit [39:0]  held;
    bit [51:0]  address;
    bit [127:0] entry;
    int         missed;

    base   = mirror_table_base;
    region = 40'h2A << 18;
    huge   = 40'h2B << 18;
    held   = 40'h2C << 18;
    rule_cases.delete();

    // Busy pages can only be laid out in memory, ahead of any command to
    // their region, so that no cached head misses the counts
    preload_page(base, held + 40'h400, 16'hD2B4, SIZE_4K, 40'h3_1000, 1'b0, 1'b1);
    preload_page(base, held + 40'h600, 16'h4E71, SIZE_4K, 40'h3_2000);
    for (int i = 0; i < 2; i++) begin
      address = entry_address(base, held + 40'h400 + 40'(i) * 40'h200);
      preload(address, model.peek(address) | 128'h8);
    end

    // Pages made by the engine
    expect_rule("immutable 4K assign", assign_word(16'hC3A5, SIZE_4K, 1'b1, region + 40'h400, 40'h12_3457),
                ST_OK, entry_bits(16'hC3A5, SIZE_4K, 1'b0, 1'b1, 1'b0));
    expect_rule("immutable 2M assign", assign_word(16'h96E1, SIZE_2M, 1'b1, region + 40'h600, 40'h45_6600),
                ST_OK, entry_bits(16'h96E1, SIZE_2M, 1'b0, 1'b1, 1'b0));
    expect_rule("immutable 1G assign", assign_word(16'h7A0F, SIZE_1G, 1'b1, huge, 40'h9_C0000),
                ST_OK, entry_bits(16'h7A0F, SIZE_1G, 1'b0, 1'b1, 1'b0));
    expect_rule("mutable 4K assign", assign_word(16'h5A3C, SIZE_4K, 1'b0, region + 40'h800, 40'h78_9ABD),
                ST_OK, entry_bits(16'h5A3C, SIZE_4K, 1'b0, 1'b0, 1'b0));
    expect_rule("mutable 4K validate", validate_word(16'h5A3C, SIZE_4K, 1'b1, region + 40'h800, 40'h78_9ABD),
                ST_OK, entry_bits(16'h5A3C, SIZE_4K, 1'b1, 1'b0, 1'b0));
    expect_rule("mutable 2M assign", assign_word(16'hE817, SIZE_2M, 1'b0, region + 40'hA00, 40'h1B_0200),
                ST_OK, entry_bits(16'hE817, SIZE_2M, 1'b0, 1'b0, 1'b0));

    // Every field right and each one wrong
    wrong_fields("immutable 4K", region + 40'h400, 16'hC3A5, SIZE_4K, 40'h12_3457, 1'b0, 1'b1, SIZE_2M);
    wrong_fields("immutable 2M", region + 40'h600, 16'h96E1, SIZE_2M, 40'h45_6600, 1'b0, 1'b1, SIZE_4K);
    wrong_fields("immutable 1G", huge, 16'h7A0F, SIZE_1G, 40'h9_C0000, 1'b0, 1'b1, SIZE_2M);
    wrong_fields("mutable 4K", region + 40'h800, 16'h5A3C, SIZE_4K, 40'h78_9ABD, 1'b1, 1'b0, SIZE_2M);
    wrong_fields("mutable 2M", region + 40'hA00, 16'hE817, SIZE_2M, 40'h1B_0200, 1'b0, 1'b0, SIZE_4K);
    busy_fields("busy immutable 4K", held + 40'h400, 16'hD2B4, SIZE_4K, 40'h3_1000, 1'b1, SIZE_2M);
    busy_fields("busy mutable 4K", held + 40'h600, 16'h4E71, SIZE_4K, 40'h3_2000, 1'b0, SIZE_2M);

    // A reclaim does not check the owner, and then the page is gone
    expect_rule("mutable 4K reclaim, wrong owner", reclaim_word(16'h5A3C ^ 16'h0101, SIZE_4K, region + 40'h800),
                ST_OK, 0);
    expect_rule("mutable 4K validate after reclaim",
                validate_word(16'h5A3C, SIZE_4K, 1'b1, region + 40'h800, 40'h78_9ABD), ST_NOT_ASSIGNED, 0);
    drain("immutable");

    // Failed commands left every immutable entry as assigned
    entry = memory_peek(entry_address(base, region + 40'h400));
    if (entry[63:0] != owned_entry(16'hC3A5, SIZE_4K, 1'b0, 1'b1, 40'h12_3457)) begin
      fail($sformatf("immutable: 4K entry is %h after the failed commands", entry));
    end
    entry = memory_peek(entry_address(base, region + 40'h600));
    if (entry[63:0] != owned_entry(16'h96E1, SIZE_2M, 1'b0, 1'b1, 40'h45_6600)) begin
      fail($sformatf("immutable: 2M entry is %h after the failed commands", entry));
    end
    entry = memory_peek(entry_address(base, huge));
    if (entry[63:0] != owned_entry(16'h7A0F, SIZE_1G, 1'b0, 1'b1, 40'h9_C0000)) begin
      fail($sformatf("immutable: 1G entry is %h after the failed commands", entry));
    end

    missed = 0;
    foreach (rule_cases[i]) begin
      if (status_of(rule_cases[i].serial) != rule_cases[i].status ||
          payload_of(rule_cases[i].serial) != rule_cases[i].payload) begin
        missed++;
        $display("IMMUTABLE MISS %s: status %h payload %h, expected %h %h", rule_cases[i].name,
                 status_of(rule_cases[i].serial), payload_of(rule_cases[i].serial), rule_cases[i].status,
                 rule_cases[i].payload);
      end
    end
    $display("IMMUTABLE %0d completions checked, %0d missed", rule_cases.size(), missed);
  endtask

  task automatic test_immutable();
    normal_agents(4, 30);
    immutable_rules();
  endtask

  // =========================================================================
  // shootdown: R5, R11, S2, S3 and S5
  // =========================================================================
  function automatic bit [39:0] shootdown_page(int index);
    return (40'(16 + index) << 18) + 40'h123;
  endfunction

  // Every tracker entry ends a reclaim with AGENT_OWED: the reclaims miss
  // with the reads held, so that they take the entries in order
  task automatic owed_in_every_entry();
    bit [39:0] page;

    void'(config_write(REG_SD_TIMEOUT, 40'd300, ST_OK));
    agent_mode[6] = AGENT_SILENT;
    void'(send(reclaim_word(16'h0, SIZE_4K, shootdown_page(15)), ST_SD_TIMEOUT, 40'h0040));
    drain("owed agent");
    hold_reads = 1'b1;
    for (int k = 0; k < TRACKER_DEPTH; k++) begin
      page = (40'(8'h40 + k) << 18) + 40'h321;
      preload_page(40'h0, page, 16'h0600 + 16'(k), SIZE_4K, 40'h900 + 40'(k));
      void'(send(reclaim_word(16'h0, SIZE_4K, page), ST_AGENT_OWED, 40'h0040));
    end
    wait_reads(TRACKER_DEPTH, "owed in every entry");
    hold_reads = 1'b0;
    drain("owed in every entry");
    void'(config_write(REG_AGENT_RELEASE, 40'h0040, ST_OK));
    drain("owed released");
    agent_mode[6]    = AGENT_NORMAL;
    agent_restart[6] = 1'b1;
  endtask

  task automatic test_shootdown();
    int unsigned serial;
    int unsigned behind;
    bit [39:0]   page;
    real         hol;
    longint      start;

    normal_agents(5, 40);
    fk_ready_delay_max = 20;
    fk_done_delay_min  = 10;
    fk_done_delay_max  = 60;
    fk_instant_percent = 30;
    for (int i = 0; i < 24; i++) begin
      preload_page(40'h0, shootdown_page(i), 16'h0100 + 16'(i), SIZE_4K, 40'h500 + 40'(i));
    end
    void'(config_write(REG_SD_TIMEOUT, 40'd300, ST_OK));

    // Plain reclaims, and two ready at once go one at a time
    void'(send(reclaim_word(16'h0, SIZE_4K, shootdown_page(0)), ST_OK));
    void'(send(reclaim_word(16'h0, SIZE_4K, shootdown_page(1)), ST_OK));
    void'(send(reclaim_word(16'h0, SIZE_4K, shootdown_page(2)), ST_OK));
    drain("plain reclaims");

    // R5: one present agent never answers, then the mask drops it. The mask
    // write waits behind the reclaim, which the time-out ends.
    agent_mode[5] = AGENT_SILENT;
    serial = send(reclaim_word(16'h0, SIZE_4K, shootdown_page(3)), ST_SD_TIMEOUT, 40'h0020);
    void'(config_write(REG_AGENT_MASK, 40'hFFDF, ST_OK, 0));
    drain("silent agent");
    agents_present = 16'hFFDF;

    // S2: the page stays busy until a reclaim succeeds
    page = shootdown_page(3);
    void'(send(assign_word(16'h0200, SIZE_4K, 1'b0, page, 40'h1), ST_BUSY));
    void'(send(validate_word(16'h0103, SIZE_4K, 1'b1, page, 40'h503), ST_BUSY));
    void'(config_read(REG_AGENT_RELEASE, ST_OK, 40'h0020));
    void'(send(reclaim_word(16'h0, SIZE_4K, page), ST_OK));
    void'(send(assign_word(16'h0200, SIZE_4K, 1'b0, page, 40'h1), ST_OK));
    void'(send(reclaim_word(16'h0, SIZE_4K, shootdown_page(4)), ST_OK));
    drain("after the mask change");
    void'(config_write(REG_AGENT_RELEASE, 40'h0020, ST_OK));
    void'(config_read(REG_AGENT_RELEASE, ST_OK, 0));
    void'(config_write(REG_AGENT_MASK, 40'hFFFF, ST_OK, 0));
    drain("release");
    normal_agents(5, 40);

    // S3: a late acknowledgement pays the owed one and counts for nothing
    agent_mode[7]    = AGENT_LATE;
    agent_late_extra = 400;
    serial = send(reclaim_word(16'h0, SIZE_4K, shootdown_page(5)), ST_SD_TIMEOUT, 40'h0080);
    wait_done(serial);
    serial = send(reclaim_word(16'h0, SIZE_4K, shootdown_page(6)), ST_AGENT_OWED, 40'h0080);
    wait_done(serial);
    start = core_cycle;
    while (owed_mirror != 0 && core_cycle - start < 4000) begin
      @(posedge core_clk);
    end
    if (owed_mirror != 0) begin
      fail("shootdown: the late agent never paid its acknowledgement");
    end
    agent_mode[7] = AGENT_NORMAL;
    void'(config_read(REG_AGENT_RELEASE, ST_OK, 0));
    void'(send(reclaim_word(16'h0, SIZE_4K, shootdown_page(6)), ST_OK));
    void'(send(reclaim_word(16'h0, SIZE_4K, shootdown_page(5)), ST_OK));
    drain("late agent");

    // Absent agents that pulse and an agent that pulses twice count for
    // nothing: the silent one still times out
    void'(config_write(REG_AGENT_MASK, 40'h0FFF, ST_OK, 0));
    drain("narrow mask");
    normal_agents(20, 60);
    agents_present   = 16'h0FFF;
    agent_mode[13]   = AGENT_NOISY;
    agent_mode[15]   = AGENT_NOISY;
    agent_mode[2]    = AGENT_DOUBLE;
    agent_delay[2]   = 4;
    agent_mode[9]    = AGENT_SILENT;
    void'(send(reclaim_word(16'h0, SIZE_4K, shootdown_page(7)), ST_SD_TIMEOUT, 40'h0200));
    drain("noisy agents");
    void'(config_write(REG_AGENT_RELEASE, 40'h0200, ST_OK));
    drain("release silent");
    agent_mode[9]    = AGENT_NORMAL;
    agent_restart[9] = 1'b1;
    void'(send(reclaim_word(16'h0, SIZE_4K, shootdown_page(7)), ST_OK));
    void'(send(reclaim_word(16'h0, SIZE_4K, shootdown_page(8)), ST_OK));
    drain("noisy agents again");
    void'(config_write(REG_AGENT_MASK, 40'hFFFF, ST_OK, 0));
    drain("wide mask");
    normal_agents(5, 40);

    // S5: agents write the page until they acknowledge, so a flush that
    // ran before the last acknowledgement leaves a line behind
    fk_ready_delay_max = 0;
    fk_done_delay_min  = 1;
    fk_done_delay_max  = 2;
    agent_delay[11] = 250;
    agent_delay[0]  = 180;
    void'(send(reclaim_word(16'h0, SIZE_4K, shootdown_page(9)), ST_OK));
    void'(send(reclaim_word(16'h0, SIZE_4K, shootdown_page(10)), ST_OK));
    drain("slow agents");
    normal_agents(5, 40);
    fk_ready_delay_max = 20;
    fk_done_delay_min  = 10;
    fk_done_delay_max  = 60;

    // R11: traffic to other pages waits behind a reclaim with a slow agent
    void'(config_write(REG_SD_TIMEOUT, 40'd2000, ST_OK));
    void'(send(validate_word(16'h010C, SIZE_4K, 1'b1, shootdown_page(12), 40'h50C), ST_OK));
    void'(send(validate_word(16'h010D, SIZE_4K, 1'b1, shootdown_page(13), 40'h50D), ST_OK));
    drain("head-of-line set-up");
    agent_delay[3] = 500;
    serial = send(reclaim_word(16'h0, SIZE_4K, shootdown_page(11)), ST_OK);
    void'(send(assign_word(16'h0200, SIZE_4K, 1'b0, shootdown_page(11) + 40'h1, 40'h5), ST_OK));
    behind   = send(validate_word(16'h010D, SIZE_4K, 1'b0, shootdown_page(13), 40'h50D), ST_OK);
    drain("head-of-line wait");
    hol = (completion_at[behind] - cmd_accept_at[behind]) / core_period_ns;
    $display("FIGURE hol_wait_cycles %0.1f", hol);
    if (completion_at[behind] < completion_at[serial]) begin
      fail("shootdown: a command behind a blocked one completed before the reclaim that blocked it");
    end
    if (hol * core_period_ns < 0.8 * 500.0 * fabric_period_ns) begin
      fail($sformatf("shootdown: head-of-line wait of %0.1f cycles is shorter than the slow agent", hol));
    end
    if (hol * core_period_ns > (2000.0 + 100.0) * fabric_period_ns + 200.0 * core_period_ns) begin
      fail($sformatf("shootdown: head-of-line wait of %0.1f cycles exceeds the time-out plus the flush", hol));
    end
    normal_agents(5, 40);

    // Finished validates wait in the tracker behind a full completion queue
    // while another reclaim's shootdown answers, and keep their own status.
    // The second group fills the lowest free entries, so entries 0 to 19
    // all hold a finished validate.
    cpl_ready_percent = 0;
    for (int i = 0; i < 44; i++) begin
      void'(send(validate_word(16'h0300, SIZE_4K, 1'b1, (40'd60 << 18) + 40'(i), 40'h0), ST_NOT_ASSIGNED, 0));
      if (i == 23) begin
        wait_core(400);
      end
    end
    void'(send(reclaim_word(16'h0, SIZE_4K, shootdown_page(14)), ST_OK));
    start = core_cycle;
    while (sd_valid !== 1'b1 && core_cycle - start < 4000) begin
      @(posedge core_clk);
    end
    while (sd_valid === 1'b1 && core_cycle - start < 8000) begin
      @(posedge core_clk);
    end
    if (core_cycle - start >= 8000) begin
      fail("shootdown: the reclaim behind the full completion queue never ended its shootdown");
    end
    wait_core(300);
    cpl_ready_percent = 100;
    drain("completions held through a shootdown");
    owed_in_every_entry();
  endtask

  // =========================================================================
  // ordering: R1, R2 with stale reads, S4 under random traffic
  // =========================================================================
  // R1: a lookup that matches a way held by a miss waits for that miss
  // alone. Long reclaims sit in the tracker entries whose index differs from
  // the miss's in one bit, so a wait on any other entry shows as a late
  // completion.
  task automatic held_way_wait();
    bit [7:0]    set;
    bit [39:0]   way_page [4];
    bit [39:0]   miss_page;
    bit [39:0]   reclaim_page [6];
    int unsigned reclaim_serial [6];
    int unsigned cold_serial [$];
    int unsigned way_serial [4];
    int unsigned miss_serial;
    bit          value [bit [39:0]];
    int          next_reclaim;
    realtime     first_reclaim_done;

    set = 8'h66;
    for (int j = 0; j < 5; j++) begin
      bit [39:0] frame;
      frame = (40'h30 << 18) + (40'(j + 1) << 9) + 40'(set ^ 8'(j + 1) ^ 8'h30);
      preload_page(40'h0, frame, 16'h0C00 + 16'(j), SIZE_4K, 40'h900 + 40'(j));
      value[frame] = 1'b0;
      if (j < 4) begin
        way_page[j] = frame;
      end
      else begin
        miss_page = frame;
      end
    end
    for (int n = 0; n < 6; n++) begin
      reclaim_page[n] = (40'(8'h31 + n) << 18) + 40'h42;
      preload_page(40'h0, reclaim_page[n], 16'h0D00 + 16'(n), SIZE_4K, 40'hA00 + 40'(n));
    end

    // The four ways of the set hold the four pages, in ways 0 to 3
    void'(config_write(REG_TABLE_BASE, 40'h0, ST_OK, 0));
    for (int j = 0; j < 4; j++) begin
      value[way_page[j]] = 1'b1;
      void'(send(toggling_validate(40'h0, way_page[j], 1'b1), ST_OK));
    end
    drain("held way set-up");

    // Entries 1, 2, 4, 8, 16 and 32 take reclaims, the others cold misses
    normal_agents(5, 30);
    agent_delay[3]     = 1200;
    memory_latency_min = 60;
    memory_latency_max = 60;
    hold_reads         = 1'b1;
    next_reclaim       = 0;
    for (int index = 0; index <= 32; index++) begin /*verilator unroll_disable*/
      if (index != 0 && (index & (index - 1)) == 0) begin
        reclaim_serial[next_reclaim] = send(reclaim_word(16'h0, SIZE_4K, reclaim_page[next_reclaim]), ST_OK);
        next_reclaim++;
      end
      else begin
        cold_serial.push_back(send(validate_word(16'h0C7F, SIZE_4K, 1'b1, (40'h38 << 18) + 40'(index), 40'h0),
                                   ST_NOT_ASSIGNED));
      end
    end
    while (reads_outstanding < 33) begin
      @(posedge core_clk);
    end
    hold_reads = 1'b0;
    foreach (cold_serial[i]) begin
      wait_done(cold_serial[i]);
    end

    // The miss takes entry 0 and holds its victim way while the four pages
    // are looked up behind it
    value[miss_page] = 1'b1;
    miss_serial = send(toggling_validate(40'h0, miss_page, 1'b1), ST_OK);
    for (int j = 0; j < 4; j++) begin
      value[way_page[j]] = 1'b0;
      way_serial[j] = send(toggling_validate(40'h0, way_page[j], 1'b0), ST_OK);
    end
    drain("held way wait", 40000);

    first_reclaim_done = completion_at[reclaim_serial[0]];
    foreach (reclaim_serial[n]) begin
      if (completion_at[reclaim_serial[n]] < first_reclaim_done) begin
        first_reclaim_done = completion_at[reclaim_serial[n]];
      end
    end
    for (int j = 0; j < 4; j++) begin
      if (completion_at[way_serial[j]] > first_reclaim_done) begin
        fail($sformatf("ordering: a lookup of page %h behind the miss of page %h completed at %0t, after the first unrelated reclaim at %0t",
                       way_page[j], miss_page, completion_at[way_serial[j]], first_reclaim_done));
      end
    end
    normal_agents(5, 30);
  endtask

  // R1 at a high tracker entry: a long reclaim takes entry 0 and cold
  // misses with their reads held take entries 1 to 26, so the miss holds its
  // victim way from entry 27 and the lookups behind it start at entry 28.
  // A wait on any entry but the holder shows as a late completion or none.
  task automatic high_entry_wait();
    bit [7:0]    set;
    bit [39:0]   way_page [4];
    bit [39:0]   miss_page;
    bit [39:0]   reclaim_page;
    int unsigned reclaim_serial;
    int unsigned way_serial [4];
    longint      start;

    set = 8'hA7;
    for (int j = 0; j < 5; j++) begin
      bit [39:0] frame;
      frame = (40'h3C << 18) + (40'(j + 1) << 9) + 40'(set ^ 8'(j + 1) ^ 8'h3C);
      preload_page(40'h0, frame, 16'h0C10 + 16'(j), SIZE_4K, 40'h940 + 40'(j));
      if (j < 4) begin
        way_page[j] = frame;
      end
      else begin
        miss_page = frame;
      end
    end
    reclaim_page = (40'h3B << 18) + 40'h42;
    preload_page(40'h0, reclaim_page, 16'h0D10, SIZE_4K, 40'hA10);
    for (int j = 0; j < 4; j++) begin
      void'(send(toggling_validate(40'h0, way_page[j], 1'b1), ST_OK));
    end
    drain("high entry set-up");

    // Reclaim in entry 0, held misses in 1 to 26, the holder in 27
    normal_agents(5, 30);
    agent_delay[3]     = 1200;
    memory_latency_min = 60;
    memory_latency_max = 60;
    reclaim_serial = send(reclaim_word(16'h0, SIZE_4K, reclaim_page), ST_OK);
    start = core_cycle;
    while (sd_valid !== 1'b1 && core_cycle - start < 2000) begin
      @(posedge core_clk);
    end
    if (sd_valid !== 1'b1) begin
      fail("ordering: the reclaim in entry 0 never started its shootdown");
    end
    hold_reads = 1'b1;
    for (int index = 1; index <= 26; index++) begin /*verilator unroll_disable*/
      void'(send(validate_word(16'h0C7F, SIZE_4K, 1'b1, (40'h3A << 18) + 40'(index), 40'h0), ST_NOT_ASSIGNED));
    end
    void'(send(toggling_validate(40'h0, miss_page, 1'b1), ST_OK));
    for (int j = 0; j < 4; j++) begin
      way_serial[j] = send(toggling_validate(40'h0, way_page[j], 1'b0), ST_OK);
    end
    while (reads_outstanding < 27 && core_cycle - start < 4000) begin
      @(posedge core_clk);
    end
    if (reads_outstanding < 27) begin
      fail($sformatf("ordering: %0d of the 27 held misses reached memory", reads_outstanding));
    end
    wait_core(100);
    hold_reads = 1'b0;
    drain("high entry wait");

    for (int j = 0; j < 4; j++) begin
      if (completion_at[way_serial[j]] > completion_at[reclaim_serial]) begin
        fail($sformatf("ordering: a lookup of page %h behind the miss of page %h completed at %0t, after the unrelated reclaim at %0t",
                       way_page[j], miss_page, completion_at[way_serial[j]], completion_at[reclaim_serial]));
      end
    end
    normal_agents(5, 30);
  endtask

  function automatic bit [39:0] way_frame(int set, int j);
    return (40'h70 << 18) + (40'(j + 1) << 9) + 40'(8'(set) ^ 8'(j + 1) ^ 8'h70);
  endfunction

  // R1 in every tracker entry: sixteen misses at a time hold one way each
  // in their own set, and of the four pages cached in that set exactly the
  // one in the held way waits for the miss. Cold misses below lift the
  // holders to entries 16 to 31 and 32 to 47 and return first. The order of
  // the last uses moves the victim from way to way between the sets.
  task automatic held_way_every_entry();
    int          set;
    int          waited;
    int unsigned holder_serial [16];
    int unsigned way_serial [16][4];
    int unsigned filler_serial [$];

    void'(config_write(REG_TABLE_BASE, 40'h0, ST_OK, 0));
    drain("held way per entry set-up");
    for (int batch = 0; batch < 3; batch++) begin
      // Four pages fill ways 0 to 3 of each set, then some are used again
      memory_latency_min = 10;
      memory_latency_max = 10;
      for (int i = 0; i < 16; i++) begin /*verilator unroll_disable*/
        for (int j = 0; j < 4; j++) begin
          void'(send(validate_word(16'h0707, SIZE_4K, 1'b1, way_frame(8'h40 + 16 * batch + i, j), 40'h0),
                     ST_NOT_ASSIGNED));
        end
      end
      drain("held way per entry fill");
      for (int i = 0; i < 16; i++) begin
        int touch [$];
        set = 8'h40 + 16 * batch + i;
        case ((i + batch) % 4)
          1: begin
            touch.push_back(0);
            touch.push_back(3);
          end
          2: touch.push_back(0);
          3: begin
            touch.push_back(2);
            touch.push_back(1);
          end
          default: ;
        endcase
        foreach (touch[t]) begin
          void'(send(validate_word(16'h0707, SIZE_4K, 1'b1, way_frame(set, touch[t]), 40'h0), ST_NOT_ASSIGNED));
        end
      end
      drain("held way per entry use");

      // Fillers, then the holders, with every read held
      hold_reads = 1'b1;
      memory_latency_min = 2;
      memory_latency_max = 2;
      filler_serial.delete();
      for (int f = 0; f < 16 * batch; f++) begin
        filler_serial.push_back(send(validate_word(16'h0707, SIZE_4K, 1'b1,
                                                   (40'h71 << 18) + (40'(batch + 1) << 9) +
                                                   40'(8'(8'hA0 + f) ^ 8'(batch + 1) ^ 8'h71), 40'h0),
                                     ST_NOT_ASSIGNED));
      end
      wait_reads(16 * batch, "held way fillers");
      memory_latency_min = 600;
      memory_latency_max = 600;
      for (int i = 0; i < 16; i++) begin /*verilator unroll_disable*/
        holder_serial[i] = send(validate_word(16'h0707, SIZE_4K, 1'b1, way_frame(8'h40 + 16 * batch + i, 4), 40'h0),
                                ST_NOT_ASSIGNED);
      end
      wait_reads(16 * batch + 16, "held way holders");
      hold_reads = 1'b0;
      foreach (filler_serial[f]) begin
        wait_done(filler_serial[f]);
      end

      // Every page of every set looked up while its holder waits
      for (int i = 0; i < 16; i++) begin /*verilator unroll_disable*/
        for (int j = 0; j < 4; j++) begin
          way_serial[i][j] = send(validate_word(16'h0707, SIZE_4K, 1'b1, way_frame(8'h40 + 16 * batch + i, j), 40'h0),
                                  ST_NOT_ASSIGNED);
        end
      end
      memory_latency_min = 10;
      memory_latency_max = 10;
      drain("held way per entry");
      for (int i = 0; i < 16; i++) begin
        waited = 0;
        for (int j = 0; j < 4; j++) begin
          if (completion_at[way_serial[i][j]] > completion_at[holder_serial[i]]) begin
            waited++;
          end
        end
        if (waited != 1) begin
          fail($sformatf("ordering: %0d of the four cached pages of set %h waited for the miss in entry %0d",
                         waited, 8'h40 + 16 * batch + i, 16 * batch + i));
        end
      end
    end
  endtask

  task automatic test_ordering();
    bit [7:0]  set;
    bit [39:0] way_page [8];
    bit [39:0] miss_page;
    bit        value [bit [39:0]];
    bit [39:0] thrash_page [24];
    int        thrash_count;
    int        thrash_next;

    // R2: a read answered with the word as it was when the read was taken
    stale_reads        = 1'b1;
    memory_latency_min = 4;
    memory_latency_max = 80;
    awready_percent    = 50;
    wready_percent     = 50;
    arready_percent    = 80;
    bvalid_delay_max   = 40;
    normal_agents(5, 30);

    // R1: a hit to the way that a miss has just chosen as its victim
    set = 8'h5C;
    for (int j = 1; j <= 5; j++) begin
      way_page[j - 1] = (40'h14 << 18) + (40'(j) << 9) + 40'(set ^ 8'(j) ^ 8'h14);
      preload_page(40'h0, way_page[j - 1], 16'h0E00 + 16'(j), SIZE_4K, 40'h700 + 40'(j));
      value[way_page[j - 1]] = 1'b0;
    end
    for (int j = 0; j < 4; j++) begin
      value[way_page[j]] = 1'b1;
      void'(send(toggling_validate(40'h0, way_page[j], 1'b1), ST_OK));
    end
    drain("victim set-up");
    memory_latency_min = 2;
    memory_latency_max = 12;
    // A victim's way that a later hit wrote after the fill would hold the
    // wrong page, so each miss page is looked up again afterwards
    for (int k = 0; k < 60; k++) begin
      bit [39:0] page;
      int        j;
      if (k > 0) begin
        value[miss_page] = !value[miss_page];
        void'(send(toggling_validate(40'h0, miss_page, value[miss_page]), ST_OK));
      end
      miss_page = (40'h15 << 18) + (40'(6 + k) << 9) + 40'(set ^ 8'(6 + k) ^ 8'h15);
      if (!value.exists(miss_page)) begin
        preload_page(40'h0, miss_page, 16'h0F00 + 16'(k), SIZE_4K, 40'h800 + 40'(k));
        value[miss_page] = 1'b0;
      end
      value[miss_page] = !value[miss_page];
      void'(send(toggling_validate(40'h0, miss_page, value[miss_page]), ST_OK));
      wait_fabric(random_range(0, 4));
      for (int n = 0; n < 4; n++) begin
        j    = random_range(0, 4);
        page = way_page[j];
        value[page] = !value[page];
        void'(send(toggling_validate(40'h0, page, value[page]), ST_OK));
        if (random_range(0, 3) == 0) begin
          wait_fabric(random_range(0, 3));
        end
      end
      wait_fabric(random_range(0, 12));
    end
    foreach (value[page]) begin
      value[page] = !value[page];
      void'(send(toggling_validate(40'h0, page, value[page]), ST_OK));
    end
    drain("victim race");
    fork held_way_wait(); join
    fork high_entry_wait(); join
    fork held_way_every_entry(); join

    // Protocol model, own read waits: an assign whose page is its own 1 GiB
    // and 2 MiB head writes one entry three times, while misses of other
    // regions in the same set evict that line between the steps. The misses
    // are of unowned pages, so they write nothing and free their way as soon
    // as the fill is in. With the writes held back, a step that read the
    // entry again before its last write was accepted would take the stale
    // word.
    awready_percent    = 15;
    wready_percent     = 15;
    memory_latency_min = 2;
    memory_latency_max = 8;
    thrash_count = 0;
    for (int q = 27; q < 35; q++) begin
      for (int j = 1; j < 4; j++) begin
        thrash_page[thrash_count] = (40'(q) << 18) + (40'(j) << 9) + 40'(8'h18 ^ 8'(j) ^ 8'(q));
        thrash_count++;
      end
    end
    thrash_next = 0;
    for (int k = 0; k < 40; k++) begin /*verilator unroll_disable*/
      void'(send(assign_word(16'h0A00 + 16'(k), SIZE_4K, 1'b0, 40'h18 << 18, 40'(k)), ST_OK));
      for (int n = 0; n < 10; n++) begin
        void'(send(validate_word(16'h0900, SIZE_4K, 1'b1, thrash_page[thrash_next], 40'h0), ST_NOT_ASSIGNED));
        thrash_next = (thrash_next + 1) % thrash_count;
        if (n == 6) begin
          void'(send(reclaim_word(16'h0, SIZE_4K, 40'h18 << 18), ST_OK));
        end
      end
    end
    drain("own head rewritten");

    // The same with a 2 MiB assign at its own 1 GiB head, whose first and
    // last steps read one entry
    thrash_count = 0;
    for (int q = 27; q < 35; q++) begin
      for (int j = 1; j < 4; j++) begin
        thrash_page[thrash_count] = (40'(q) << 18) + (40'(j) << 9) + 40'(8'h19 ^ 8'(j) ^ 8'(q));
        thrash_count++;
      end
    end
    thrash_next = 0;
    for (int k = 0; k < 24; k++) begin /*verilator unroll_disable*/
      void'(send(assign_word(16'h0B00 + 16'(k), SIZE_2M, 1'b0, 40'h19 << 18, 40'(k) << 9), ST_OK));
      for (int n = 0; n < 10; n++) begin
        void'(send(validate_word(16'h0900, SIZE_4K, 1'b1, thrash_page[thrash_next], 40'h0), ST_NOT_ASSIGNED));
        thrash_next = (thrash_next + 1) % thrash_count;
        if (n == 6) begin
          void'(send(reclaim_word(16'h0, SIZE_2M, 40'h19 << 18), ST_OK));
        end
      end
    end
    drain("own 1 GiB head rewritten");

    // R2, S4: a small table crowded into few sets, so lines are
    // evicted and read again while their writes are still in flight
    awready_percent    = 50;
    wready_percent     = 50;
    memory_latency_min = 4;
    memory_latency_max = 80;
    universe_frame.delete();
    universe_size.delete();
    for (int r = 0; r < 3; r++) begin
      bit [39:0] region;
      region = 40'(24 + r) << 18;
      for (int j = 0; j < 7; j++) begin
        add_page(region + (40'(j) << 9) + 40'(j), SIZE_4K);
      end
      add_page(region + 40'h200, SIZE_4K);
      add_page(region + 40'h400, SIZE_2M);
    end
    run_traffic(2000, 16);
    drain("crowded sets");
    if (model.check_counts(40'h0, 40'h18 << 18, 40'h3 << 18) != 0) begin
      fail("ordering: head counts disagree with the owned pages");
    end
  endtask

  // =========================================================================
  // pressure: back-pressure on every channel
  // =========================================================================
  // With both write channels stopped, three hits fill the write queue ahead
  // of a miss, whose write then waits in the last stage. That write ends a
  // one-step assign in the first round and leads to a reclaim's shootdown
  // in the second.
  task automatic last_write_stage();
    bit [39:0] first;
    bit [39:0] reclaim_page;
    bit        value;

    first              = 40'h3E << 18;
    reclaim_page       = (40'h3D << 18) + 40'h77;
    awready_percent    = 100;
    wready_percent     = 100;
    arready_percent    = 100;
    rvalid_gap_percent = 0;
    memory_latency_min = 60;
    memory_latency_max = 60;
    for (int i = 0; i < 3; i++) begin
      preload_page(40'h0, first + 40'(i), 16'h0F0F, SIZE_4K, 40'h60 + 40'(i));
    end
    preload_page(40'h0, reclaim_page, 16'h0F1F, SIZE_4K, 40'h70);
    value = 1'b0;
    for (int round = 0; round < 2; round++) begin
      value = !value;
      for (int i = 0; i < 3; i++) begin
        void'(send(toggling_validate(40'h0, first + 40'(i), value), ST_OK));
      end
      drain("last write stage set-up");
      awready_percent = 0;
      wready_percent  = 0;
      if (round == 0) begin
        void'(send(assign_word(16'h0F2F, SIZE_1G, 1'b0, 40'h3F << 18, 40'h4_0000), ST_OK));
      end
      else begin
        void'(send(reclaim_word(16'h0, SIZE_4K, reclaim_page), ST_OK));
      end
      value = !value;
      for (int i = 0; i < 3; i++) begin
        void'(send(toggling_validate(40'h0, first + 40'(i), value), ST_OK));
      end
      wait_core(200);
      awready_percent = 100;
      wready_percent  = 100;
      drain("last write stage");
    end
  endtask

  task automatic test_pressure();
    int commands;
    commands = 2500;
    void'($value$plusargs("commands=%d", commands));

    driver_gap_percent = 30;
    cpl_ready_percent  = 60;
    cpl_stall_every    = 2500;
    cpl_stall_cycles   = 800;
    memory_latency_min = 10;
    memory_latency_max = 150;
    awready_percent    = 45;
    wready_percent     = 45;
    arready_percent    = 45;
    bvalid_delay_max   = 30;
    rvalid_gap_percent = 40;
    fk_ready_delay_max = 25;
    fk_done_delay_min  = 2;
    fk_done_delay_max  = 50;
    normal_agents(3, 80);

    build_universe(2, 8);

    // Both write channels stopped, so the write queue fills to its last
    // stage: three hits queue their writes while a miss waits for its read,
    // and the fill writes behind them
    for (int i = 0; i < 4; i++) begin
      preload_page(40'h0, (40'hB << 18) + 40'(i), 16'h0E0E, SIZE_4K, 40'h50 + 40'(i));
    end
    for (int i = 0; i < 3; i++) begin
      void'(send(toggling_validate(40'h0, (40'hB << 18) + 40'(i), 1'b1), ST_OK));
    end
    drain("write queue set-up");
    awready_percent    = 0;
    wready_percent     = 0;
    memory_latency_min = 60;
    memory_latency_max = 60;
    void'(send(toggling_validate(40'h0, (40'hB << 18) + 40'h3, 1'b1), ST_OK));
    for (int i = 0; i < 3; i++) begin
      void'(send(toggling_validate(40'h0, (40'hB << 18) + 40'(i), 1'b0), ST_OK));
    end
    run_traffic(48, 200);
    wait_core(800);
    awready_percent    = 45;
    wready_percent     = 45;
    memory_latency_min = 10;
    memory_latency_max = 150;

    run_traffic(commands, 200);
    drain("pressure");
    last_write_stage();

    $display("STATS stalls cmd %0d cpl %0d aw %0d w %0d b %0d ar %0d r %0d fk %0d", stall_cmd, stall_cpl,
             stall_aw, stall_w, stall_b, stall_ar, stall_r, stall_fk);
    if (stall_cmd == 0 || stall_cpl == 0 || stall_aw == 0 || stall_w == 0 || stall_ar == 0 || stall_fk == 0) begin
      fail("pressure: a channel saw no back-pressure");
    end
    if (model.check_counts(40'h0, 40'h0, 40'hA << 18) != 0) begin
      fail("pressure: head counts disagree with the owned pages");
    end
  endtask

  // =========================================================================
  // resets: each alone and both, in traffic, in a shootdown, at every phase
  // =========================================================================
  bit [39:0] reset_first_page = 40'h78_0000;
  int        reset_next_page;
  bit        reset_value [int];

  function automatic int unsigned send_reset_validate();
    int index;
    index = reset_next_page;
    reset_next_page++;
    reset_value[index] = 1'b1;
    return send(toggling_validate(40'h0, reset_first_page + 40'(index), 1'b1));
  endfunction

  // Wait until whatever survived the reset has finished, then take the
  // memory as the model's table
  task automatic settle(string where, int quiet = 300);
    longint start;
    start = core_cycle;
    while ((send_queue.size() > 0 || live_pending() > 0 || writes_outstanding > 0 || reads_outstanding > 0 ||
            sd_valid === 1'b1 || fk_valid === 1'b1) && core_cycle - start < 20000) begin
      @(posedge core_clk);
    end
    if (core_cycle - start >= 20000) begin
      fail($sformatf("%s: the engine did not settle after the reset", where));
    end

    // Committed transitions finish their head steps after the walk
    start = core_cycle;
    while (committed_owed() > 0 && core_cycle - start < 3000) begin
      @(posedge core_clk);
    end
    wait_core(quiet);
    finish_committed(where);
    settle_after_reset(where);
  endtask

  typedef enum int {RESET_FABRIC, RESET_CORE, RESET_BOTH} reset_kind_t;

  // A reset at the minimum length. The commands in flight are marked once the
  // reset has closed the ports, and a command is waiting to be presented in
  // the first cycle after the reset ends.
  task automatic reset_pulse(reset_kind_t kind, realtime length, realtime skew, bit next_command);
    fork
      begin
        case (kind)
          RESET_FABRIC: u_clocks.pulse_fabric(length);
          RESET_CORE:   u_clocks.pulse_core(length);
          default:      u_clocks.pulse_both(length, skew);
        endcase
      end
      begin
        #(length * 0.7);
        mark_may_drop();
        if (kind != RESET_CORE) begin
          counters_known = 1'b0;
        end
        if (kind != RESET_FABRIC) begin
          reset_registers(kind == RESET_CORE);
          core_reset_cut(kind == RESET_BOTH);
        end
        if (next_command) begin
          void'(send_reset_validate());
        end
      end
    join
  endtask

  task automatic reset_in_traffic(reset_kind_t kind, string where);
    for (int i = 0; i < 40; i++) begin
      void'(send_reset_validate());
    end
    wait_core(random_range(40, 160));
    reset_pulse(kind, MIN_RESET_NS, real'(random_range(-3000, 3000)) / 1000.0, 1'b1);
    settle(where);
    for (int i = 0; i < 10; i++) begin
      void'(send_reset_validate());
    end
    drain({where, ", traffic after"});
  endtask

  task automatic test_resets();
    int unsigned serial;
    bit [39:0]   busy_page;
    bit [39:0]   other_page;
    bit [127:0]  entry;
    int          offsets;
    real         step;
    longint      start;

    normal_agents(5, 30);
    for (int i = 0; i < 1400; i++) begin
      preload_page(40'h0, reset_first_page + 40'(i), 16'h7700 + 16'(i % 5), SIZE_4K, 40'h9000 + 40'(i));
    end
    for (int i = 0; i < 8; i++) begin
      preload_page(40'h0, (40'(40 + i) << 18) + 40'h77, 16'h7100 + 16'(i), SIZE_4K, 40'hA00 + 40'(i));
    end
    void'(config_write(REG_SD_TIMEOUT, 40'd400, ST_OK));
    for (int i = 0; i < 20; i++) begin
      void'(send_reset_validate());
    end
    drain("after power-on");

    // R6: each reset alone and both together, in traffic
    reset_in_traffic(RESET_FABRIC, "fabric reset in traffic");
    reset_in_traffic(RESET_CORE, "core reset in traffic");
    void'(config_write(REG_SD_TIMEOUT, 40'd400, ST_OK));
    reset_in_traffic(RESET_BOTH, "both resets in traffic");
    void'(config_write(REG_SD_TIMEOUT, 40'd400, ST_OK));
    drain("time-out again");

    // R6: a fabric reset ends a shootdown, and the reclaim reports it
    busy_page = (40'd40 << 18) + 40'h77;
    agent_delay[4]  = 300;
    agent_delay[15] = 300;
    serial = send(reclaim_word(16'h0, SIZE_4K, busy_page), ST_SD_ABORTED, 40'h8010);
    start = core_cycle;
    while (sd_valid !== 1'b1 && core_cycle - start < 2000) begin
      @(posedge fabric_clk);
    end
    wait_fabric(80);
    reset_pulse(RESET_FABRIC, MIN_RESET_NS, 0.0, 1'b0);
    foreach (pending[i]) begin
      pending[i].may_drop = 1'b0;
    end
    wait_done(serial);
    drain("fabric reset in a shootdown");
    void'(send(validate_word(16'h7100, SIZE_4K, 1'b1, busy_page, 40'hA00), ST_BUSY));
    void'(send(reclaim_word(16'h0, SIZE_4K, busy_page), ST_OK));
    drain("reclaim after the aborted shootdown");
    normal_agents(5, 30);

    // A reclaim whose busy write is accepted during a fabric reset shoots
    // down its own page once the reset is over
    busy_page  = (40'd44 << 18) + 40'h77;
    hold_reads = 1'b1;
    serial = send(reclaim_word(16'h0, SIZE_4K, busy_page), ST_OK);
    start = core_cycle;
    while (reads_outstanding == 0 && core_cycle - start < 2000) begin
      @(posedge core_clk);
    end
    if (reads_outstanding == 0) begin
      fail("resets: the reclaim before the fabric reset never read its entry");
    end
    fork
      reset_pulse(RESET_FABRIC, 400.0, 0.0, 1'b0);
      begin
        #(40.0);
        hold_reads = 1'b0;
      end
    join
    foreach (pending[i]) begin
      pending[i].may_drop = 1'b0;
    end
    wait_done(serial);
    drain("shootdown request held through a fabric reset");

    // R6, S2, S3: a core reset ends a shootdown, the page stays
    // busy, and the slow agent owes until its old acknowledgement comes
    busy_page  = (40'd41 << 18) + 40'h77;
    other_page = (40'd42 << 18) + 40'h77;
    agent_delay[4] = 1500;
    void'(send(reclaim_word(16'h0, SIZE_4K, busy_page)));
    start = core_cycle;
    while (sd_valid !== 1'b1 && core_cycle - start < 2000) begin
      @(posedge fabric_clk);
    end
    wait_fabric(80);
    reset_pulse(RESET_CORE, MIN_RESET_NS, 0.0, 1'b0);
    settle("core reset in a shootdown");
    entry = memory_peek(entry_address(40'h0, busy_page));
    if (!entry[3]) begin
      fail("resets: the page whose shootdown a core reset ended is not busy");
    end
    if (owed_mirror != 16'h0010) begin
      fail($sformatf("resets: owed agents %h after the core reset, expected 0010", owed_mirror));
    end
    void'(config_write(REG_SD_TIMEOUT, 40'd400, ST_OK));
    void'(send(reclaim_word(16'h0, SIZE_4K, other_page), ST_AGENT_OWED, 40'h0010));
    void'(send(validate_word(16'h7101, SIZE_4K, 1'b1, busy_page, 40'hA01), ST_BUSY));
    drain("owed after the core reset");
    start = core_cycle;
    while (owed_mirror != 0 && core_cycle - start < 4000) begin
      @(posedge core_clk);
    end
    agent_delay[4] = 20;
    void'(send(reclaim_word(16'h0, SIZE_4K, other_page), ST_OK));
    void'(send(reclaim_word(16'h0, SIZE_4K, busy_page), ST_OK));
    void'(send(assign_word(16'h0400, SIZE_4K, 1'b0, busy_page, 40'h4), ST_OK));
    drain("reclaims after the core reset");

    // Minimum-length resets at every offset from a command transfer, so that
    // each crossing is cut in each of its cycles
    offsets = 36;
    step    = 0.55;
    void'($value$plusargs("reset_offsets=%d", offsets));
    for (int kind = 0; kind < 3; kind++) begin
      for (int k = 0; k < offsets; k++) begin
        if (kind == RESET_BOTH && k % 4 != 0) begin
          continue;
        end
        serial = send_reset_validate();
        while (!cmd_accept_at.exists(serial)) begin
          @(posedge fabric_clk);
        end
        #(step * k);
        reset_pulse(reset_kind_t'(kind), MIN_RESET_NS, (k % 3 == 0) ? 0.0 : ((k % 3 == 1) ? 2.3 : -2.3), 1'b1);
        settle($sformatf("reset kind %0d at offset %0.2f ns", kind, step * k));
        if (kind != RESET_FABRIC) begin
          void'(config_write(REG_SD_TIMEOUT, 40'd400, ST_OK));
        end
      end
    end
    drain("offset sweep");

    // A fabric reset in each cycle of the owed-mask exchange that an
    // AGENT_RELEASE write makes with the fabric side
    for (int k = 0; k < 24; k++) begin
      serial = config_write(REG_AGENT_RELEASE, 40'h0, ST_OK);
      while (!cmd_accept_at.exists(serial)) begin
        @(posedge fabric_clk);
      end
      wait_fabric(2 + k);
      reset_pulse(RESET_FABRIC, MIN_RESET_NS, 0.0, 1'b0);
      settle($sformatf("fabric reset %0d cycles after a release", 2 + k));
    end
    drain("release sweep");

    // Traffic after everything
    for (int i = 0; i < 30; i++) begin
      void'(send_reset_validate());
    end
    void'(send(reclaim_word(16'h0, SIZE_4K, (40'd43 << 18) + 40'h77), ST_OK));
    drain("resets");
  endtask

  // =========================================================================
  // bist: pass of all ten macros, hold-off, invalidation, resets during BIST
  // =========================================================================
  // The channel may reopen once the BIST completion is written to the queue.
  // The port shows it later by the crossing and by one cycle for each
  // completion that is still ahead of it in the queue.
  task automatic check_hold_off(int unsigned bist, string where);
    int unsigned ahead;
    foreach (cmd_accept_at[serial]) begin
      if (serial > bist && completion_word.exists(bist) && cmd_accept_at[serial] > cmd_accept_at[bist]) begin
        ahead = 0;
        foreach (completion_at[other]) begin
          if (completion_at[other] > cmd_accept_at[serial] && completion_at[other] < completion_at[bist]) begin
            ahead++;
          end
        end
        if (cmd_accept_at[serial] < completion_at[bist] - real'(8 + ahead) * fabric_period_ns) begin
          fail($sformatf("%s: seq %0d accepted at %0t while BIST seq %0d ran until %0t, %0d completions ahead",
                         where, serial, cmd_accept_at[serial], bist, completion_at[bist], ahead));
        end
      end
    end
  endtask

  task automatic test_bist();
    int unsigned bist;
    bit [39:0]   page;
    bit [51:0]   address;
    bit          seen;
    realtime     started;
    realtime     opened;

    normal_agents(5, 30);
    page    = (40'd50 << 18) + 40'h42;
    address = entry_address(40'h0, page);
    preload_page(40'h0, page, 16'h0B00, SIZE_4K, 40'hB0);
    void'(send(validate_word(16'h0B00, SIZE_4K, 1'b1, page, 40'hB0), ST_OK));
    void'(config_read(REG_BIST_CTRL, ST_OK, 0));
    drain("bist set-up");

    // BIST of all ten macros, with commands waiting behind it
    bist = config_write(REG_BIST_CTRL, 40'h1, ST_OK, 40'h3FF);
    started = $realtime;
    void'(send(validate_word(16'h0B00, SIZE_4K, 1'b0, page, 40'hB0), ST_OK));
    void'(config_read(REG_BIST_CTRL, ST_OK, 40'h7FF));
    wait_done(bist, 200000);
    $display("FIGURE bist_ns %0.1f", completion_at[bist] - started);

    // March C- makes ten accesses to every word of the one-port banks, and
    // the invalidation walk follows, so a shorter BIST skipped some words
    if (completion_at[bist] - cmd_accept_at[bist] < real'(10 * 256 + INVALIDATE_CYCLES) * core_period_ns) begin
      fail($sformatf("bist: completion %0.1f ns after the packet, less than March C- and the walk at %0d core cycles",
                     completion_at[bist] - cmd_accept_at[bist], 10 * 256 + INVALIDATE_CYCLES));
    end
    drain("bist", 200000);
    check_hold_off(bist, "bist");

    // The cache was invalidated after BIST, so the validate behind it missed
    seen = 1'b0;
    foreach (reads_log[i]) begin
      if (reads_log[i].address == address && reads_log[i].accepted_at > completion_at[bist] - 20.0) begin
        seen = 1'b1;
      end
    end
    if (!seen) begin
      fail("bist: the validate after BIST did not read its entry again");
    end
    void'(config_write(REG_BIST_CTRL, 40'h0, ST_OK));
    void'(send(validate_word(16'h0B00, SIZE_4K, 1'b1, page, 40'hB0), ST_OK));
    drain("bist no-op");

    // R6: a fabric reset during BIST keeps the command hold-off
    bist = config_write(REG_BIST_CTRL, 40'h1);
    relax(bist);
    wait_fabric(40);
    while (!cmd_accept_at.exists(bist)) begin
      @(posedge fabric_clk);
    end
    wait_fabric(600);
    reset_pulse(RESET_FABRIC, MIN_RESET_NS, 0.0, 1'b0);
    foreach (pending[i]) begin
      pending[i].may_drop = 1'b0;
    end
    void'(send(validate_word(16'h0B00, SIZE_4K, 1'b0, page, 40'hB0), ST_OK));
    wait_done(bist, 200000);
    drain("fabric reset in BIST", 200000);
    check_hold_off(bist, "fabric reset in BIST");
    $display("NOTE BIST status %h payload %h after a fabric reset during BIST", status_of(bist), payload_of(bist));

    // Fabric resets across the queue patterns at the end of BIST, which
    // repeat the pattern they cut
    for (int k = 0; k < 6; k++) begin
      bist = config_write(REG_BIST_CTRL, 40'h1);
      relax(bist);
      while (!cmd_accept_at.exists(bist)) begin
        @(posedge fabric_clk);
      end
      wait_fabric(3250 + 100 * k);
      reset_pulse(RESET_FABRIC, MIN_RESET_NS, 0.0, 1'b0);
      foreach (pending[i]) begin
        pending[i].may_drop = 1'b0;
      end
      void'(send(validate_word(16'h0B00, SIZE_4K, 1'b0, page, 40'hB0), ST_OK));
      wait_done(bist, 200000);
      drain("fabric reset in a BIST queue pattern", 200000);
      check_hold_off(bist, "fabric reset in a BIST queue pattern");
      $display("NOTE BIST status %h payload %h after a fabric reset %0d cycles in", status_of(bist), payload_of(bist),
               3250 + 100 * k);
    end

    // A core reset during BIST drops it, and the engine works afterwards
    bist = config_write(REG_BIST_CTRL, 40'h1);
    while (!cmd_accept_at.exists(bist)) begin
      @(posedge fabric_clk);
    end
    wait_fabric(600);
    reset_pulse(RESET_CORE, MIN_RESET_NS, 0.0, 1'b0);
    void'(send(validate_word(16'h0B00, SIZE_4K, 1'b1, page, 40'hB0), ST_OK));
    void'(config_read(REG_BIST_CTRL, ST_OK, 0));
    settle("core reset in BIST");
    drain("after BIST", 200000);

    // BIST ends while the completion queue and the port register are full.
    // Its completion waits for room, and the channel stays closed until then.
    cpl_ready_percent = 0;
    for (int i = 0; i < CPL_QUEUE_DEPTH + 1; i++) begin
      void'(send(validate_word(16'h0B01, SIZE_4K, 1'b1, page + 40'h100 + 40'(i), 40'h0), ST_NOT_ASSIGNED));
    end
    bist = config_write(REG_BIST_CTRL, 40'h1, ST_OK, 40'h3FF);
    for (int i = 0; i < 4; i++) begin
      void'(send(validate_word(16'h0B00, SIZE_4K, 1'b1, page, 40'hB0), ST_OK));
    end
    while (!cmd_accept_at.exists(bist)) begin
      @(posedge fabric_clk);
    end
    wait_fabric(12000);
    opened = $realtime;
    cpl_ready_percent = 100;
    wait_done(bist, 200000);
    drain("bist behind a full completion queue", 200000);
    check_hold_off(bist, "bist behind a full completion queue");

    // While the port is stopped the BIST completion cannot be written
    foreach (cmd_accept_at[serial]) begin
      if (serial > bist && cmd_accept_at[serial] > cmd_accept_at[bist] && cmd_accept_at[serial] < opened) begin
        fail($sformatf("bist behind a full completion queue: seq %0d accepted at %0t, before the port ran at %0t",
                       serial, cmd_accept_at[serial], opened));
      end
    end

    // Once the port runs, the waiting completion takes the first room and
    // leaves behind the completions ahead of it, with BIST not run again
    if (completion_at[bist] > opened + real'(2 * CPL_QUEUE_DEPTH + 16) * fabric_period_ns) begin
      fail($sformatf("bist behind a full completion queue: completion at %0t, %0.1f ns after the port ran at %0t",
                     completion_at[bist], completion_at[bist] - opened, opened));
    end
  endtask

  task automatic test_bist_fail();
    int          fault;
    int          queue_fault;
    int unsigned bist;
    bit [9:0]    pass;
    if (!$value$plusargs("bist_fault=%d", fault) || fault < 0 || fault > 9) begin
      fail("bist_fail: the run needs +bist_fault=N with N from 0 to 9");
      return;
    end
    pass = 10'h3FF;
    pass[fault] = 1'b0;
    if ($value$plusargs("bist_queue_fault=%d", queue_fault)) begin
      if (queue_fault < 0 || queue_fault > 1) begin
        fail("bist_fail: +bist_queue_fault names command queue macro 0 or 1");
        return;
      end
      pass[queue_fault] = 1'b0;
    end
    bist = config_write(REG_BIST_CTRL, 40'h1, ST_BIST_FAIL, {30'h0, pass});
    void'(config_read(REG_BIST_CTRL, ST_OK, {29'h0, 1'b1, pass}));
    wait_done(bist, 200000);
    drain("bist failure", 200000);

    // A second BIST without a reset between finds the same fault
    bist = config_write(REG_BIST_CTRL, 40'h1, ST_BIST_FAIL, {30'h0, pass});
    void'(config_read(REG_BIST_CTRL, ST_OK, {29'h0, 1'b1, pass}));
    wait_done(bist, 200000);
    drain("second bist failure", 200000);
  endtask

  // -------------------------------------------------------------------------
  // Committed transitions, arbiters and the shootdown result
  // -------------------------------------------------------------------------
`include "pse_tb_commits.svh"
`include "pse_tb_copies.svh"
`include "pse_tb_arbiters.svh"

  // -------------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------------
  string test_name;
  int    seed;

  initial begin
    realtime skew;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    start_scoreboard();
    $display("TEST %s seed %0d", test_name, seed);
    $display("FIGURE tracker_depth %0d", TRACKER_DEPTH);

    // Power-on reset at the minimum length, released together or in either order
    skew = 0.0;
    if (test_name == "resets") begin
      skew = real'(random_range(-6000, 6000)) / 1000.0;
    end
    u_clocks.power_on(MIN_RESET_NS, skew);
    wait_core(4);
    out_of_first_reset = 1'b1;

    case (test_name)  // a fork each, so that every test compiles as a function of its own
      "workload":  fork test_workload(); join
      "virus":     fork test_virus(); join
      "hits":      fork test_hits(); join
      "misses":    fork begin test_copy_deadlock(); test_copy_wait_bound(); test_copy_miss_rate(); test_misses();
                          test_copy_wait(); test_copy_frames(); test_copy_slots(); end join
      "copy_deadlock":   fork test_copy_deadlock(); join
      "copy_wait_bound": fork test_copy_wait_bound(); join
      "copy_miss_rate":  fork test_copy_miss_rate(); join
      "copy_wait":    fork test_copy_wait(); join
      "copy_frames":  fork test_copy_frames(); join
      "copy_slots":   fork test_copy_slots(); join
      "rules":     fork begin test_rules(); test_count_errors(); test_head_fault(30000, 1'b1); end join
      "immutable": fork test_immutable(); join
      "shootdown": fork begin test_shootdown(); test_sd_order(); test_sd_pair(); end join
      "ordering":  fork begin test_ordering(); test_cpl_order(); end join
      "pressure":  fork test_pressure(); join
      "resets":    fork begin test_resets(); test_core_cut(); test_fabric_cut(); end join
      "bist":      fork test_bist(); join
      "bist_fail": fork test_bist_fail(); join
      "core_cut":     fork test_core_cut(); join
      "count_errors": fork test_count_errors(); join
      "head_fault":   fork test_head_fault(30000, 1'b0); join
      "sd_order":     fork test_sd_order(); join
      "sd_pair":      fork test_sd_pair(); join
      "cpl_order":    fork test_cpl_order(); join
      "fabric_cut":   fork test_fabric_cut(); join
      default:     fail($sformatf("no test named %s", test_name));
    endcase

    finish_run();
  end

  task automatic finish_run();
    if (reads_outstanding_max > TRACKER_DEPTH) begin
      fail($sformatf("%0d reads outstanding, more than the tracker depth %0d", reads_outstanding_max, TRACKER_DEPTH));
    end
    $display("STATS completions %0d transitions %0d writes %0d reads %0d stale answers %0d", completions_seen,
             transitions_seen, aw_count, ar_count, stale_answers);
    $write("STATS statuses");
    for (int code = 0; code < 16; code++) begin
      $write(" %0h:%0d", code, status_seen[code]);
    end
    $write("\n");
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Watchdog over the whole run
  initial begin
    realtime limit;
    limit = 3000000.0;
    void'($value$plusargs("watchdog_ns=%f", limit));
    #(limit);
    fail($sformatf("watchdog: the run did not end within %0.0f ns", limit));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
