  // ---------------------------------------------------------------------------
  // pse_tb_arbiters.svh  Shootdown and completion order, fabric reset cuts
  // ---------------------------------------------------------------------------

  // Allowances in core cycles for the engine's own part of one shootdown
  // (request and result crossings) and for the writes of a reclaim after its
  // flush, for which no figure is given
  localparam int      SD_HANDOFF_ALLOWANCE     = 64;
  localparam int      RECLAIM_WRITES_ALLOWANCE = 64;

  // Words that the completion path holds behind the tracker: the queue and
  // the port's output register
  localparam int      CPL_HELD                 = CPL_QUEUE_DEPTH + 1;

  localparam int      ORDER_STREAM             = 300;
  localparam int      CPL_ORDER_COUNT          = 1500;
  localparam int      CUT_OFFSETS              = 41;
  localparam realtime CUT_STEP_NS              = 0.05;
  localparam int      CUT_BEFORE_RISE          = 49;
  localparam realtime CUT_BEFORE_RISE_STEP_NS  = 0.25;

  // ===========================================================================
  // Port records
  // ===========================================================================
  typedef struct {
    bit [51:0]  address;
    bit [127:0] data;
    realtime    at;
  } port_write_t;

  typedef struct {
    bit [5:0]  id;
    bit [51:0] address;
    realtime   at;
  } port_read_t;

  typedef struct {
    bit [39:0] page;
    realtime   rise_at;
  } port_shootdown_t;

  typedef struct {
    bit [39:0] page;
    realtime   at;
  } port_flush_t;

  bit              watch_ports     = 1'b0;
  bit [51:0]       watch_aw [$];
  bit [127:0]      watch_w  [$];
  port_write_t     port_writes [$];
  port_read_t      port_reads [$];
  port_shootdown_t port_shootdowns [$];
  port_flush_t     port_flushes [$];
  realtime         port_completions [$];
  realtime         last_core_edge  = 0.0;
  logic            watch_sd_before = 1'b0;
  logic            watch_fk_before = 1'b0;

  function automatic void clear_port_records();
    watch_aw.delete();
    watch_w.delete();
    port_writes.delete();
    port_reads.delete();
    port_shootdowns.delete();
    port_flushes.delete();
    port_completions.delete();
  endfunction

  // Writes take effect once both handshakes are done, in order
  always @(posedge core_clk) begin
    last_core_edge = $realtime;
    if (watch_ports && core_rst_n === 1'b1) begin
      if (axi_awvalid === 1'b1 && axi_awready === 1'b1) begin
        watch_aw.push_back(axi_awaddr);
      end
      if (axi_wvalid === 1'b1 && axi_wready === 1'b1) begin
        watch_w.push_back(axi_wdata);
      end
      while (watch_aw.size() > 0 && watch_w.size() > 0) begin
        port_write_t write;
        write.address = watch_aw.pop_front();
        write.data    = watch_w.pop_front();
        write.at      = $realtime;
        port_writes.push_back(write);
      end
      if (axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
        port_read_t read;
        read.id      = axi_arid;
        read.address = axi_araddr;
        read.at      = $realtime;
        port_reads.push_back(read);
      end
      if (fk_valid === 1'b1 && !watch_fk_before) begin
        port_flush_t flush;
        flush.page = fk_page;
        flush.at   = $realtime;
        port_flushes.push_back(flush);
      end
    end
    watch_fk_before <= (fk_valid === 1'b1);
  end

  always @(posedge fabric_clk) begin
    if (watch_ports) begin
      if (sd_valid === 1'b1 && !watch_sd_before) begin
        port_shootdown_t shootdown;
        shootdown.page    = sd_page;
        shootdown.rise_at = $realtime;
        port_shootdowns.push_back(shootdown);
      end
      if (fabric_rst_n === 1'b1 && cpl_valid === 1'b1 && cpl_ready === 1'b1) begin
        port_completions.push_back($realtime);
      end
    end
    watch_sd_before <= (sd_valid === 1'b1);
  end

  function automatic bit [39:0] frame_at(bit [39:0] table_base, bit [51:0] address);
    return 40'((address - {table_base, 12'h000}) >> 4);
  endfunction

  // These runs follow others in one simulation, so every channel setting
  // and register that they rely on is set again, and the tables lie above
  // every other test's
  task automatic arbiter_set_up(string label, bit [39:0] table_base, int unsigned timeout);
    stale_reads          = 1'b0;
    hold_reads           = 1'b0;
    hold_writes          = 1'b0;
    awready_percent      = 100;
    wready_percent       = 100;
    arready_percent      = 100;
    bvalid_delay_min     = 0;
    bvalid_delay_max     = 0;
    rvalid_gap_percent   = 0;
    latency_from_arvalid = 1'b1;
    memory_latency_min   = 2;
    memory_latency_max   = 4;
    driver_gap_percent   = 0;
    driver_paused        = 1'b0;
    cpl_ready_percent    = 100;
    cpl_stall_every      = 0;
    cpl_stall_cycles     = 0;
    fk_ready_delay_max   = 0;
    fk_done_delay_min    = 2;
    fk_done_delay_max    = 6;
    fk_instant_percent   = 0;
    normal_agents(5, 30);
    drain({label, " start"});
    void'(config_write(REG_TABLE_BASE, table_base, ST_OK, 0));
    void'(config_write(REG_AGENT_MASK, 40'hFFFF, ST_OK, 0));
    void'(config_write(REG_SD_TIMEOUT, 40'(timeout), ST_OK, 0));
    void'(config_write(REG_AGENT_RELEASE, 40'hFFFF, ST_OK));
    drain({label, " set-up"});
  endtask

  function automatic bit [11:0] tag_of(int unsigned serial);
    foreach (send_queue[i]) begin
      if (send_queue[i].serial == serial) begin
        return send_queue[i].word[15:4];
      end
    end
    foreach (pending[i]) begin
      if (pending[i].serial == serial) begin
        return pending[i].word[15:4];
      end
    end
    return 12'h000;
  endfunction

  // =========================================================================
  // sd_order: reclaims take the shootdown port in the order they became ready
  // =========================================================================
  function automatic bit [39:0] order_page(int index);
    return (40'(16'h100 + index) << 18) + 40'h123;
  endfunction

  // Agents answer each new request in 15 to 25 cycles
  bit sd_reroll = 1'b0;

  task automatic reroll_agent_delays();
    logic was_high;
    was_high = 1'b1;
    while (sd_reroll) begin
      @(posedge fabric_clk);
      if (sd_valid === 1'b1 && !was_high) begin
        for (int a = 0; a < AGENTS; a++) begin
          agent_delay[a] = random_range(15, 25);
        end
      end
      was_high = (sd_valid === 1'b1);
    end
  endtask

  task automatic test_sd_order();
    bit [39:0]   base;
    bit [39:0]   held_region;
    bit [39:0]   first_page;
    bit [39:0]   waiting_page;
    int unsigned waiting_serial;
    int unsigned timeout;
    bit [39:0]   ready_page [$];
    int          ready_rank [bit [39:0]];
    int          read_id [bit [39:0]];
    int          held_ids;
    int          worst_passed;
    int          worst_position;
    int          waiting_position;
    int          passed;
    realtime     deadline;
    realtime     first_rise;
    longint      start;
    bit          busy;

    base        = 40'h81_0000_0000;
    held_region = 40'h3F0 << 18;
    timeout     = 3000;
    arbiter_set_up("sd_order", base, timeout);
    normal_agents(15, 25);

    first_page   = order_page(0);
    waiting_page = order_page(1);
    for (int i = 0; i < ORDER_STREAM + 2; i++) begin
      preload_page(base, order_page(i), 16'h5100 + 16'(i % 13), SIZE_4K, 40'h5_1000 + 40'(i));
    end
    clear_port_records();
    watch_ports = 1'b1;

    // Entries 0 to N-3: misses answered 1,500 cycles after arvalid
    memory_latency_min = 1500;
    memory_latency_max = 1500;
    for (int i = 0; i < TRACKER_DEPTH - 2; i++) begin /*verilator unroll_disable*/
      void'(send(validate_word(16'h5A00, SIZE_4K, 1'b1, held_region + 40'(i), 40'h0), ST_NOT_ASSIGNED, 0));
    end
    wait_reads(TRACKER_DEPTH - 2, "sd_order held misses");
    memory_latency_min = 2;
    memory_latency_max = 4;

    // R0 in entry N-2, acknowledged 2,500 cycles after sd_valid rises
    for (int a = 0; a < AGENTS; a++) begin
      agent_delay[a] = 2500;
    end
    void'(send(reclaim_word(16'h0, SIZE_4K, first_page), ST_OK));
    start = core_cycle;
    while (!(sd_valid === 1'b1 && sd_page == first_page) && core_cycle - start < 4000) begin
      @(posedge fabric_clk);
    end
    if (sd_valid !== 1'b1) begin
      fail("sd_order: the first reclaim never raised sd_valid");
    end
    first_rise = $realtime;
    wait_fabric(2);
    for (int a = 0; a < AGENTS; a++) begin
      agent_delay[a] = random_range(15, 25);
    end
    sd_reroll = 1'b1;
    fork
      reroll_agent_delays();
    join_none

    // R in entry N-1 waits for the port
    waiting_serial = send(reclaim_word(16'h0, SIZE_4K, waiting_page), ST_OK);
    start = core_cycle;
    busy  = 1'b0;
    while (!busy && core_cycle - start < 4000) begin
      @(posedge core_clk);
      foreach (port_writes[i]) begin
        if (port_writes[i].address == entry_address(base, waiting_page) && port_writes[i].data[3]) begin
          busy = 1'b1;
        end
      end
    end
    if (!busy) begin
      fail("sd_order: R never wrote its busy entry");
    end

    // The stream, at full rate
    for (int i = 0; i < ORDER_STREAM; i++) begin /*verilator unroll_disable*/
      void'(send(reclaim_word(16'h0, SIZE_4K, order_page(2 + i)), ST_OK));
    end
    drain("sd_order", 40000);
    sd_reroll   = 1'b0;
    watch_ports = 1'b0;
    wait_fabric(2);

    // Entries at the port
    held_ids = 0;
    foreach (port_reads[i]) begin
      bit [39:0] frame;
      frame = frame_at(base, port_reads[i].address);
      if (frame >= held_region && frame < held_region + 40'(TRACKER_DEPTH - 2) && port_reads[i].id < TRACKER_DEPTH - 2) begin
        held_ids++;
      end
      if (!read_id.exists(frame)) begin
        read_id[frame] = port_reads[i].id;
      end
    end
    if (held_ids != TRACKER_DEPTH - 2) begin
      fail($sformatf("sd_order: %0d of the %0d held misses read with arid 0 to %0d", held_ids, TRACKER_DEPTH - 2,
                     TRACKER_DEPTH - 3));
    end
    if (!read_id.exists(first_page) || read_id[first_page] != TRACKER_DEPTH - 2 ||
        !read_id.exists(waiting_page) || read_id[waiting_page] != TRACKER_DEPTH - 1) begin
      fail($sformatf("sd_order: R0 and R read with arid %0d and %0d, the run needs entries %0d and %0d",
                     read_id.exists(first_page) ? read_id[first_page] : -1,
                     read_id.exists(waiting_page) ? read_id[waiting_page] : -1, TRACKER_DEPTH - 2, TRACKER_DEPTH - 1));
    end

    // Order in which the reclaims became ready: their busy writes
    foreach (port_writes[i]) begin
      bit [39:0] frame;
      frame = frame_at(base, port_writes[i].address);
      if (port_writes[i].data[0] && port_writes[i].data[3] && !ready_rank.exists(frame)) begin
        ready_rank[frame] = ready_page.size();
        ready_page.push_back(frame);
      end
    end
    if (ready_page.size() != ORDER_STREAM + 2 || port_shootdowns.size() != ORDER_STREAM + 2) begin
      fail($sformatf("sd_order: %0d busy writes and %0d shootdowns for %0d reclaims", ready_page.size(),
                     port_shootdowns.size(), ORDER_STREAM + 2));
    end

    // Each shootdown against those ready after it that went first
    worst_passed     = 0;
    worst_position   = -1;
    waiting_position = -1;
    foreach (port_shootdowns[i]) begin
      bit [39:0] page;
      page = port_shootdowns[i].page;
      if (page == waiting_page) begin
        waiting_position = i;
      end
      if (!ready_rank.exists(page)) begin
        fail($sformatf("sd_order: shootdown of page %h without a busy write", page));
        continue;
      end
      passed = 0;
      for (int j = 0; j < i; j++) begin
        if (ready_rank.exists(port_shootdowns[j].page) && ready_rank[port_shootdowns[j].page] > ready_rank[page]) begin
          passed++;
        end
      end
      if (passed > worst_passed) begin
        worst_passed   = passed;
        worst_position = i;
      end
    end
    $display("NOTE sd_order depth %0d: R shot down at place %0d of %0d, at most %0d reclaims ready later went ahead of one",
             TRACKER_DEPTH, waiting_position + 1, port_shootdowns.size(), worst_passed);
    if (port_shootdowns.size() < 2 || port_shootdowns[0].page != first_page || port_shootdowns[1].page != waiting_page) begin
      fail($sformatf("sd_order: R (page %h, entry %0d, ready second) was shot down at place %0d, not right after R0, behind reclaims that became ready after it (reclaims shoot down one at a time in the order in which they became ready)",
                     waiting_page, TRACKER_DEPTH - 1, waiting_position + 1));
    end
    if (worst_passed > 0) begin
      fail($sformatf("sd_order: the shootdown of page %h, ready at place %0d, came at place %0d, after %0d reclaims that became ready later (reclaims shoot down one at a time in the order in which they became ready)",
                     port_shootdowns[worst_position].page, ready_rank[port_shootdowns[worst_position].page] + 1,
                     worst_position + 1, worst_passed));
    end

    // R waits at the port for R0 alone: R0's time-out and flush, then its own
    deadline = first_rise + 2.0 * (real'(timeout + 1) * fabric_period_ns +
                                   real'(fk_ready_delay_max + fk_done_delay_max + 2) * core_period_ns) +
               real'(2 * SD_HANDOFF_ALLOWANCE + RECLAIM_WRITES_ALLOWANCE) * core_period_ns +
               real'(TRACKER_DEPTH + CPL_HELD) * fabric_period_ns;
    if (!completion_at.exists(waiting_serial)) begin
      fail("sd_order: R never completed");
    end
    else begin
      $display("NOTE sd_order depth %0d: R completed %0.1f ns after R0 rose, bound %0.1f ns", TRACKER_DEPTH,
               completion_at[waiting_serial] - first_rise, deadline - first_rise);
      if (completion_at[waiting_serial] > deadline) begin
        fail($sformatf("sd_order: R completed %0.1f ns after R0's shootdown rose, beyond the %0.1f ns of two time-outs and flushes (a reclaim waits at the port only for the reclaims that became ready before it)",
                       completion_at[waiting_serial] - first_rise, deadline - first_rise));
      end
    end
    normal_agents(5, 30);
  endtask

  // =========================================================================
  // sd_pair: two reclaims ready for the shootdown port in one cycle
  // =========================================================================
  // A reclaim becomes ready for the port in one of two ways: once its busy
  // write is accepted, or, on a page already busy and not validated, at the
  // result of its page step, which writes nothing (interface, Reclaim
  // order, step 1). Each round sends a reclaim F of an owned page and then,
  // after a gap, a reclaim B of a busy page, and waits until both have been
  // shot down. The gap sweeps past the point where B's result falls in the
  // cycle in which F's busy write is accepted, at five settings of the
  // write channel's ready, so that in some rounds both become ready at once.
  // Each must still get its own shootdown.
  //
  // The completions wait behind a full completion queue during a batch of
  // rounds, so each round takes two tracker entries above the last round's
  // and the order that the port keeps holds other entries than this round's
  // where the second of them enters it.
  localparam int SD_PAIR_FIRST  = 4;
  localparam int SD_PAIR_GAPS   = 24;
  localparam int SD_PAIR_PASSES = 5;
  localparam int SD_PAIR_ROUNDS = SD_PAIR_PASSES * SD_PAIR_GAPS;
  localparam int SD_PAIR_BATCH  = 20;
  localparam int SD_PAIR_FILL   = CPL_HELD + 2;

  function automatic bit [39:0] sd_pair_busy_page(int index);
    return (40'(16'h500 + index) << 18) + 40'h0A5;
  endfunction

  function automatic bit [39:0] sd_pair_owned_page(int index);
    return (40'(16'h600 + index) << 18) + 40'h05A;
  endfunction

  function automatic int sd_pair_gap(int round);
    return SD_PAIR_FIRST + round % SD_PAIR_GAPS;
  endfunction

  function automatic int sd_pair_ready(int round);
    case (round / SD_PAIR_GAPS)
      0:       return 100;
      1:       return 70;
      2:       return 50;
      3:       return 35;
      default: return 25;
    endcase
  endfunction

  function automatic bit sd_pair_shot(bit [39:0] page);
    foreach (port_shootdowns[i]) begin
      if (port_shootdowns[i].page == page) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic test_sd_pair();
    bit [39:0] base;
    bit [39:0] page;
    int        shot [bit [39:0]];
    int        fill;
    longint    start;

    base = 40'h84_0000_0000;
    arbiter_set_up("sd_pair", base, 300);
    for (int r = 0; r < SD_PAIR_ROUNDS; r++) begin
      preload_page(base, sd_pair_busy_page(r), 16'h6100 + 16'(r % 7), SIZE_4K, 40'h6_1000 + 40'(r));
      preload_page(base, sd_pair_owned_page(r), 16'h6200 + 16'(r % 5), SIZE_4K, 40'h6_2000 + 40'(r));
    end

    // Busy pages: agent 6 stays silent, so the first reclaim times out and
    // the others find it owing. Each writes its page busy and leaves it so.
    agent_mode[6] = AGENT_SILENT;
    void'(send(reclaim_word(16'h0, SIZE_4K, sd_pair_busy_page(0)), ST_SD_TIMEOUT, 40'h0040));
    drain("sd_pair time-out");
    for (int r = 1; r < SD_PAIR_ROUNDS; r++) begin
      void'(send(reclaim_word(16'h0, SIZE_4K, sd_pair_busy_page(r)), ST_AGENT_OWED, 40'h0040));
    end
    drain("sd_pair busy pages");
    void'(config_write(REG_AGENT_RELEASE, 40'h0040, ST_OK));
    drain("sd_pair release");
    agent_mode[6]    = AGENT_NORMAL;
    agent_restart[6] = 1'b1;

    clear_port_records();
    watch_ports = 1'b1;
    fill        = 0;
    for (int r = 0; r < SD_PAIR_ROUNDS; r++) begin /*verilator unroll_disable*/
      // A batch starts with the completion queue filled by validates of
      // unassigned pages
      if (r % SD_PAIR_BATCH == 0) begin
        cpl_ready_percent = 0;
        for (int i = 0; i < SD_PAIR_FILL; i++) begin
          void'(send(validate_word(16'h6300, SIZE_4K, 1'b1, (40'h7F0 << 18) + 40'(fill), 40'h0), ST_NOT_ASSIGNED, 0));
          fill++;
        end
        wait_core(400);
      end

      awready_percent = sd_pair_ready(r);
      wready_percent  = sd_pair_ready(r);
      void'(send(reclaim_word(16'h0, SIZE_4K, sd_pair_owned_page(r)), ST_OK));
      wait_fabric(sd_pair_gap(r));
      void'(send(reclaim_word(16'h0, SIZE_4K, sd_pair_busy_page(r)), ST_OK));
      start = core_cycle;
      while (!(sd_pair_shot(sd_pair_owned_page(r)) && sd_pair_shot(sd_pair_busy_page(r)) && sd_valid !== 1'b1 &&
               fk_valid !== 1'b1) && core_cycle - start < 4000) begin
        @(posedge core_clk);
      end
      if (core_cycle - start >= 4000) begin
        fail($sformatf("sd_pair: round %0d (gap %0d, ready %0d%%) did not shoot down both pages within 4000 core cycles",
                       r, sd_pair_gap(r), sd_pair_ready(r)));
      end
      wait_core(20);

      if (r % SD_PAIR_BATCH == SD_PAIR_BATCH - 1 || r == SD_PAIR_ROUNDS - 1) begin
        cpl_ready_percent = 100;
        drain($sformatf("sd_pair rounds to %0d", r));
      end
    end
    watch_ports = 1'b0;
    wait_fabric(2);

    // One shootdown for each reclaim, and none for any other page
    foreach (port_shootdowns[i]) begin
      page = port_shootdowns[i].page;
      shot[page] = shot.exists(page) ? shot[page] + 1 : 1;
    end
    for (int r = 0; r < SD_PAIR_ROUNDS; r++) begin
      for (int k = 0; k < 2; k++) begin
        page = (k == 0) ? sd_pair_owned_page(r) : sd_pair_busy_page(r);
        if (!shot.exists(page) || shot[page] != 1) begin
          fail($sformatf("sd_pair: %0d shootdowns of page %h, reclaimed in round %0d with gap %0d (each reclaim that passes its checks has one)",
                         shot.exists(page) ? shot[page] : 0, page, r, sd_pair_gap(r)));
        end
        shot.delete(page);
      end
    end
    foreach (shot[p]) begin
      fail($sformatf("sd_pair: %0d shootdowns of page %h, which no reclaim of the rounds named", shot[p], p));
    end
    normal_agents(5, 30);
  endtask

  // =========================================================================
  // cpl_order: ready completions leave in turn by tracker index
  // =========================================================================
  bit cpl_order_value [int];

  function automatic bit [39:0] cpl_order_page(int index);
    return (40'(16'h400 + index) << 18) + 40'h155;
  endfunction

  task automatic cpl_order_pass(bit [39:0] base, int percent, int count);
    int unsigned serial [];
    int          page_index [bit [51:0]];
    realtime     ready_at [];
    realtime     alloc_at [];
    realtime     port_at [];
    int          entry [];
    int          overtakes;
    int          later_ready;
    int          transfers;
    int          bound;
    int          worst_overtakes;
    int          worst_over_bound;
    int          worst_later;
    int          worst_wait_index;
    real         worst_wait;
    int          over_index;
    int          over_bound;
    int          later_index;
    int          order [$];
    int          skipped;
    int          skip_last;
    int          skip_next;
    int          skip_ready;
    string       label;

    label = $sformatf("cpl_order at %0d%% ready", percent);
    serial   = new[count];
    ready_at = new[count];
    alloc_at = new[count];
    port_at  = new[count];
    entry    = new[count];
    for (int i = 0; i < count; i++) begin
      page_index[entry_address(base, cpl_order_page(i))] = i;
      ready_at[i] = -1.0;
      alloc_at[i] = -1.0;
      entry[i]    = -1;
    end

    // Every page misses, so each read shows its tracker entry
    void'(config_write(REG_TABLE_BASE, base, ST_OK, 0));
    drain({label, " set-up"});
    clear_port_records();
    watch_ports       = 1'b1;
    cpl_ready_percent = percent;
    for (int i = 0; i < count; i++) begin /*verilator unroll_disable*/
      cpl_order_value[i] = !cpl_order_value[i];
      serial[i] = send(toggling_validate(base, cpl_order_page(i), cpl_order_value[i]), ST_OK);
    end
    drain(label, 40000);
    cpl_ready_percent = 100;
    watch_ports       = 1'b0;

    // Ready once the page write is accepted. Allocated 3 cycles before its
    // read, or up to 2 more when the allocation waited for its slot.
    foreach (port_writes[w]) begin
      if (page_index.exists(port_writes[w].address) && ready_at[page_index[port_writes[w].address]] < 0) begin
        ready_at[page_index[port_writes[w].address]] = port_writes[w].at;
      end
    end
    foreach (port_reads[r]) begin
      if (page_index.exists(port_reads[r].address) && alloc_at[page_index[port_reads[r].address]] < 0) begin
        alloc_at[page_index[port_reads[r].address]] = port_reads[r].at - 5.0 * core_period_ns;
        entry[page_index[port_reads[r].address]]    = port_reads[r].id;
      end
    end
    for (int c = 0; c < count; c++) begin
      port_at[c] = completion_at.exists(serial[c]) ? completion_at[serial[c]] : -1.0;
    end

    worst_overtakes  = 0;
    worst_over_bound = -1000000;
    worst_later      = 0;
    worst_wait       = 0.0;
    worst_wait_index = 0;
    over_index       = -1;
    over_bound       = 0;
    later_index      = -1;
    for (int c = 0; c < count; c++) begin
      if (port_at[c] < 0 || ready_at[c] < 0 || alloc_at[c] < 0) begin
        fail($sformatf("%s: seq %0d has no completion, page write or read at the ports", label, serial[c]));
        continue;
      end

      // Later commands out first, and those ready after this one
      overtakes   = 0;
      later_ready = 0;
      for (int d = 0; d < count; d++) begin
        if (d != c && port_at[d] >= 0 && port_at[d] < port_at[c]) begin
          if (d > c) begin
            overtakes++;
          end
          if (ready_at[d] > ready_at[c]) begin
            later_ready++;
          end
        end
      end

      // Tracker departures before it was ready need room, so count the
      // transfers that made room while it was in flight
      transfers = 0;
      foreach (port_completions[t]) begin
        if (port_completions[t] >= alloc_at[c] - 4.0 * fabric_period_ns && port_completions[t] <= ready_at[c]) begin
          transfers++;
        end
      end
      bound = (TRACKER_DEPTH - 1) + CPL_HELD + transfers;

      if (overtakes > worst_overtakes) begin
        worst_overtakes = overtakes;
      end
      if (overtakes - bound > worst_over_bound) begin
        worst_over_bound = overtakes - bound;
        over_index       = c;
        over_bound       = bound;
      end
      if (later_ready > worst_later) begin
        worst_later = later_ready;
        later_index = c;
      end
      if ((port_at[c] - ready_at[c]) / core_period_ns > worst_wait) begin
        worst_wait       = (port_at[c] - ready_at[c]) / core_period_ns;
        worst_wait_index = c;
      end
    end

    // Turns: the port order is the order in which the tracker let the
    // completions go, and after entry i the next to go is the first entry
    // above i, wrapping round, among those ready. A command whose write was
    // accepted before that of the next to go was ready then too.
    order.delete();
    for (int c = 0; c < count; c++) begin
      if (port_at[c] >= 0 && ready_at[c] >= 0 && entry[c] >= 0) begin
        order.push_back(c);
      end
    end
    order.sort() with (port_at[item]);
    skipped = 0;
    for (int m = 1; m < order.size(); m++) begin
      int distance_next;
      distance_next = (entry[order[m]] - entry[order[m - 1]] + TRACKER_DEPTH - 1) % TRACKER_DEPTH;
      for (int later = m + 1; later < order.size(); later++) begin
        int k;
        k = order[later];
        if (ready_at[k] < ready_at[order[m]] - 2.0 * core_period_ns &&
            (entry[k] - entry[order[m - 1]] + TRACKER_DEPTH - 1) % TRACKER_DEPTH < distance_next) begin
          if (skipped == 0) begin
            skip_last  = order[m - 1];
            skip_next  = order[m];
            skip_ready = k;
          end
          skipped++;
        end
      end
    end

    $display("NOTE %s, depth %0d: worst overtakes %0d, worst passed after ready %0d, worst wait %0.0f core cycles (seq %0d, entry %0d), %0d turns skipped",
             label, TRACKER_DEPTH, worst_overtakes, worst_later, worst_wait, serial[worst_wait_index],
             entry[worst_wait_index], skipped);
    if (worst_later > TRACKER_DEPTH - 1) begin
      fail($sformatf("%s: the completion of seq %0d (entry %0d) waited for %0d completions that became ready after it, at most TRACKER_DEPTH - 1 = %0d (ready completions leave in turn by tracker index)",
                     label, serial[later_index], entry[later_index], worst_later, TRACKER_DEPTH - 1));
    end
    if (worst_over_bound > 0) begin
      fail($sformatf("%s: the completion of seq %0d (entry %0d) was overtaken by %0d later commands, bound %0d (TRACKER_DEPTH - 1 after it was ready, the %0d words of the completion path and the transfers while it was in flight)",
                     label, serial[over_index], entry[over_index], over_bound + worst_over_bound, over_bound, CPL_HELD));
    end
    if (skipped > 0) begin
      fail($sformatf("%s: after entry %0d (seq %0d) the completion of entry %0d (seq %0d) left while entry %0d (seq %0d), ready %0.1f ns earlier, waited, %0d such turns in all (after entry i the first ready entry above i leaves, wrapping round)",
                     label, entry[skip_last], serial[skip_last], entry[skip_next], serial[skip_next], entry[skip_ready],
                     serial[skip_ready], ready_at[skip_next] - ready_at[skip_ready], skipped));
    end
  endtask

  task automatic test_cpl_order();
    bit [39:0] base;

    base = 40'h82_0000_0000;
    arbiter_set_up("cpl_order", base, SD_TIMEOUT_RESET);
    for (int i = 0; i < CPL_ORDER_COUNT; i++) begin
      preload_page(base, cpl_order_page(i), 16'h6100 + 16'(i % 11), SIZE_4K, 40'h6_1000 + 40'(i));
      cpl_order_value[i] = 1'b0;
    end
    cpl_order_pass(base, 6, CPL_ORDER_COUNT);
    cpl_order_pass(base, 10, CPL_ORDER_COUNT);
    cpl_order_pass(base, 25, CPL_ORDER_COUNT);
  endtask

  // =========================================================================
  // fabric_cut: a fabric reset at each instant around the end of a shootdown
  // =========================================================================
  // The completion waits at the port while the test reads it
  task automatic held_completion(int unsigned serial, string where, output bit seen, output bit [7:0] status,
                                 output bit [39:0] payload);
    bit [11:0] tag;
    longint    start;
    tag   = tag_of(serial);
    seen  = 1'b0;
    start = fabric_cycle;
    while (fabric_cycle - start < 4000) begin
      @(posedge fabric_clk);
      if (fabric_rst_n === 1'b1 && cpl_valid === 1'b1 && cpl_data[15:4] == tag) begin
        seen = 1'b1;
        break;
      end
    end
    status  = cpl_data[23:16];
    payload = cpl_data[63:24];
    if (!seen) begin
      fail($sformatf("%s: the reclaim gave no completion within 4000 fabric cycles of the fabric reset", where));
    end
  endtask

  // Fabric edge on which sd_valid falls, and the phase of the core clock
  // there in fifths of its period
  task automatic wait_fall(bit [39:0] page, string where, output bit seen, output realtime fall_at,
                           output int phase_class);
    longint  start;
    realtime rise_at;
    start = fabric_cycle;
    seen  = 1'b0;
    while (!(sd_valid === 1'b1 && sd_page == page) && fabric_cycle - start < 2000) begin
      @(posedge fabric_clk);
    end
    rise_at = $realtime;

    // A slip while sd_valid is high moves the fall against the core clock,
    // else the engine's fixed cycle counts leave one fifth of the phases out
    u_clocks.slip_fabric(real'(random_range(0, 1249)) / 1000.0);
    while (sd_valid === 1'b1 && $realtime - rise_at < 2000.0 * fabric_period_ns) begin
      @(sd_valid or posedge fabric_clk);
    end
    fall_at     = $realtime;
    seen        = (sd_valid !== 1'b1) && (fabric_cycle - start < 2000);
    phase_class = int'($floor((fall_at - last_core_edge) / (core_period_ns / 5.0)));
    if (phase_class < 0 || phase_class > 4) begin
      phase_class = 0;
    end
    if (!seen) begin
      fail($sformatf("%s: no shootdown of page %h rose and fell", where, page));
    end
  endtask

  // After an outcome that the rules do not allow, the model takes the
  // memory as it is, so that one miss is reported once
  task automatic resync_after_miss(string where);
    longint start;
    start = core_cycle;
    while ((send_queue.size() > 0 || live_pending() > 0 || writes_outstanding > 0 || reads_outstanding > 0 ||
            sd_valid === 1'b1 || fk_valid === 1'b1) && core_cycle - start < 20000) begin
      @(posedge core_clk);
    end
    if (core_cycle - start >= 20000) begin
      fail($sformatf("%s: the engine did not settle", where));
    end
    wait_core(24);
    writes_unclaimed.delete();
    episodes.delete();
    flushes.delete();
    model.copy_from_memory();
  endtask

  // One reclaim per iteration, a fabric reset swept from 0 to 2 ns after the
  // fall, and every offset at each of the five phases of the clocks
  task automatic cut_after_fall(string label, bit [39:0] base, bit [39:0] page, bit [15:0] owner,
                                bit every_agent, output int outcomes [4]);
    int          next_offset [5];
    int          covered;
    int          iterations;
    int          offset_index;
    int          phase_class;
    int unsigned serial;
    int          episode;
    bit          unassigned;
    bit          seen;
    bit          legal;
    bit [7:0]    status;
    bit [39:0]   payload;
    bit [39:0]   expected_payload;
    bit [127:0]  entry;
    realtime     fall_at;
    string       where;
    episode_end_t ending;

    foreach (next_offset[k]) begin
      next_offset[k] = 0;
    end
    foreach (outcomes[k]) begin
      outcomes[k] = 0;
    end
    expected_payload = every_agent ? 40'h0 : 40'h0002;
    covered    = 0;
    iterations = 0;
    unassigned = 1'b0;
    while (covered < 5 * CUT_OFFSETS && iterations < 10 * 5 * CUT_OFFSETS) begin /*verilator unroll_disable*/
      iterations++;
      if (unassigned) begin
        wait_done(send(assign_word(owner, SIZE_4K, 1'b0, page, 40'h7_7000), ST_OK));
        unassigned = 1'b0;
      end
      for (int a = 0; a < AGENTS; a++) begin
        agent_delay[a] = random_range(1, 6);
      end
      u_clocks.slip_fabric(real'(random_range(0, 1249)) / 1000.0);
      wait_fabric(random_range(1, 4));
      clear_port_records();
      watch_ports       = 1'b1;
      cpl_ready_percent = 0;
      serial = send(reclaim_word(16'h0, SIZE_4K, page));
      wait_fall(page, label, seen, fall_at, phase_class);
      if (!seen) begin
        cpl_ready_percent = 100;
        watch_ports       = 1'b0;
        return;
      end
      if (next_offset[phase_class] < CUT_OFFSETS) begin
        offset_index = next_offset[phase_class];
        next_offset[phase_class]++;
        covered++;
      end
      else begin
        offset_index = random_range(0, CUT_OFFSETS - 1);
      end
      where = $sformatf("%s, reset %0.2f ns after the fall, core clock in fifth %0d", label,
                        CUT_STEP_NS * offset_index, phase_class);

      // The cut
      #(CUT_STEP_NS * offset_index);
      counters_known = 1'b0;
      u_clocks.pulse_fabric(MIN_RESET_NS);
      held_completion(serial, where, seen, status, payload);
      if (!seen) begin
        cpl_ready_percent = 100;
        watch_ports       = 1'b0;
        return;
      end

      // The engine's ending goes into the agents' episode, so that the
      // scoreboard follows it, and is judged against the rules here
      episode = find_episode(page);
      case (status)
        ST_SD_ABORTED: ending = EPISODE_FABRIC_ABORT;
        ST_SD_TIMEOUT: ending = EPISODE_TIMEOUT;
        ST_OK:         ending = EPISODE_DONE;
        default:       ending = EPISODE_OPEN;
      endcase
      if (episode >= 0 && ending != EPISODE_OPEN) begin
        episodes[episode].ending = ending;
      end
      legal = 1'b0;
      if (port_shootdowns.size() != 1) begin
        fail($sformatf("%s: %0d shootdowns for one reclaim", where, port_shootdowns.size()));
      end
      else if (status == ST_SD_ABORTED) begin
        if (payload != expected_payload) begin
          fail($sformatf("%s: SD_ABORTED names agents %h, those that had not acknowledged are %h", where,
                         payload[15:0], expected_payload[15:0]));
        end
        else if (port_flushes.size() != 0) begin
          fail($sformatf("%s: SD_ABORTED after a flush", where));
        end
        else begin
          legal = 1'b1;
          outcomes[1]++;
        end
      end
      else if (!every_agent && status == ST_SD_TIMEOUT) begin
        if (payload != expected_payload) begin
          fail($sformatf("%s: SD_TIMEOUT names agents %h, agent 1 alone did not acknowledge", where, payload[15:0]));
        end
        else begin
          legal = (port_flushes.size() == 0);
          outcomes[0] += legal;
        end
      end
      else if (every_agent && status == ST_OK) begin
        if (port_flushes.size() != 1) begin
          fail($sformatf("%s: OK with %0d flushes", where, port_flushes.size()));
        end
        else begin
          legal = 1'b1;
          outcomes[0]++;
        end
      end
      else begin
        fail($sformatf("%s: the reclaim ended with status %h payload %h, a fabric reset up to two cycles after the fall allows %s or SD_ABORTED naming %h without a flush",
                       where, status, payload, every_agent ? "OK after the flush" : "SD_TIMEOUT naming 0002",
                       expected_payload[15:0]));
      end
      if (!legal) begin
        outcomes[2]++;
        relax(serial);
      end
      cpl_ready_percent = 100;
      wait_done(serial, 4000);
      if (legal) begin
        drain(where);
      end
      else begin
        resync_after_miss(where);
      end
      watch_ports = 1'b0;

      entry = memory_peek(entry_address(base, page));
      if (status != ST_OK) begin
        if (!entry[0] || !entry[3]) begin
          fail($sformatf("%s: status %h left entry %h, the page must stay busy", where, status, entry[63:0]));
        end
      end
      else begin
        unassigned = 1'b1;
      end
    end
    outcomes[3] = iterations;
    $display("NOTE %s: offsets cut in each fifth of the core clock %0d %0d %0d %0d %0d", label, next_offset[0], next_offset[1],
             next_offset[2], next_offset[3], next_offset[4]);
    if (covered < 5 * CUT_OFFSETS) begin
      fail($sformatf("%s: %0d of %0d offsets and phases cut in %0d iterations", label, covered, 5 * CUT_OFFSETS,
                     iterations));
    end
  endtask

  // Never a flush while agent 1 has not acknowledged
  bit cut_no_flush = 1'b0;

  always @(posedge core_clk) begin
    if (cut_no_flush && fk_valid === 1'b1 && !watch_fk_before) begin
      fail($sformatf("fabric_cut: fk_valid rose for page %h while agent 1 had not acknowledged (no flush starts before every acknowledgement)",
                     fk_page));
    end
  end

  task automatic test_fabric_cut();
    bit [39:0]   base;
    bit [39:0]   page;
    bit [15:0]   mask;
    int          outcomes [4];
    int          before_rise;
    int          after_rise;
    int          after_reset;
    int unsigned serial;
    bit          seen;
    bit          written;
    bit [7:0]    status;
    bit [39:0]   payload;
    bit [127:0]  entry;
    realtime     reset_at;
    longint      start;
    string       where;

    base = 40'h83_0000_0000;
    arbiter_set_up("fabric_cut", base, 12);

    // (a) Agent 1 silent, the rest within 6 cycles, time-out of 12
    normal_agents(1, 6);
    agent_mode[1] = AGENT_SILENT;
    page = (40'h2D1 << 18) + 40'h345;
    preload_page(base, page, 16'h2D10, SIZE_4K, 40'h2_D100);
    cut_no_flush = 1'b1;
    cut_after_fall("fabric_cut (a) time-out", base, page, 16'h2D10, 1'b0, outcomes);
    cut_no_flush = 1'b0;
    $display("NOTE fabric_cut (a): %0d SD_TIMEOUT, %0d SD_ABORTED, %0d not allowed, in %0d iterations", outcomes[0],
             outcomes[1], outcomes[2], outcomes[3]);
    agent_mode[1]    = AGENT_NORMAL;
    agent_restart[1] = 1'b1;

    // (b) Every agent acknowledges
    void'(config_write(REG_SD_TIMEOUT, 40'd400, ST_OK, 0));
    drain("fabric_cut (b) set-up");
    normal_agents(1, 6);
    page = (40'h2D2 << 18) + 40'h345;
    preload_page(base, page, 16'h2D20, SIZE_4K, 40'h2_D200);
    cut_after_fall("fabric_cut (b) every acknowledgement", base, page, 16'h2D20, 1'b1, outcomes);
    $display("NOTE fabric_cut (b): %0d OK, %0d SD_ABORTED, %0d not allowed, in %0d iterations", outcomes[0],
             outcomes[1], outcomes[2], outcomes[3]);

    // (c) A fabric reset swept from the busy write past the rise of
    // sd_valid, with agents too slow to answer before it
    mask = 16'h5A5A;
    void'(config_write(REG_AGENT_MASK, 40'(mask), ST_OK, 0));
    drain("fabric_cut (c) set-up");
    normal_agents(200, 200);
    for (int k = 0; k < CUT_BEFORE_RISE; k++) begin
      preload_page(base, (40'(16'h2E0 + k) << 18) + 40'h345, 16'h2E00 + 16'(k), SIZE_4K, 40'h2_E000 + 40'(k));
    end
    before_rise = 0;
    after_rise  = 0;
    after_reset = 0;
    for (int k = 0; k < CUT_BEFORE_RISE; k++) begin /*verilator unroll_disable*/
      where = $sformatf("fabric_cut (c), reset %0.2f ns after the busy write", CUT_BEFORE_RISE_STEP_NS * k);
      page  = (40'(16'h2E0 + k) << 18) + 40'h345;
      u_clocks.slip_fabric(real'(random_range(0, 1249)) / 1000.0);
      wait_fabric(random_range(1, 4));
      clear_port_records();
      watch_ports       = 1'b1;
      cpl_ready_percent = 0;
      serial  = send(reclaim_word(16'h0, SIZE_4K, page));
      written = 1'b0;
      start   = core_cycle;
      while (!written && core_cycle - start < 2000) begin
        @(posedge core_clk);
        written = (axi_awvalid === 1'b1 && axi_awready === 1'b1 && axi_wvalid === 1'b1 && axi_wready === 1'b1 &&
                   axi_awaddr == entry_address(base, page) && axi_wdata[3]);
      end
      if (!written) begin
        fail($sformatf("%s: no busy write", where));
        cpl_ready_percent = 100;
        watch_ports       = 1'b0;
        break;
      end
      #(CUT_BEFORE_RISE_STEP_NS * k);
      reset_at       = $realtime;
      counters_known = 1'b0;
      u_clocks.pulse_fabric(MIN_RESET_NS);
      held_completion(serial, where, seen, status, payload);
      if (!seen) begin
        cpl_ready_percent = 100;
        watch_ports       = 1'b0;
        break;
      end
      if (status == ST_SD_ABORTED) begin
        if (payload != 40'(mask)) begin
          fail($sformatf("%s: SD_ABORTED names agents %h, AGENT_MASK is %h and none had acknowledged", where,
                         payload[15:0], mask));
        end
        if (port_flushes.size() != 0) begin
          fail($sformatf("%s: SD_ABORTED after a flush", where));
        end
        if (port_shootdowns.size() == 0) begin
          before_rise++;
        end
        else if (port_shootdowns[0].rise_at <= reset_at + MIN_RESET_NS) begin
          after_rise++;
        end
        else begin
          fail($sformatf("%s: SD_ABORTED for a shootdown that rose after the reset had ended", where));
        end
      end
      else if (status == ST_OK) begin
        if (port_shootdowns.size() != 1 || port_shootdowns[0].rise_at <= reset_at + MIN_RESET_NS) begin
          fail($sformatf("%s: OK without a shootdown after the reset", where));
        end
        after_reset++;
      end
      else begin
        fail($sformatf("%s: the reclaim ended with status %h payload %h, a reset before sd_valid rises gives SD_ABORTED naming %h",
                       where, status, payload, mask));
      end
      cpl_ready_percent = 100;
      wait_done(serial, 4000);
      drain(where);
      watch_ports = 1'b0;
      entry = memory_peek(entry_address(base, page));
      if (status != ST_OK && (!entry[0] || !entry[3])) begin
        fail($sformatf("%s: status %h left entry %h, the page must stay busy", where, status, entry[63:0]));
      end
    end
    $display("NOTE fabric_cut (c): %0d SD_ABORTED before sd_valid rose, %0d after it rose, %0d shot down after the reset",
             before_rise, after_rise, after_reset);
    if (before_rise == 0) begin
      fail("fabric_cut (c): no reset of the sweep fell between the request and the rise of sd_valid");
    end

    void'(config_write(REG_AGENT_MASK, 40'hFFFF, ST_OK, 0));
    drain("fabric_cut");
    normal_agents(5, 30);
  endtask
