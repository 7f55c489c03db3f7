  // ---------------------------------------------------------------------------
  // pse_tb_commits.svh  Transitions cut by a core reset or a read error
  // ---------------------------------------------------------------------------

  // =========================================================================
  // Table checks in memory
  // =========================================================================
  function automatic bit [127:0] table_word(bit [39:0] base, bit [39:0] frame);
    return memory_peek(entry_address(base, frame));
  endfunction

  // The count fields of a page's heads, as memory holds them
  function automatic void check_heads(string where, bit [39:0] base, bit [39:0] page, int count_2m, int count_1g);
    bit [127:0] entry_2m;
    bit [127:0] entry_1g;
    entry_2m = table_word(base, head_2m(page));
    entry_1g = table_word(base, head_1g(page));
    if (entry_2m[73:64] != count_2m) begin
      fail($sformatf("%s: count_2m of head %h is %0d, expected %0d (a 2 MiB head counts the owned 4 KiB pages of its region, interface specification, section 4.1)",
                     where, head_2m(page), entry_2m[73:64], count_2m));
    end
    if (entry_1g[92:74] != count_1g) begin
      fail($sformatf("%s: count_1g of head %h is %0d, expected %0d (a 1 GiB head counts the owned 4 KiB and 2 MiB pages of its region, interface specification, section 4.1)",
                     where, head_1g(page), entry_1g[92:74], count_1g));
    end
  endfunction

  // Every head of a 1 GiB region in memory against its owned pages
  function automatic void check_region(string where, bit [39:0] base, bit [39:0] page);
    pse_ref_model_pkg::pse_ref_model probe;
    probe = new();
    probe.copy_from_memory();
    if (probe.check_counts(base, head_1g(page), 40'h4_0000) != 0) begin
      fail($sformatf("%s: heads of region %h disagree with its owned pages:%s", where, head_1g(page),
                     probe.count_report));
    end
  endfunction

  function automatic void check_owned(string where, bit [39:0] base, bit [39:0] page, bit owned, bit busy = 1'b0);
    bit [127:0] entry;
    entry = table_word(base, page);
    if (entry[0] != owned || entry[3] != busy) begin
      fail($sformatf("%s: page %h is %h, expected assigned %0d busy %0d", where, page, entry[63:0], owned, busy));
    end
  endfunction

  // =========================================================================
  // Port watching
  // =========================================================================
  // Return in the core cycle after the handshakes of the count-th write of
  // an entry accepted after since. The check is made just after the clock
  // edge, once the memory has logged that edge's writes.
  task automatic wait_writes(bit [51:0] address, int count, realtime since, int limit, output bit seen);
    longint start;
    int     found;
    start = core_cycle;
    seen  = 1'b0;
    while (core_cycle - start < limit) begin
      @(posedge core_clk);
      #(0.1);
      found = 0;
      foreach (writes_unclaimed[i]) begin
        if (writes_unclaimed[i].address == address && writes_unclaimed[i].accepted_at > since) begin
          found++;
        end
      end
      if (found >= count) begin
        seen = 1'b1;
        return;
      end
    end
  endtask

  // Wait for a read of an entry logged at index from or later
  task automatic wait_read(bit [51:0] address, int from, int limit, output bit seen);
    longint start;
    start = core_cycle;
    seen  = 1'b0;
    while (core_cycle - start < limit) begin
      for (int i = from; i < reads_log.size(); i++) begin
        if (reads_log[i].address == address) begin
          seen = 1'b1;
          return;
        end
      end
      @(posedge core_clk);
    end
  endtask

  // Reads of an entry logged from index from on, and how many were refused
  function automatic void reads_of(bit [51:0] address, int from, output int total, output int refused,
                                   output bit last_refused);
    total        = 0;
    refused      = 0;
    last_refused = 1'b0;
    for (int i = from; i < reads_log.size(); i++) begin
      if (reads_log[i].address == address) begin
        total++;
        refused += reads_log[i].error;
        last_refused = reads_log[i].error;
      end
    end
  endfunction

  function automatic string cut_label(cut_t outcome);
    case (outcome)
      CUT_DROPPED:   return "dropped";
      CUT_BUSY:      return "busy written";
      CUT_COMMITTED: return "committed";
      default:       return "finished";
    endcase
  endfunction

  // The command had no completion, and the writes the scheduler had taken
  // show how far it came
  function automatic void expect_cut(string where, int unsigned serial, cut_t outcome);
    if (completion_word.exists(serial)) begin
      fail($sformatf("%s: seq %0d completed, though the core reset came before its last head step", where, serial));
    end
    else if (!cut_outcome.exists(serial) || cut_outcome[serial] != outcome) begin
      fail($sformatf("%s: seq %0d was %s at the core reset, the case needs it %s", where, serial,
                     cut_outcome.exists(serial) ? cut_label(cut_outcome[serial]) : "not in flight",
                     cut_label(outcome)));
    end
  endfunction

  // =========================================================================
  // core_cut: transitions cut by a core reset alone
  // =========================================================================
  // The core reset in the cycle after the handshakes of the count-th write of
  // one entry of the command, with a check that the next head step had not
  // written yet
  task automatic cut_after_write(string where, int unsigned serial, realtime since, bit [51:0] address, int count,
                                 bit [51:0] next_head, bit [127:0] next_before);
    bit seen;
    wait_writes(address, count, since, 20000, seen);
    if (!seen) begin
      fail($sformatf("%s: write %0d of %h was never accepted", where, count, address));
      return;
    end
    reset_pulse(RESET_CORE, MIN_RESET_NS, 0.0, 1'b0);
    if (memory_peek(next_head) != next_before) begin
      fail($sformatf("%s: head %h was written before the reset acted, so the cut missed its window", where, next_head));
    end
  endtask

  // Case a: an assign cut after its page write, which commits it
  task automatic cut_assign_after_page();
    bit [39:0]   page;
    int unsigned serial;
    realtime     since;

    page   = 40'h34_0C06;
    since  = $realtime;
    serial = send(assign_word(16'h0004, SIZE_4K, 1'b0, page, 40'h5_1006));
    cut_after_write("core_cut a", serial, since, entry_address(40'h0, page), 1,
                    entry_address(40'h0, head_2m(page)), '0);
    settle("core_cut a");
    expect_cut("core_cut a", serial, CUT_COMMITTED);

    // The 2 MiB page over it meets its count once the walk is over
    void'(send(assign_word(16'h0005, SIZE_2M, 1'b0, head_2m(page), 40'h5_1200), ST_OVERLAP));
    drain("core_cut a");
    check_heads("core_cut a, assign cut after its page write", 40'h0, page, 1, 1);
    check_owned("core_cut a", 40'h0, page, 1'b1);
  endtask

  // Case b: a reclaim of the one page of its region cut after its
  // unassigned write. In the second region a 2 MiB assign at the same head
  // is sent during the walk, and must wait for the reclaim's count steps.
  task automatic cut_reclaim_after_clear(bit [39:0] page, bit assign_in_walk);
    int unsigned serial;
    int unsigned huge;
    realtime     since;
    bit [127:0]  head_before;
    string       where;

    where = assign_in_walk ? "core_cut b, 2 MiB assign sent during the walk" : "core_cut b";
    preload_page(40'h0, page, 16'h0004, SIZE_4K, 40'h5_2006);
    head_before = table_word(40'h0, head_2m(page));
    since  = $realtime;
    serial = send(reclaim_word(16'h0, SIZE_4K, page));
    cut_after_write(where, serial, since, entry_address(40'h0, page), 2, entry_address(40'h0, head_2m(page)),
                    head_before);
    if (assign_in_walk) begin
      huge = send(assign_word(16'h0005, SIZE_2M, 1'b0, head_2m(page), 40'h5_2200), ST_OK);
    end
    settle(where);
    expect_cut(where, serial, CUT_COMMITTED);
    if (assign_in_walk) begin
      if (!completion_word.exists(huge)) begin
        fail($sformatf("%s: the 2 MiB assign sent after the reset never completed", where));
      end
      check_heads(where, 40'h0, page, 0, 1);
      drain(where);
      return;
    end

    check_heads("core_cut b, reclaim cut after its unassigned write", 40'h0, page, 0, 0);
    void'(send(reclaim_word(16'h0, SIZE_4K, page), ST_NOT_ASSIGNED));
    drain(where);
    void'(send(assign_word(16'h0005, SIZE_2M, 1'b0, head_2m(page), 40'h5_2200), ST_OK));
    drain(where);
    check_owned(where, 40'h0, page, 1'b0);
  endtask

  // Case c: an assign cut between its two count steps, at a table base other
  // than zero, which the reset keeps
  task automatic cut_assign_between_counts(bit [39:0] base);
    bit [39:0]   page;
    int unsigned serial;
    realtime     since;
    string       where;

    where = "core_cut c, assign cut after the count of its 2 MiB head";
    page  = 40'h3C_0C06;
    void'(config_write(REG_TABLE_BASE, base, ST_OK));
    drain(where);
    since  = $realtime;
    serial = send(assign_word(16'h0004, SIZE_4K, 1'b0, page, 40'h5_3006));
    cut_after_write(where, serial, since, entry_address(base, head_2m(page)), 1, entry_address(base, head_1g(page)),
                    '0);
    settle(where);
    expect_cut(where, serial, CUT_COMMITTED);
    void'(config_read(REG_TABLE_BASE, ST_OK, base));
    void'(send(assign_word(16'h0004, SIZE_4K, 1'b0, page, 40'h5_3006), ST_ALREADY_ASSIGNED));
    drain(where);
    check_heads(where, base, page, 1, 1);
    check_owned(where, base, page, 1'b1);
  endtask

  // One region of the sweep: the page, and a neighbour owned beforehand so
  // that the counts start above zero
  function automatic bit [39:0] sweep_page(bit reclaim, int index);
    return (40'(reclaim ? 12'h300 + index : 12'h100 + index) << 18) + 40'h0C06;
  endfunction

  function automatic bit [127:0] sweep_word(bit reclaim, bit [39:0] page);
    return reclaim ? reclaim_word(16'h0, SIZE_4K, page) : assign_word(16'h0004, SIZE_4K, 1'b0, page, 40'h6_0006);
  endfunction

  function automatic void sweep_region(bit reclaim, bit [39:0] base, bit [39:0] page);
    preload_page(base, page + 40'h1, 16'h0009, SIZE_4K, 40'h6_1007);
    if (reclaim) begin
      preload_page(base, page, 16'h0004, SIZE_4K, 40'h6_0006);
    end
  endfunction

  // Instants of the life at which a reset fell, and what each left
  bit cut_covered [int];
  int cut_tally [5];

  // One core reset cuts count commands of one kind, each in a region of its
  // own and accepted spacing core cycles after the one before, in the core
  // cycle delay of the last one's life, counted from its acceptance. Each
  // command then stands at its own instant of its life.
  task automatic cut_round(string name, bit reclaim, bit [39:0] base, int first, int count, int spacing,
                           int delay);
    int unsigned serial [$];
    bit [39:0]   page [$];
    realtime     cut_at;
    int          instant;
    int          kind;
    int          expected;
    cut_t        outcome;
    string       where;

    for (int j = 0; j < count; j++) begin
      page.push_back(sweep_page(reclaim, first + j));
      sweep_region(reclaim, base, page[j]);
    end
    for (int j = 0; j < count; j++) begin
      if (j > 0) begin
        wait_core(spacing);
      end
      serial.push_back(send(sweep_word(reclaim, page[j])));
      while (!cmd_accept_at.exists(serial[j])) begin
        @(posedge fabric_clk);
      end
    end
    while ($rtoi(($realtime + 0.1 - cmd_accept_at[serial[count - 1]]) / core_period_ns) < delay) begin
      @(posedge core_clk);
    end
    #(0.1);
    cut_at = $realtime;
    where  = $sformatf("%s, core reset at %0t", name, cut_at);
    reset_pulse(RESET_CORE, MIN_RESET_NS, 0.0, 1'b0);
    settle(where, 40);

    // The agent model and the engine may part on a pulse sampled as sd_valid
    // falls in the reset, so the owed bits are released once every agent
    // has pulsed.
    if (reclaim) begin
      void'(config_write(REG_AGENT_RELEASE, 40'hFFFF, ST_OK));
    end

    // Software sends again each command that had no completion
    for (int j = 0; j < count; j++) begin
      instant = $rtoi((cut_at - cmd_accept_at[serial[j]]) / core_period_ns);
      cut_covered[instant] = 1'b1;
      if (completion_word.exists(serial[j])) begin
        kind = 4;
      end
      else begin
        outcome  = cut_outcome.exists(serial[j]) ? cut_outcome[serial[j]] : CUT_DROPPED;
        kind     = int'(outcome);
        expected = ST_OK;
        if (outcome == CUT_COMMITTED || outcome == CUT_FINISHED) begin
          expected = reclaim ? ST_NOT_ASSIGNED : ST_ALREADY_ASSIGNED;
        end
        void'(send(sweep_word(reclaim, page[j]), expected));
      end
      cut_tally[kind]++;
    end
    drain(where);
    for (int j = 0; j < count; j++) begin
      check_region(where, base, page[j]);
      check_owned(where, base, page[j], !reclaim);
    end
  endtask

  // A core reset at every core cycle of one command's life, from its
  // acceptance to its completion. Rounds of staggered commands cover the
  // life, and single commands fill any instant that the spacing missed.
  task automatic cut_sweep(bit reclaim, bit [39:0] base, int spacing);
    string       name;
    string       figure;
    bit [39:0]   page;
    int unsigned serial;
    int          life;
    int          count;
    int          next;
    int          singles;

    name   = reclaim ? "core_cut sweep of a reclaim" : "core_cut sweep of an assign";
    figure = reclaim ? "core_cut_reclaim" : "core_cut_assign";
    if (mirror_table_base != base) begin
      void'(config_write(REG_TABLE_BASE, base, ST_OK));
      drain(name);
    end

    // Length of the life without a reset
    page = sweep_page(reclaim, 0);
    sweep_region(reclaim, base, page);
    serial = send(sweep_word(reclaim, page), ST_OK);
    wait_done(serial);
    drain(name);
    life  = $rtoi((completion_at[serial] - cmd_accept_at[serial]) / core_period_ns);
    count = (life + spacing) / spacing;

    cut_covered.delete();
    foreach (cut_tally[i]) begin
      cut_tally[i] = 0;
    end
    next = 1;
    for (int delay = 0; delay < spacing; delay++) begin
      cut_round(name, reclaim, base, next, count, spacing, delay);
      next += count;
    end
    singles = 0;
    for (int k = 0; k <= life; k++) begin
      if (!cut_covered.exists(k)) begin
        cut_round(name, reclaim, base, next, 1, 0, k);
        next++;
        singles++;
      end
    end
    void'(config_read(REG_TABLE_BASE, ST_OK, base));
    drain(name);

    $display("FIGURE %s_life_cycles %0d", figure, life);
    $display("FIGURE %s_cuts %0d", figure, next - 1);
    $display("NOTE %s: %0d cuts, %0d single, dropped %0d busy %0d committed %0d finished %0d completed %0d", name,
             next - 1, singles, cut_tally[0], cut_tally[1], cut_tally[2], cut_tally[3], cut_tally[4]);
    for (int k = 0; k <= life; k++) begin
      if (!cut_covered.exists(k)) begin
        fail($sformatf("%s: no core reset fell %0d core cycles after a command's acceptance", name, k));
        break;
      end
    end
    if (cut_tally[0] == 0 || cut_tally[2] == 0 || cut_tally[3] + cut_tally[4] == 0 ||
        (reclaim && cut_tally[1] == 0)) begin
      fail($sformatf("%s: the cuts did not reach every stage of the command", name));
    end
  endtask

  // Case d: one core reset cuts a transition in every tracker entry, each
  // after its commit and before its 2 MiB count write. Command k has the 1 GiB
  // region 500 + k, whose head is alone in cache set k. The reclaims come
  // first, with the 2 MiB head in set A0 + k and the page in set C0 + k. The
  // assigns follow in groups of four whose 2 MiB heads and pages all lie in
  // set 80 + group. The slow page reads of a group hold all four ways of its
  // set at once, so no 2 MiB head is left there to hit, and each count lookup
  // either reads memory or waits for a way that another fill holds.
  function automatic int full_reclaims();
    return (TRACKER_DEPTH < 8) ? TRACKER_DEPTH : 4 + TRACKER_DEPTH % 4;
  endfunction

  function automatic bit [39:0] full_head_2m(int index);
    bit [7:0] set;
    set = (index < full_reclaims()) ? 8'hA0 + 8'(index) : 8'h80 + 8'((index - full_reclaims()) / 4);
    return (40'(16'h500 + index) << 18) + (40'(set ^ 8'(index)) << 9);
  endfunction

  function automatic bit [39:0] full_page(int index);
    return full_head_2m(index) + ((index < full_reclaims()) ? 40'h060 : 40'h100);
  endfunction

  function automatic bit [127:0] full_word(int index);
    if (index < full_reclaims()) begin
      return reclaim_word(16'h0, SIZE_4K, full_page(index));
    end
    return assign_word(16'h0B00 + 16'(index), SIZE_4K, 1'b0, full_page(index), 40'h8_0006 + 40'(index));
  endfunction

  task automatic cut_full_tracker();
    int          slow_page;
    int          slow_count;
    int          reclaims;
    bit [39:0]   page         [TRACKER_DEPTH];
    bit [51:0]   page_address [TRACKER_DEPTH];
    bit [51:0]   head_address [TRACKER_DEPTH];
    bit [127:0]  head_before  [TRACKER_DEPTH];
    int unsigned serial       [TRACKER_DEPTH];
    realtime     commit_at    [TRACKER_DEPTH];
    int          page_writes  [TRACKER_DEPTH];
    int          entry        [TRACKER_DEPTH];
    bit          armed        [TRACKER_DEPTH];
    bit          reading      [TRACKER_DEPTH];
    int          owner        [bit [51:0]];
    bit          entry_seen   [int];
    int          committed;
    int          waiting;
    int          written;
    int          scanned;
    int          k;
    bit [51:0]   address;
    realtime     since;
    realtime     first_commit;
    realtime     last_commit;
    longint      start;
    longint      quiet_from;
    string       where;

    where      = "core_cut d, every tracker entry cut between its commit and its head writes";
    slow_page  = 300;
    slow_count = 4000;
    reclaims   = full_reclaims();

    // Regions and slow reads
    for (int i = 0; i < TRACKER_DEPTH; i++) begin
      page[i]         = full_page(i);
      page_address[i] = entry_address(40'h0, page[i]);
      head_address[i] = entry_address(40'h0, full_head_2m(i));
      owner[page_address[i]] = i;
      owner[head_address[i]] = i;
      owner[entry_address(40'h0, head_1g(page[i]))] = i;
      commit_at[i] = -1.0;
      entry[i]     = -1;
      reading[i]   = 1'b0;
      armed[i]     = (i < reclaims);
      if (i < reclaims) begin
        preload_page(40'h0, page[i], 16'h0B00 + 16'(i), SIZE_4K, 40'h8_1006 + 40'(i));
        u_memory.slow_read[head_address[i]] = slow_count;
      end
      else begin
        u_memory.slow_read[page_address[i]] = slow_page;
      end
      head_before[i] = memory_peek(head_address[i]);
    end

    since   = $realtime;
    scanned = reads_log.size();
    for (int i = 0; i < TRACKER_DEPTH; i++) begin
      serial[i] = send(full_word(i));
    end

    // Watch the ports until every command has committed and its count
    // lookup has had time to go. An assign's count read is made slow once its
    // check read of the same head has gone.
    committed  = 0;
    written    = 0;
    start      = core_cycle;
    quiet_from = -1;
    while (written == 0 && core_cycle - start < 8000 && (quiet_from < 0 || core_cycle - quiet_from < 32)) begin
      @(posedge core_clk);
      #(0.1);
      foreach (page_writes[i]) begin
        page_writes[i] = 0;
      end
      foreach (writes_unclaimed[w]) begin
        address = writes_unclaimed[w].address;
        if (writes_unclaimed[w].accepted_at <= since || !owner.exists(address)) begin
          continue;
        end
        k = owner[address];
        if (address == head_address[k]) begin
          written++;
        end
        else if (address == page_address[k]) begin
          page_writes[k]++;
          if (commit_at[k] < 0.0 && page_writes[k] == ((k < reclaims) ? 2 : 1)) begin
            commit_at[k] = writes_unclaimed[w].accepted_at;
            committed++;
          end
        end
      end
      while (scanned < reads_log.size()) begin
        address = reads_log[scanned].address;
        if (owner.exists(address)) begin
          k = owner[address];
          if (entry[k] < 0) begin
            entry[k] = reads_log[scanned].id;
          end
          else if (entry[k] != reads_log[scanned].id) begin
            fail($sformatf("%s: seq %0d read %h with arid %0d, its first read had arid %0d", where, serial[k], address,
                           reads_log[scanned].id, entry[k]));
          end
          if (address == head_address[k] && commit_at[k] >= 0.0) begin
            reading[k] = 1'b1;
          end
          else if (address == head_address[k] && !armed[k]) begin
            u_memory.slow_read[address] = slow_count;
            armed[k] = 1'b1;
          end
        end
        scanned++;
      end
      if (committed == TRACKER_DEPTH && quiet_from < 0) begin
        quiet_from = core_cycle;
      end
    end
    if (written > 0) begin
      fail($sformatf("%s: a 2 MiB head was written before the reset, %0d of %0d commands had committed", where,
                     committed, TRACKER_DEPTH));
    end
    else if (committed < TRACKER_DEPTH) begin
      fail($sformatf("%s: %0d of %0d commands had committed after %0d core cycles", where, committed, TRACKER_DEPTH,
                     core_cycle - start));
    end
    first_commit = $realtime;
    last_commit  = 0.0;
    waiting      = 0;
    foreach (commit_at[i]) begin
      if (commit_at[i] >= 0.0) begin
        first_commit = (commit_at[i] < first_commit) ? commit_at[i] : first_commit;
        last_commit  = (commit_at[i] > last_commit) ? commit_at[i] : last_commit;
        waiting += !reading[i];
      end
    end
    $display("NOTE core_cut d: %0d assigns and %0d reclaims, commits over %0d core cycles, %0d count reads taken and %0d count steps without one at the reset",
             TRACKER_DEPTH - reclaims, reclaims, $rtoi((last_commit - first_commit) / core_period_ns),
             committed - waiting, waiting);
    reset_pulse(RESET_CORE, MIN_RESET_NS, 0.0, 1'b0);

    // A count step that waited for a held way has left its slow read armed,
    // which would hold the head steps after the walk
    u_memory.slow_read.delete();

    // Every entry index held a committed transition that owed both heads
    foreach (entry[i]) begin
      if (commit_at[i] >= 0.0 && entry[i] >= 0) begin
        entry_seen[entry[i]] = 1'b1;
      end
      if (memory_peek(head_address[i]) != head_before[i]) begin
        fail($sformatf("%s: head %h was written before the reset acted", where, full_head_2m(i)));
      end
    end
    if (entry_seen.size() != TRACKER_DEPTH) begin
      fail($sformatf("%s: %0d of %0d tracker entries held a committed command at the reset", where,
                     entry_seen.size(), TRACKER_DEPTH));
    end
    settle(where);

    for (int i = 0; i < TRACKER_DEPTH; i++) begin
      expect_cut(where, serial[i], CUT_COMMITTED);
      check_heads(where, 40'h0, page[i], (i < reclaims) ? 0 : 1, (i < reclaims) ? 0 : 1);
      check_owned(where, 40'h0, page[i], i >= reclaims);
      void'(send(full_word(i), (i < reclaims) ? ST_NOT_ASSIGNED : ST_ALREADY_ASSIGNED));
    end
    drain(where);
  endtask

  // Defaults of the memory, agents and completion port, whatever the run
  // before left, and the engine drained
  task automatic plain_bench(string where);
    hold_reads           = 1'b0;
    hold_writes          = 1'b0;
    stale_reads          = 1'b0;
    awready_percent      = 100;
    wready_percent       = 100;
    arready_percent      = 100;
    bvalid_delay_min     = 0;
    bvalid_delay_max     = 0;
    rvalid_gap_percent   = 0;
    b_errors_pending     = 0;
    latency_from_arvalid = 1'b1;
    cpl_ready_percent    = 100;
    cpl_stall_every      = 0;
    driver_gap_percent   = 0;
    fk_ready_delay_max   = 0;
    fk_done_delay_min    = 2;
    fk_done_delay_max    = 6;
    fk_instant_percent   = 0;
    read_error_address.delete();
    u_memory.error_count.delete();
    u_memory.error_code.delete();
    u_memory.slow_read.delete();
    u_memory.read_error_percent = 0;
    drain(where);
    void'(config_write(REG_AGENT_MASK, 40'hFFFF, ST_OK, 0));
    void'(config_write(REG_SD_TIMEOUT, 40'd4096, ST_OK, 0));
    void'(config_write(REG_AGENT_RELEASE, 40'hFFFF, ST_OK));
    drain(where);
  endtask

  task automatic test_core_cut();
    plain_bench("core_cut set-up");
    normal_agents(5, 30);
    memory_latency_min = 24;
    memory_latency_max = 24;
    void'(config_write(REG_TABLE_BASE, 40'h0, ST_OK));
    drain("core_cut set-up");

    cut_assign_after_page();
    cut_reclaim_after_clear(40'h38_0C06, 1'b0);
    cut_reclaim_after_clear(40'h40_0C06, 1'b1);
    cut_assign_between_counts(40'h80_0000);

    // Short reads and quick agents keep the lives short
    normal_agents(2, 8);
    memory_latency_min = 8;
    memory_latency_max = 8;
    cut_sweep(1'b0, 40'h0, 10);
    cut_sweep(1'b1, 40'hC0_0000, 24);
    void'(config_write(REG_TABLE_BASE, 40'h0, ST_OK));
    drain("core_cut");
    cut_full_tracker();
    normal_agents(5, 30);
  endtask

  // =========================================================================
  // count_errors: error responses to the reads of transitions
  // =========================================================================
  // Page n of a batch of six in the given cache set, each in a 1 GiB region
  // of its own
  function automatic bit [39:0] evict_frame(bit [7:0] set, int batch, int n);
    bit [7:0] region;
    bit [7:0] middle;
    region = 8'h60 + 8'(n);
    middle = 8'(batch + 1);
    return (40'(region) << 18) + (40'(middle) << 9) + 40'(set ^ middle ^ region);
  endfunction

  task automatic evict_set(bit [7:0] set, int batch);
    int unsigned serial [6];
    for (int n = 0; n < 6; n++) begin
      serial[n] = send(validate_word(16'h0909, SIZE_4K, 1'b1, evict_frame(set, batch, n), 40'h0), ST_NOT_ASSIGNED);
    end
    for (int n = 0; n < 6; n++) begin
      wait_done(serial[n]);
    end
  endtask

  // The count step met exactly one error response and read its head again
  function automatic void check_head_reads(string where, bit [39:0] head, int total, int refused, bit last_refused);
    if (refused == 0) begin
      fail($sformatf("%s: no read of head %h was refused in %0d reads, so the case was not reached", where, head,
                     total));
    end
    else if (refused > 1) begin
      fail($sformatf("%s: %0d reads of head %h were refused, one was planned", where, refused, head));
    end
    else if (last_refused) begin
      fail($sformatf("%s: head %h was not read again after the error response to its count step (interface specification, section 8.1)",
                     where, head));
    end
  endfunction

  // The count step of an assign reads its head from memory and is refused
  // once. The page read waits slow cycles, while six misses in the head's
  // set take its line.
  task automatic assign_head_error(string where, bit [39:0] base, bit [39:0] page, bit at_1g, bit [1:0] response,
                                   int batch, int slow);
    bit [39:0]   head;
    bit [51:0]   head_address;
    bit [51:0]   page_address;
    int unsigned serial;
    int          reads_before;
    int          given_before;
    int          total;
    int          refused;
    bit          last_refused;
    bit          seen;

    head         = at_1g ? head_1g(page) : head_2m(page);
    head_address = entry_address(base, head);
    page_address = entry_address(base, page);
    reads_before = reads_log.size();
    given_before = r_errors_delivered;
    u_memory.slow_read[page_address] = slow;
    serial = send(assign_word(16'h0004, SIZE_4K, 1'b0, page, 40'h7_0006), ST_OK);

    // The check step has read the head, so the next read of it is the count
    // step's
    wait_read(head_address, reads_before, 4000, seen);
    if (!seen) begin
      fail($sformatf("%s: the check step never read head %h", where, head));
      return;
    end
    u_memory.error_count[head_address] = 1;
    u_memory.error_code[head_address]  = response;
    wait_read(page_address, reads_before, 4000, seen);
    evict_set(set_of(head), batch);
    wait_done(serial, 8000);
    drain(where);

    reads_of(head_address, reads_before, total, refused, last_refused);
    check_head_reads(where, head, total, refused, last_refused);
    if (r_errors_delivered - given_before != 1) begin
      fail($sformatf("%s: %0d error responses given, expected 1", where, r_errors_delivered - given_before));
    end
    if (status_of(serial) != ST_OK) begin
      fail($sformatf("%s: the assign completed with status %h: a head step after the commit reads its head again after an error response (interface specification, section 8.1)",
                     where, status_of(serial)));
    end
    check_heads(where, base, page, 1, 1);
    void'(send(assign_word(16'h0005, SIZE_2M, 1'b0, head_2m(page), 40'h7_0200), ST_OVERLAP));
    drain(where);
  endtask

  // The count step of a reclaim is refused once. The heads were never read
  // since the cache was emptied, so the count step reads from memory.
  task automatic reclaim_head_error(string where, bit [39:0] base, bit [39:0] page, bit at_1g, bit [1:0] response);
    bit [39:0]   head;
    bit [51:0]   head_address;
    int unsigned serial;
    int          reads_before;
    int          given_before;
    int          total;
    int          refused;
    bit          last_refused;

    head         = at_1g ? head_1g(page) : head_2m(page);
    head_address = entry_address(base, head);
    preload_page(base, page, 16'h0004, SIZE_4K, 40'h7_1006);
    reads_before = reads_log.size();
    given_before = r_errors_delivered;
    u_memory.error_count[head_address] = 1;
    u_memory.error_code[head_address]  = response;
    serial = send(reclaim_word(16'h0, SIZE_4K, page), ST_OK);
    wait_done(serial, 8000);
    drain(where);

    reads_of(head_address, reads_before, total, refused, last_refused);
    check_head_reads(where, head, total, refused, last_refused);
    if (r_errors_delivered - given_before != 1) begin
      fail($sformatf("%s: %0d error responses given, expected 1", where, r_errors_delivered - given_before));
    end
    if (status_of(serial) != ST_OK) begin
      fail($sformatf("%s: the reclaim completed with status %h: a head step after the commit reads its head again after an error response (interface specification, section 8.1)",
                     where, status_of(serial)));
    end
    check_heads(where, base, page, 0, 0);
    void'(send(reclaim_word(16'h0, SIZE_4K, page), ST_NOT_ASSIGNED));
    void'(send(assign_word(16'h0005, SIZE_2M, 1'b0, head_2m(page), 40'h7_1200), ST_OK));
    drain(where);
  endtask

  // An error before the commit ends the assign and changes nothing
  task automatic assign_check_error(string where, bit [39:0] base, bit [39:0] page);
    bit [51:0] head_address;
    head_address = entry_address(base, head_2m(page));
    u_memory.error_count[head_address] = 1;
    u_memory.error_code[head_address]  = 2'b10;
    void'(send(assign_word(16'h0004, SIZE_4K, 1'b0, page, 40'h7_2006), ST_MEMORY_ERROR, 0));
    drain(where);
    check_heads(where, base, page, 0, 0);
    check_owned(where, base, page, 1'b0);
    void'(send(assign_word(16'h0004, SIZE_4K, 1'b0, page, 40'h7_2006), ST_OK));
    drain(where);
    check_heads(where, base, page, 1, 1);
  endtask

  // An error on the reclaim's read of its page before the unassigned write
  // ends it with the page busy. A slow agent holds the shootdown while six
  // misses take the page's line.
  task automatic reclaim_clear_error(string where, bit [39:0] base, bit [39:0] page);
    bit [51:0] page_address;
    realtime   since;
    int        reads_before;
    int        total;
    int        refused;
    bit        last_refused;
    bit        seen;

    page_address = entry_address(base, page);
    preload_page(base, page, 16'h0004, SIZE_4K, 40'h7_3006);
    agent_delay[3] = 400;
    since = $realtime;
    void'(send(reclaim_word(16'h0, SIZE_4K, page), ST_MEMORY_ERROR, 0));
    wait_writes(page_address, 1, since, 4000, seen);
    reads_before = reads_log.size();
    u_memory.error_count[page_address] = 1;
    u_memory.error_code[page_address]  = 2'b11;
    evict_set(set_of(page), 8);
    drain(where);
    agent_delay[3] = 20;

    reads_of(page_address, reads_before, total, refused, last_refused);
    if (refused != 1) begin
      fail($sformatf("%s: the page was read %0d times after its busy write with %0d refused, so the case was not reached",
                     where, total, refused));
    end
    check_owned(where, base, page, 1'b1, 1'b1);
    check_heads(where, base, page, 1, 1);
    void'(send(reclaim_word(16'h0, SIZE_4K, page), ST_OK));
    drain(where);
    check_heads(where, base, page, 0, 0);
  endtask

  // Random traffic over a few regions with read errors, one command at a
  // time in each region so that every error response belongs to one command.
  // The regions differ only above frame bit 25, so their 1 GiB heads share
  // one cache set with two pages of each region, and their first 2 MiB heads
  // another set with a third. Lines of those sets are evicted all the time,
  // and the count steps read memory.
  int error_traffic_done;

  function automatic bit [39:0] error_region(int index);
    return (40'h70 + 40'(index) * 40'h100) << 18;
  endfunction

  // Mostly assigns and reclaims, whose head steps the errors should meet
  function automatic bit [127:0] error_word(int index);
    bit [39:0]  frame;
    bit [1:0]   size;
    bit [127:0] entry;
    int         roll;
    frame = universe_frame[index];
    size  = universe_size[index];
    entry = entry_now(mirror_table_base, frame);
    roll  = random_range(0, 99);
    if (entry[3] || (entry[0] && roll < 65)) begin
      return reclaim_word(random_owner(), entry[5:4], frame);
    end
    if (entry[0] && roll < 90) begin
      return validate_word(entry[23:8], entry[5:4], !entry[1], frame, entry[63:24]);
    end
    if (!entry[0] && roll >= 90) begin
      return reclaim_word(random_owner(), size, frame);
    end
    return assign_word(random_owner(), size, 1'b0, frame, aligned_guest(size));
  endfunction

  task automatic region_traffic(int first, int pages, int commands);
    int unsigned serial;
    for (int i = 0; i < commands; i++) begin
      serial = send(error_word(first + random_range(0, pages - 1)));
      wait_done(serial, 20000);
    end
    error_traffic_done++;
  endtask

  task automatic error_traffic(bit [39:0] base, int regions, int commands);
    int pages;
    universe_frame.delete();
    universe_size.delete();
    for (int r = 0; r < regions; r++) begin
      bit [39:0] head;
      head = error_region(r);
      add_page(head, SIZE_4K);
      add_page(head + 40'h200, SIZE_4K);
      add_page(head + 40'h201, SIZE_4K);
      add_page(head + 40'h3FF, SIZE_4K);
      add_page(head + 40'h402, SIZE_4K);
      add_page(head + 40'h403, SIZE_4K);
      add_page(head + 40'h200, SIZE_2M);
      add_page(head + 40'h600, SIZE_2M);
      add_page(head, SIZE_1G);
    end
    pages = universe_frame.size() / regions;

    u_memory.read_error_percent = 5;
    b_errors_pending = 3;
    error_traffic_done = 0;
    for (int r = 0; r < regions; r++) begin
      automatic int first = r * pages;
      fork
        region_traffic(first, pages, commands);
      join_none
    end
    while (error_traffic_done < regions) begin
      @(posedge core_clk);
    end
    u_memory.read_error_percent = 0;
    drain("count_errors c");
    for (int r = 0; r < regions; r++) begin
      check_region("count_errors c", base, error_region(r));
    end
  endtask

  task automatic test_count_errors();
    bit [39:0] base;
    bit [39:0] counted_before;
    bit [39:0] counted_after;
    int        given_before;
    int        retries_before;
    int        retries_at_c;
    int        refusals_at_c;

    plain_bench("count_errors set-up");
    normal_agents(5, 30);
    memory_latency_min = 20;
    memory_latency_max = 20;
    base = 40'h40_0000;
    void'(config_write(REG_TABLE_BASE, base, ST_OK));
    drain("count_errors set-up");
    read_register(REG_COUNT_ERRORS, counted_before);
    given_before   = r_errors_delivered + b_errors_delivered;
    retries_before = head_retries;

    // Case a: SLVERR and DECERR on the count step of the 2 MiB head
    assign_head_error("count_errors a, SLVERR on the 2 MiB count step", base, 40'h38_0E06, 1'b0, 2'b10, 0, 1500);
    assign_head_error("count_errors a, DECERR on the 2 MiB count step", base, 40'h3C_0E06, 1'b0, 2'b11, 1, 1500);

    // Case b: the other count steps of assign and reclaim
    reclaim_head_error("count_errors b, reclaim, 2 MiB count step", base, 40'h40_0E06, 1'b0, 2'b10);
    assign_head_error("count_errors b, assign, 1 GiB count step", base, 40'h44_0E06, 1'b1, 2'b11, 2, 400);
    reclaim_head_error("count_errors b, reclaim, 1 GiB count step", base, 40'h48_0E06, 1'b1, 2'b11);

    // Errors before the commit
    assign_check_error("count_errors b, assign, 2 MiB check step", base, 40'h4C_0E06);
    reclaim_clear_error("count_errors b, reclaim, unassigned step", base, 40'h50_0E06);

    read_register(REG_COUNT_ERRORS, counted_after);
    if (counted_after - counted_before != 40'(r_errors_delivered + b_errors_delivered - given_before)) begin
      fail($sformatf("count_errors: COUNT_ERRORS rose by %0d for %0d error responses (every error response is counted, interface specification, section 8.1)",
                     counted_after - counted_before, r_errors_delivered + b_errors_delivered - given_before));
    end

    // Case c: random traffic with read errors
    counted_before = counted_after;
    given_before   = r_errors_delivered + b_errors_delivered;
    retries_at_c   = head_retries;
    refusals_at_c  = status_seen[ST_MEMORY_ERROR];
    error_traffic(base, 8, 30);
    read_register(REG_COUNT_ERRORS, counted_after);
    $display("FIGURE count_errors_random_responses %0d", r_errors_delivered + b_errors_delivered - given_before);
    $display("FIGURE count_errors_head_retries %0d", head_retries - retries_at_c);
    $display("FIGURE count_errors_memory_errors %0d", status_seen[ST_MEMORY_ERROR] - refusals_at_c);
    if (counted_after - counted_before != 40'(r_errors_delivered + b_errors_delivered - given_before)) begin
      fail($sformatf("count_errors c: COUNT_ERRORS rose by %0d for %0d error responses (every error response is counted, interface specification, section 8.1)",
                     counted_after - counted_before, r_errors_delivered + b_errors_delivered - given_before));
    end
    if (head_retries == retries_at_c || status_seen[ST_MEMORY_ERROR] == refusals_at_c) begin
      fail("count_errors c: the random errors met no head step after a commit or no step before one");
    end
    if (head_retries == retries_before) begin
      fail("count_errors: no error response met a head step after a commit");
    end
    void'(config_write(REG_TABLE_BASE, 40'h0, ST_OK));
    drain("count_errors");
  endtask
