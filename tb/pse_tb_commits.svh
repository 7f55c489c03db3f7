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

  // Case d: one core reset cuts a transition in every head copy, each after
  // its commit and before its 2 MiB count write, with every tracker entry in
  // use. No read follows a commit, so a count step is held only by a way
  // that another command holds. The cut transitions go in groups of four:
  // the 2 MiB heads of a group lie in cache set A0 + group and fill it, its
  // pages in set C0 + group, and its 1 GiB heads each in a set of its own.
  // A reclaim's page has set D0 + index instead, alone in it, so that six
  // misses there surely evict it.
  // Four validates with slow reads then miss in the heads' set and hold all
  // four ways, the last one taking the only way left, so every count lookup
  // meets its head's tag in a held way and waits. Group 0 holds reclaims,
  // whose heads are read after their shootdowns. Their page lines are
  // evicted meanwhile, so the page read of the unassigned step is slow. With
  // all 16 copies taken, further assigns wait in the tracker before their
  // first head read, and the reclaims' holders sent behind them are still
  // taken. The reset drops the holders and the waiting assigns. With a copy
  // in every tracker entry no assign waits, so none is sent.
  function automatic int full_groups();
    return (TRACKER_DEPTH / 8 < 4) ? TRACKER_DEPTH / 8 : 4;
  endfunction

  function automatic bit [39:0] full_head_2m(int index);
    bit [7:0] set;
    set = 8'hA0 + 8'(index / 4);
    return (40'(16'h500 + index) << 18) + (40'(set ^ 8'(index)) << 9);
  endfunction

  function automatic bit [39:0] full_page(int index);
    return full_head_2m(index) + ((index < 4) ? 40'h070 + 40'(index) : 40'h060);
  endfunction

  function automatic bit [127:0] full_word(int index);
    if (index < 4) begin
      return reclaim_word(16'h0, SIZE_4K, full_page(index));
    end
    return assign_word(16'h0B00 + 16'(index), SIZE_4K, 1'b0, full_page(index), 40'h8_0006 + 40'(index));
  endfunction

  // Holder h of group h / 4, in the group's 2 MiB head set and in a region of
  // its own
  function automatic bit [39:0] full_holder(int holder);
    bit [7:0] region;
    region = 8'h80 + 8'(holder);
    return (40'(16'h500 + 16'(region)) << 18) + (40'h1 << 9) + 40'((8'hA0 + 8'(holder / 4)) ^ 8'h01 ^ region);
  endfunction

  function automatic bit [39:0] full_waiter(int index);
    return (40'(16'h540 + index) << 18) + 40'h2345;
  endfunction

  // Each address has been read since log index from
  function automatic bit reads_issued(bit [51:0] address [$], int from);
    foreach (address[i]) begin
      if (reads_after_index(address[i], from) < 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int reads_after_index(bit [51:0] address, int from);
    for (int r = from; r < reads_log.size(); r++) begin
      if (reads_log[r].address == address) begin
        return r;
      end
    end
    return -1;
  endfunction

  task automatic wait_issued(string where, string what, bit [51:0] address [$], int from, int limit);
    longint start;
    start = core_cycle;
    while (!reads_issued(address, from) && core_cycle - start < limit) begin
      @(posedge core_clk);
    end
    if (!reads_issued(address, from)) begin
      fail($sformatf("%s: %s did not all read within %0d core cycles", where, what, limit));
    end
  endtask

  task automatic cut_full_tracker();
    int          cuts;
    int          waiters;
    int          holder_slow;
    int          page_slow;
    int          clear_slow;
    int          saved_delay;
    bit [39:0]   page         [16];
    bit [51:0]   page_address [16];
    bit [51:0]   head_address [16];
    bit [127:0]  head_before  [16];
    int unsigned serial       [16];
    realtime     commit_at    [16];
    int unsigned waiter       [$];
    bit [51:0]   waiter_entry [$];
    bit [51:0]   holder_address [16];
    bit [51:0]   group_pages  [$];
    bit [51:0]   group_holders [$];
    int          entry        [int];
    bit          entry_seen   [int];
    int          committed;
    int          written;
    int          late;
    int          first;
    int          from;
    int          evicted_from;
    int          index;
    bit          seen;
    realtime     since;
    realtime     holders_at   [4];
    realtime     found_at;
    realtime     first_commit;
    realtime     last_commit;
    longint      start;
    longint      quiet_from;
    string       where;

    where       = "core_cut d, every head copy cut between its commit and its head writes";
    cuts        = 4 * full_groups();
    waiters     = (cuts == 16 && copy_slots() == cuts) ? TRACKER_DEPTH - 2 * cuts : 0;
    holder_slow = 8000;
    page_slow   = 1500;
    clear_slow  = 3000;

    // Regions, and the pages of the reclaims
    for (int i = 0; i < cuts; i++) begin
      page[i]         = full_page(i);
      page_address[i] = entry_address(40'h0, page[i]);
      head_address[i] = entry_address(40'h0, full_head_2m(i));
      holder_address[i] = entry_address(40'h0, full_holder(i));
      commit_at[i]    = -1.0;
      if (i < 4) begin
        preload_page(40'h0, page[i], 16'h0B00 + 16'(i), SIZE_4K, 40'h8_1006 + 40'(i));
      end
      else begin
        u_memory.slow_read[page_address[i]] = page_slow;
      end
      u_memory.slow_read[holder_address[i]] = holder_slow;
      head_before[i] = memory_peek(head_address[i]);
    end
    for (int j = 0; j < waiters; j++) begin
      waiter_entry.push_back(entry_address(40'h0, full_waiter(j)));
      waiter_entry.push_back(entry_address(40'h0, head_2m(full_waiter(j))));
      waiter_entry.push_back(entry_address(40'h0, head_1g(full_waiter(j))));
    end

    // Reclaims first, their shootdowns slowed, then the assigns
    saved_delay    = agent_delay[3];
    agent_delay[3] = 400;
    since = $realtime;
    from  = reads_log.size();
    for (int i = 0; i < cuts; i++) begin
      serial[i] = send(full_word(i));
    end

    // The reclaims' page lines go while they shoot down
    for (int i = 0; i < 4; i++) begin
      wait_writes(page_address[i], 1, since, 4000, seen);
      if (!seen) begin
        fail($sformatf("%s: reclaim seq %0d never wrote its page busy", where, serial[i]));
      end
    end
    for (int i = 0; i < 4; i++) begin
      u_memory.slow_read[page_address[i]] = clear_slow;
    end
    for (int i = 0; i < 4; i++) begin
      evict_set(8'hD0 + 8'(i), 40 + i);
    end
    evicted_from = reads_log.size();

    // Holders of each group of assigns once its pages are being read
    for (int g = 1; g < full_groups(); g++) begin
      group_pages.delete();
      group_holders.delete();
      for (int i = 4 * g; i < 4 * g + 4; i++) begin
        group_pages.push_back(page_address[i]);
        group_holders.push_back(holder_address[i]);
      end
      wait_issued(where, $sformatf("the pages of group %0d", g), group_pages, from, 4000);
      for (int i = 4 * g; i < 4 * g + 4; i++) begin
        void'(send(validate_word(16'h0C00, SIZE_4K, 1'b1, full_holder(i), 40'h0)));
      end
      wait_issued(where, $sformatf("the holders of group %0d", g), group_holders, from, 4000);
      holders_at[g] = $realtime;
    end

    // The reclaims have read their heads and hold their copies once their
    // slow page reads go. The waiting assigns follow, then the reclaims'
    // holders.
    group_pages.delete();
    group_holders.delete();
    for (int i = 0; i < 4; i++) begin
      group_pages.push_back(page_address[i]);
      group_holders.push_back(holder_address[i]);
    end
    wait_issued(where, "the unassigned steps of the reclaims", group_pages, evicted_from, 6000);
    agent_delay[3] = saved_delay;
    for (int j = 0; j < waiters; j++) begin
      waiter.push_back(send(assign_word(16'h0D00 + 16'(j), SIZE_4K, 1'b0, full_waiter(j), 40'h9_0006 + 40'(j))));
    end
    for (int i = 0; i < 4; i++) begin
      void'(send(validate_word(16'h0C00, SIZE_4K, 1'b1, full_holder(i), 40'h0)));
    end
    wait_issued(where, "the holders of the reclaims", group_holders, from, 4000);
    holders_at[0] = $realtime;

    // Every commit, and then time for the count lookups
    committed  = 0;
    written    = 0;
    start      = core_cycle;
    quiet_from = -1;
    while (written == 0 && core_cycle - start < 8000 && (quiet_from < 0 || core_cycle - quiet_from < 32)) begin
      @(posedge core_clk);
      #(0.1);
      for (int i = 0; i < cuts; i++) begin
        if (commit_at[i] < 0.0 && commit_write_at(page_address[i], i < 4, since, found_at)) begin
          commit_at[i] = found_at;
          committed++;
        end
      end
      foreach (writes_unclaimed[w]) begin
        for (int i = 0; i < cuts; i++) begin
          written += (writes_unclaimed[w].address == head_address[i] && writes_unclaimed[w].accepted_at > since);
        end
      end
      if (committed == cuts && quiet_from < 0) begin
        quiet_from = core_cycle;
      end
    end
    if (written > 0) begin
      fail($sformatf("%s: a 2 MiB head was written before the reset, %0d of %0d commands had committed", where,
                     committed, cuts));
    end
    else if (committed < cuts) begin
      fail($sformatf("%s: %0d of %0d commands had committed after %0d core cycles", where, committed, cuts,
                     core_cycle - start));
    end
    first_commit = $realtime;
    last_commit  = 0.0;
    for (int i = 0; i < cuts; i++) begin
      if (commit_at[i] >= 0.0) begin
        first_commit = (commit_at[i] < first_commit) ? commit_at[i] : first_commit;
        last_commit  = (commit_at[i] > last_commit) ? commit_at[i] : last_commit;
      end
      if (commit_at[i] >= 0.0 && commit_at[i] < holders_at[i / 4]) begin
        fail($sformatf("%s: seq %0d committed at %0t, before the holders of its group had taken their ways", where,
                       serial[i], commit_at[i]));
      end
    end

    // Tracker entries by arid: each command keeps one, and no waiting
    // assign has read
    for (int r = from; r < reads_log.size(); r++) begin
      index = -1;
      for (int i = 0; i < cuts; i++) begin
        if (reads_log[r].address == page_address[i] || reads_log[r].address == head_address[i] ||
            reads_log[r].address == entry_address(40'h0, head_1g(page[i]))) begin
          index = i;
        end
        if (reads_log[r].address == holder_address[i]) begin
          index = cuts + i;
        end
      end
      if (index < 0) begin
        continue;
      end
      if (!entry.exists(index)) begin
        entry[index] = reads_log[r].id;
        entry_seen[reads_log[r].id] = 1'b1;
      end
      else if (entry[index] != reads_log[r].id) begin
        fail($sformatf("%s: command %0d of the case read %h with arid %0d, its first read had arid %0d", where, index,
                       reads_log[r].address, reads_log[r].id, entry[index]));
      end
    end
    late = reads_after(waiter_entry, since, first);
    if (late > 0) begin
      fail($sformatf("%s: %0d reads for the assigns sent with every head copy in use, the first of %h at %0t (an assign waits before its first head read while all 16 copies are in use, interface specification, section 7.2)",
                     where, late, reads_log[first].address, reads_log[first].accepted_at));
    end
    $display("NOTE core_cut d: %0d assigns and 4 reclaims committed over %0d core cycles, %0d holders, %0d assigns waiting for a copy, %0d tracker entries seen%s",
             cuts - 4, $rtoi((last_commit - first_commit) / core_period_ns), cuts, waiters, entry_seen.size(),
             (waiters == 0 && cuts == 16) ? $sformatf(", the waiting part not run as %0d head copies leave none to wait for",
                                                      copy_slots()) : "");
    reset_pulse(RESET_CORE, MIN_RESET_NS, 0.0, 1'b0);

    // The holders' slow reads that the reset dropped are disarmed
    u_memory.slow_read.delete();

    foreach (head_address[i]) begin
      if (i < cuts && memory_peek(head_address[i]) != head_before[i]) begin
        fail($sformatf("%s: head %h was written before the reset acted", where, full_head_2m(i)));
      end
    end
    if (entry_seen.size() != 2 * cuts) begin
      fail($sformatf("%s: %0d tracker entries held the %0d cut commands and their holders at the reset", where,
                     entry_seen.size(), 2 * cuts));
    end
    settle(where);

    for (int i = 0; i < cuts; i++) begin
      expect_cut(where, serial[i], CUT_COMMITTED);
      check_heads(where, 40'h0, page[i], (i < 4) ? 0 : 1, (i < 4) ? 0 : 1);
      check_owned(where, 40'h0, page[i], i >= 4);
      void'(send(full_word(i), (i < 4) ? ST_NOT_ASSIGNED : ST_ALREADY_ASSIGNED));
    end
    for (int j = 0; j < waiters; j++) begin
      if (completion_word.exists(waiter[j]) || !cut_outcome.exists(waiter[j]) || cut_outcome[waiter[j]] != CUT_DROPPED) begin
        fail($sformatf("%s: assign seq %0d, sent with every head copy in use, was %s at the core reset, the case needs it waiting before its first head read",
                       where, waiter[j], completion_word.exists(waiter[j]) ? "completed" :
                       cut_outcome.exists(waiter[j]) ? cut_label(cut_outcome[waiter[j]]) : "not in flight"));
      end
      check_owned(where, 40'h0, full_waiter(j), 1'b0);
      check_heads(where, 40'h0, full_waiter(j), 0, 0);
      void'(send(assign_word(16'h0D00 + 16'(j), SIZE_4K, 1'b0, full_waiter(j), 40'h9_0006 + 40'(j)), ST_OK));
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
    u_memory.clear_faults();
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
    cut_every_index();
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

  // =========================================================================
  // Head faults after the commit
  // =========================================================================
  // The accepted write of the page that commits the transition: the
  // assigned page of an assign, the unassigned page of a reclaim
  function automatic bit commit_write_at(bit [51:0] address, bit reclaim, realtime since, output realtime at);
    at = -1.0;
    foreach (writes_unclaimed[i]) begin
      if (writes_unclaimed[i].address == address && writes_unclaimed[i].accepted_at > since &&
          writes_unclaimed[i].data[0] == !reclaim) begin
        at = writes_unclaimed[i].accepted_at;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic wait_commit(bit [51:0] address, bit reclaim, realtime since, int limit, output realtime at);
    longint start;
    start = core_cycle;
    at    = -1.0;
    while (core_cycle - start < limit) begin
      @(posedge core_clk);
      #(0.1);
      if (commit_write_at(address, reclaim, since, at)) begin
        return;
      end
    end
  endtask

  // Reads of any of the entries accepted after a time, and the first one
  function automatic int reads_after(bit [51:0] entries [$], realtime since, output int first);
    int count;
    count = 0;
    first = -1;
    for (int r = first_read_after(since); r < reads_log.size(); r++) begin
      foreach (entries[k]) begin
        if (reads_log[r].address == entries[k]) begin
          count++;
          first = (first < 0) ? r : first;
          break;
        end
      end
    end
    return count;
  endfunction

  // The flush of a reclaim's page that the scoreboard has not yet claimed
  function automatic realtime flush_done_at(bit [39:0] page);
    foreach (flushes[i]) begin
      if (!flushes[i].claimed && flushes[i].page == page && flushes[i].done) begin
        return flushes[i].done_at;
      end
    end
    return -1.0;
  endfunction

  // One transition meets a lasting fault of one head, planted after the
  // transition's last read of that head returned and before its commit, with
  // the head's line evicted in between. The cache was emptied and the line is
  // alone in its set, so of six misses there the first three take the
  // invalid ways and the fourth takes the head's. An assign's page read waits
  // page_wait cycles meanwhile.
  // A reclaim's shootdown is slowed, its page's line is evicted during it, and
  // its page read of the unassigned step waits instead, after the head reads
  // that follow the flush. The command and a configuration read sent after
  // the commit must complete while the fault lasts, with no read of the
  // transition's entries after the commit. A validate of the head, with its
  // line evicted again, then shows the fault still there. With end_early the
  // fault is then ended at once, to keep the run short. Once the fault has
  // ended the counts are checked and an assign over the head must see them.
  task automatic head_fault_case(string where, bit [39:0] base, bit [39:0] page, bit reclaim, bit at_1g,
                                 bit [1:0] code, int batch, int page_wait, int fault_cycles, bit end_early);
    bit [39:0]   head;
    bit [51:0]   head_address;
    bit [51:0]   page_address;
    bit [51:0]   entries [$];
    bit [51:0]   evicted [$];
    bit [39:0]   counted_before;
    bit [39:0]   counted_after;
    int unsigned serial;
    int unsigned count_read;
    int unsigned probe;
    int          given_before;
    int          given;
    int          reads_before;
    int          page_read;
    int          total;
    int          refused;
    int          late;
    int          first;
    int          saved_delay;
    bit          last_refused;
    bit          seen;
    bit          early;
    realtime     since;
    realtime     flushed_at;
    realtime     fault_at;
    realtime     commit_at;
    longint      fault_start;
    longint      fault_end;

    head         = at_1g ? head_1g(page) : head_2m(page);
    head_address = entry_address(base, head);
    page_address = entry_address(base, page);
    entries.push_back(page_address);
    entries.push_back(entry_address(base, head_2m(page)));
    entries.push_back(entry_address(base, head_1g(page)));
    for (int n = 0; n < 6; n++) begin
      evicted.push_back(entry_address(base, evict_frame(set_of(head), batch, n)));
    end

    // Empty cache, and for a reclaim its page and a neighbour that keeps
    // the counts above zero
    void'(config_write(REG_TABLE_BASE, base, ST_OK));
    drain(where);
    if (reclaim) begin
      preload_page(base, page, 16'h0004, SIZE_4K, 40'h7_1006);
      preload_page(base, page + 40'h1, 16'h0009, SIZE_4K, 40'h7_1007);
    end
    read_register(REG_COUNT_ERRORS, counted_before);
    given_before = r_errors_delivered + b_errors_delivered;
    reads_before = reads_log.size();
    since        = $realtime;

    if (!reclaim) begin
      u_memory.slow_read[page_address] = page_wait;
      serial = send(assign_word(16'h0004, SIZE_4K, 1'b0, page, 40'h40), ST_OK);
      wait_read(page_address, reads_before, 4000, seen);
      if (!seen) begin
        fail($sformatf("%s: the assign never read its page, so the case was not reached", where));
        return;
      end
      reads_of(head_address, reads_before, total, refused, last_refused);
      if (total == 0 || refused != 0) begin
        fail($sformatf("%s: head %h was read %0d times with %0d refused before the page read, so the case was not reached",
                       where, head, total, refused));
      end
    end
    else begin
      saved_delay    = agent_delay[3];
      agent_delay[3] = 400;
      serial = send(reclaim_word(16'h0, SIZE_4K, page), ST_OK);
      wait_writes(page_address, 1, since, 4000, seen);
      if (!seen) begin
        fail($sformatf("%s: the reclaim never wrote its page busy", where));
        agent_delay[3] = saved_delay;
        return;
      end
      u_memory.slow_read[page_address] = page_wait;
      reads_before = reads_log.size();
      evict_set(set_of(page), batch + 1);
      wait_read(page_address, reads_before, 4000, seen);
      agent_delay[3] = saved_delay;
      if (!seen) begin
        fail($sformatf("%s: the reclaim never read its page for the unassigned step, so the case was not reached", where));
        return;
      end

      // Reclaim step 3: the heads are read after the flush and before the
      // unassigned write
      flushed_at = flush_done_at(page);
      page_read  = -1;
      for (int r = reads_before; r < reads_log.size() && page_read < 0; r++) begin
        if (reads_log[r].address == page_address) begin
          page_read = r;
        end
      end
      total   = 0;
      refused = 0;
      for (int r = reads_before; r < page_read; r++) begin
        if (reads_log[r].address == head_address && reads_log[r].accepted_at > flushed_at) begin
          total++;
          refused += reads_log[r].error;
        end
      end
      if (flushed_at < 0.0) begin
        fail($sformatf("%s: the reclaim read its page for the unassigned step before its flush ended", where));
      end
      else if (total == 0 || refused != 0) begin
        fail($sformatf("%s: head %h was read %0d times with %0d refused between the flush and the unassigned step, so the case was not reached (a reclaim reads its heads after the flush, interface specification, section 4.2)",
                       where, head, total, refused));
      end
    end

    // The fault starts, and the head's line is evicted before the commit
    u_memory.start_fault(head_address, fault_cycles, code);
    fault_at  = $realtime;
    fault_start = core_cycle;
    fault_end   = core_cycle + fault_cycles;
    evict_set(set_of(head), batch);
    foreach (evicted[n]) begin
      reads_of(evicted[n], reads_before, total, refused, last_refused);
      if (total != 1) begin
        fail($sformatf("%s: entry %h in the set of head %h was read %0d times, so the eviction is not shown", where,
                       evicted[n], head, total));
      end
    end
    early = completion_word.exists(serial) || commit_write_at(page_address, reclaim, since, commit_at);
    commit_at = -1.0;
    if (early) begin
      fail($sformatf("%s: the commit was accepted before the line of head %h was evicted, so the case was not reached",
                     where, head));
    end
    else begin
      wait_commit(page_address, reclaim, since, page_wait + 2000, commit_at);
      if (commit_at < 0.0) begin
        fail($sformatf("%s: the commit was never accepted, so the case was not reached", where));
      end
    end
    if (commit_at >= 0.0) begin
      count_read = config_read(REG_COUNT_CMDS, ST_OK);

      // The command and the packet behind it while the fault lasts
      while (u_memory.fault_active(head_address) &&
             !(completion_word.exists(serial) && completion_word.exists(count_read))) begin
        @(posedge core_clk);
      end
      if (!completion_word.exists(serial)) begin
        fail($sformatf("%s: the %s did not complete while reads of head %h failed for %0d core cycles after its commit (a head step after the commit reads no memory, interface specification, section 4.2)",
                       where, reclaim ? "reclaim" : "assign", head, fault_cycles));
      end
      if (!completion_word.exists(count_read)) begin
        fail($sformatf("%s: the configuration read sent after the commit did not complete while the fault lasted (a head step after the commit finishes while reads of its head fail, interface specification, section 4.2)",
                       where));
      end
      late = reads_after(entries, commit_at, first);
      if (late > 0) begin
        fail($sformatf("%s: %0d reads of the transition's entries after its commit at %0t, the first of %h at %0t (no read is sent after a transition's commit, interface specification, section 8.1)",
                       where, late, commit_at, reads_log[first].address, reads_log[first].accepted_at));
      end

      // The fault is still there: a read of the head fails
      if (completion_word.exists(serial) && completion_word.exists(count_read)) begin
        evict_set(set_of(head), batch + 2);
        probe = send(validate_word(16'h0004, SIZE_4K, 1'b1, head, 40'h0), ST_MEMORY_ERROR, 0);
        wait_done(probe, 2000);
        if (!u_memory.fault_active(head_address)) begin
          fail($sformatf("%s: the fault of head %h ended before the validate that shows it", where, head));
        end
        if (end_early) begin
          u_memory.end_fault(head_address);
          fault_end = core_cycle;
        end
      end
    end

    // After the fault
    while (core_cycle < fault_end) begin
      @(posedge core_clk);
    end
    drain(where);
    check_heads(where, base, page, 1, 1);
    check_owned(where, base, page, !reclaim);
    check_region(where, base, page);
    if (at_1g) begin
      void'(send(assign_word(16'h0005, SIZE_1G, 1'b0, head, 40'h4_0000), ST_OVERLAP));
    end
    else begin
      void'(send(assign_word(16'h0005, SIZE_2M, 1'b0, head, 40'h200), ST_OVERLAP));
    end
    drain(where);

    read_register(REG_COUNT_ERRORS, counted_after);
    given = r_errors_delivered + b_errors_delivered - given_before;
    if (counted_after - counted_before != 40'(given)) begin
      fail($sformatf("%s: COUNT_ERRORS rose by %0d for %0d error responses (every error response is counted, interface specification, section 8.1)",
                     where, counted_after - counted_before, given));
    end
    $display("NOTE %s: commit at %0t, %0d error responses, fault from %0t for %0d of %0d core cycles", where,
             commit_at, given, fault_at, fault_end - fault_start, fault_cycles);
  endtask

  // The 2 MiB and 1 GiB head steps of an assign and of a reclaim, each
  // meeting a fault of its head that lasts fault_cycles core cycles, or until
  // it has been shown after the completion with end_early
  task automatic test_head_fault(int fault_cycles, bit end_early);
    void'($value$plusargs("head_fault_cycles=%d", fault_cycles));
    plain_bench("head_fault set-up");
    normal_agents(5, 30);
    memory_latency_min = 4;
    memory_latency_max = 8;
    head_fault_case("head_fault, assign, 2 MiB head step", 40'h0, 40'h3C_0E06, 1'b0, 1'b0, 2'b10, 10, 1500,
                    fault_cycles, end_early);
    head_fault_case("head_fault, assign, 1 GiB head step", 40'h0, 40'h44_0E06, 1'b0, 1'b1, 2'b10, 13, 1500,
                    fault_cycles, end_early);
    head_fault_case("head_fault, reclaim, 2 MiB head step", 40'h0, 40'h48_0E06, 1'b1, 1'b0, 2'b10, 16, 1500,
                    fault_cycles, end_early);
    head_fault_case("head_fault, reclaim, 1 GiB head step", 40'h0, 40'h4C_0E06, 1'b1, 1'b1, 2'b10, 19, 1500,
                    fault_cycles, end_early);
    memory_latency_min = 20;
    memory_latency_max = 60;
  endtask

  // An error response to a reclaim's head read after its flush ends it
  // with MEMORY_ERROR and leaves the page busy, with the counts unchanged.
  // The heads were never read since the cache was emptied, so the read goes
  // to memory.
  task automatic reclaim_head_read_error(string where, bit [39:0] base, bit [39:0] page, bit at_1g,
                                         bit [1:0] response);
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
    realtime     since;

    head         = at_1g ? head_1g(page) : head_2m(page);
    head_address = entry_address(base, head);
    page_address = entry_address(base, page);
    void'(config_write(REG_TABLE_BASE, base, ST_OK));
    drain(where);
    preload_page(base, page, 16'h0004, SIZE_4K, 40'h7_4006);
    given_before = r_errors_delivered;
    since  = $realtime;
    serial = send(reclaim_word(16'h0, SIZE_4K, page), ST_MEMORY_ERROR, 0);
    wait_writes(page_address, 1, since, 4000, seen);
    reads_before = reads_log.size();
    u_memory.error_count[head_address] = 1;
    u_memory.error_code[head_address]  = response;
    wait_done(serial, 8000);
    drain(where);

    reads_of(head_address, reads_before, total, refused, last_refused);
    if (refused != 1 || total != 1) begin
      fail($sformatf("%s: head %h was read %0d times with %0d refused after the busy write, one refused read was planned (a reclaim reads its heads once, after its flush, interface specification, section 4.2)",
                     where, head, total, refused));
    end
    if (r_errors_delivered - given_before != 1) begin
      fail($sformatf("%s: %0d error responses given, expected 1", where, r_errors_delivered - given_before));
    end
    if (status_of(serial) != ST_MEMORY_ERROR) begin
      fail($sformatf("%s: the reclaim completed with status %h, expected MEMORY_ERROR for the error response to its head read before the commit (interface specification, sections 4.2 and 8.1)",
                     where, status_of(serial)));
    end
    check_owned(where, base, page, 1'b1, 1'b1);
    check_heads(where, base, page, 1, 1);
    void'(send(reclaim_word(16'h0, SIZE_4K, page), ST_OK));
    drain(where);
    check_heads(where, base, page, 0, 0);
    check_owned(where, base, page, 1'b0);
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
    int        head_errors_before;
    int        head_errors_at_c;
    int        late_at_c;
    int        refusals_at_c;

    plain_bench("count_errors set-up");
    normal_agents(5, 30);
    memory_latency_min = 20;
    memory_latency_max = 20;
    base = 40'h40_0000;
    void'(config_write(REG_TABLE_BASE, base, ST_OK));
    drain("count_errors set-up");
    read_register(REG_COUNT_ERRORS, counted_before);
    given_before       = r_errors_delivered + b_errors_delivered;
    head_errors_before = reclaim_head_errors;

    // Case a: SLVERR and DECERR planted at the 2 MiB head before the commit,
    // which the count step after it must not read
    head_fault_case("count_errors a, SLVERR at the 2 MiB count step", base, 40'h38_0E06, 1'b0, 1'b0, 2'b10, 20,
                    1500, 2500, 1'b1);
    head_fault_case("count_errors a, DECERR at the 2 MiB count step", base, 40'h3C_0E06, 1'b0, 1'b0, 2'b11, 23,
                    1500, 2500, 1'b1);

    // Case b: the other count steps of assign and reclaim, and a reclaim's
    // head reads after its flush
    head_fault_case("count_errors b, reclaim, 2 MiB count step", base, 40'h40_0E06, 1'b1, 1'b0, 2'b10, 26, 1500,
                    2500, 1'b1);
    head_fault_case("count_errors b, assign, 1 GiB count step", base, 40'h44_0E06, 1'b0, 1'b1, 2'b11, 29, 400,
                    1400, 1'b1);
    head_fault_case("count_errors b, reclaim, 1 GiB count step", base, 40'h48_0E06, 1'b1, 1'b1, 2'b11, 32, 1500,
                    2500, 1'b1);
    reclaim_head_read_error("count_errors b, reclaim, 2 MiB head read after the flush", base, 40'h54_0E06, 1'b0,
                            2'b10);
    reclaim_head_read_error("count_errors b, reclaim, 1 GiB head read after the flush", base, 40'h58_0E06, 1'b1,
                            2'b11);

    // Errors before the commit
    assign_check_error("count_errors b, assign, 2 MiB check step", base, 40'h4C_0E06);
    reclaim_clear_error("count_errors b, reclaim, unassigned step", base, 40'h50_0E06);

    read_register(REG_COUNT_ERRORS, counted_after);
    if (counted_after - counted_before != 40'(r_errors_delivered + b_errors_delivered - given_before)) begin
      fail($sformatf("count_errors: COUNT_ERRORS rose by %0d for %0d error responses (every error response is counted, interface specification, section 8.1)",
                     counted_after - counted_before, r_errors_delivered + b_errors_delivered - given_before));
    end

    // Case c: random traffic with read errors
    counted_before   = counted_after;
    given_before     = r_errors_delivered + b_errors_delivered;
    head_errors_at_c = reclaim_head_errors;
    late_at_c        = reads_after_commit;
    refusals_at_c    = status_seen[ST_MEMORY_ERROR];
    error_traffic(base, 8, 30);
    read_register(REG_COUNT_ERRORS, counted_after);
    $display("FIGURE count_errors_random_responses %0d", r_errors_delivered + b_errors_delivered - given_before);
    $display("FIGURE count_errors_reclaim_head_errors %0d", reclaim_head_errors - head_errors_at_c);
    $display("FIGURE count_errors_memory_errors %0d", status_seen[ST_MEMORY_ERROR] - refusals_at_c);
    $display("FIGURE count_errors_reads_after_commit %0d", reads_after_commit - late_at_c);
    if (counted_after - counted_before != 40'(r_errors_delivered + b_errors_delivered - given_before)) begin
      fail($sformatf("count_errors c: COUNT_ERRORS rose by %0d for %0d error responses (every error response is counted, interface specification, section 8.1)",
                     counted_after - counted_before, r_errors_delivered + b_errors_delivered - given_before));
    end
    if (reclaim_head_errors == head_errors_at_c || status_seen[ST_MEMORY_ERROR] == refusals_at_c) begin
      fail("count_errors c: the random errors met no head read of a reclaim after its flush or no step before a commit");
    end
    if (reads_after_commit != late_at_c) begin
      fail($sformatf("count_errors c: %0d reads of a transition's entries after its commit (no read is sent after a transition's commit, interface specification, section 8.1)",
                     reads_after_commit - late_at_c));
    end
    if (reclaim_head_errors == head_errors_before) begin
      fail("count_errors: no error response met a head read of a reclaim after its flush");
    end
    void'(config_write(REG_TABLE_BASE, 40'h0, ST_OK));
    drain("count_errors");
  endtask
