  // ---------------------------------------------------------------------------
  // pse_tb_copies.svh  Head copy slots, their frames and cut entries
  // ---------------------------------------------------------------------------

  // =========================================================================
  // Frames and port records
  // =========================================================================
  // Every tracker entry keeps its own copy of both heads
  function automatic int copy_slots();
    return TRACKER_DEPTH;
  endfunction

  // Validate page in region 700 whose entry lies in the given cache set.
  // Numbers from 512 carry into the region bits, which the set folds in.
  function automatic bit [39:0] spare_frame(int number, bit [7:0] set);
    return (40'h700 << 18) + (40'(number) << 9) + 40'(set ^ 8'(number) ^ 8'(number >> 9));
  endfunction

  // Log index of the first read of an entry at index from or later
  function automatic int read_from(bit [51:0] address, int from);
    for (int r = from; r < reads_log.size(); r++) begin
      if (reads_log[r].address == address) begin
        return r;
      end
    end
    return -1;
  endfunction

  // Reads of any of the entries accepted between two times
  function automatic int reads_between(bit [51:0] address [$], realtime opened, realtime closed, output realtime first);
    int count;
    count = 0;
    first = -1.0;
    foreach (reads_log[r]) begin
      if (reads_log[r].accepted_at <= opened || reads_log[r].accepted_at >= closed) begin
        continue;
      end
      foreach (address[k]) begin
        if (reads_log[r].address == address[k]) begin
          count++;
          first = (first < 0.0) ? reads_log[r].accepted_at : first;
        end
      end
    end
    return count;
  endfunction

  // The accepted write that commits a transition on its page: assigned for
  // an assign, unassigned for a reclaim
  function automatic bit commit_accepted(bit [51:0] address, bit reclaim, realtime since, output realtime at);
    at = -1.0;
    foreach (writes_unclaimed[w]) begin
      if (writes_unclaimed[w].address == address && writes_unclaimed[w].accepted_at > since &&
          writes_unclaimed[w].data[0] == !reclaim) begin
        at = writes_unclaimed[w].accepted_at;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int writes_since(bit [51:0] address, realtime since);
    int count;
    count = 0;
    foreach (writes_unclaimed[w]) begin
      count += (writes_unclaimed[w].address == address && writes_unclaimed[w].accepted_at > since);
    end
    return count;
  endfunction

  // A write of the entry presented on AW and W, with the assigned bit given
  task automatic wait_presented(bit [51:0] address, bit assigned, int limit, output bit seen);
    longint start;
    start = core_cycle;
    seen  = 1'b0;
    while (core_cycle - start < limit) begin
      @(posedge core_clk);
      #(0.1);
      if (axi_awvalid === 1'b1 && axi_awaddr == address && axi_wvalid === 1'b1 && axi_wdata[0] == assigned) begin
        seen = 1'b1;
        return;
      end
    end
  endtask

  // =========================================================================
  // core_cut e: every tracker entry index cut after its commit
  // =========================================================================
  // Rounds of at most 16 transitions, as many as the round's cache sets and
  // records allow. Transition i has the 1 GiB region 600 + i, whose head is
  // alone in cache set i. Validates with held reads keep the entries below
  // a round busy, so the round takes the indices above them. The step of
  // each transition that commits it misses with a slow read. Once every
  // such read has gone, AR is held and two validates fill the read queue,
  // which stops every lookup for want of read credits, although a count
  // step reads nothing. The commits then land, no count step can look up,
  // and one core reset cuts them all.
  // The last four of a round are reclaims. A reclaim's page and 2 MiB head
  // share a set whose other three ways are held by validates, so its head
  // read takes the page's way and its unassigned step misses.
  bit index_cut [int];

  function automatic bit [39:0] index_head_1g(int index);
    return 40'(16'h600 + index) << 18;
  endfunction

  // The 2 MiB head of transition index, in the given cache set
  function automatic bit [39:0] index_head_2m(int index, bit [7:0] set);
    return index_head_1g(index) + (40'(set ^ 8'(index)) << 9);
  endfunction

  task automatic cut_index_round(int round, int low, int count, int reclaims_wanted);
    int          page_wait;
    int          first_wait;
    int          clear_wait;
    int          hold_wait;
    int          short_wait;
    int          free_above;
    int          shorts;
    int          reclaims;
    bit          holders_below;
    bit          reclaim      [16];
    bit [39:0]   page         [16];
    bit [51:0]   page_address [16];
    bit [51:0]   head_2m_address [16];
    bit [51:0]   head_1g_address [16];
    bit [127:0]  before_2m    [16];
    bit [127:0]  before_1g    [16];
    int unsigned serial       [16];
    int          entry        [16];
    int          page_reads   [16];
    bit          issued       [16];
    realtime     commit_at    [16];
    bit [39:0]   below        [$];
    int          below_wait   [$];
    int unsigned below_serial [$];
    bit [39:0]   holder       [$];
    bit [39:0]   helper       [2];
    bit [51:0]   address;
    int          scanned;
    int          from;
    int          ready;
    int          committed;
    int          written;
    realtime     since;
    realtime     held_at;
    realtime     found_at;
    realtime     first_commit;
    realtime     last_commit;
    longint      start;
    string       where;

    where      = $sformatf("core_cut e, tracker entries %0d to %0d", low, low + count - 1);
    page_wait  = 600;
    first_wait = 100;
    clear_wait = 400;
    hold_wait  = 8000;
    short_wait = 250;

    // With no entry free above the round, two validates below it end early
    // and leave their entries to the validates that fill the read queue
    free_above    = TRACKER_DEPTH - low - count;
    shorts        = (free_above < 2) ? 2 : 0;
    reclaims      = reclaims_wanted;
    holders_below = (low - shorts >= 3 * reclaims);
    if (!holders_below && free_above < 3 * reclaims + 2) begin
      reclaims      = 0;
      holders_below = 1'b1;
    end
    if (low < shorts || count > 16) begin
      fail($sformatf("%s: no room for the validates that the round needs", where));
      return;
    end

    // Transitions, the reclaims last
    for (int k = 0; k < count; k++) begin
      reclaim[k] = (k >= count - reclaims);
      if (reclaim[k]) begin
        page[k] = index_head_2m(low + k, 8'h80 + 8'(k - count + reclaims)) + 40'h100;
        preload_page(40'h0, page[k], 16'h0E00 + 16'(low + k), SIZE_4K, 40'hA_1006 + 40'(low + k));
      end
      else begin
        page[k] = index_head_2m(low + k, 8'h40 + 8'(k)) + 40'h20;
      end
      page_address[k]    = entry_address(40'h0, page[k]);
      head_2m_address[k] = entry_address(40'h0, head_2m(page[k]));
      head_1g_address[k] = entry_address(40'h0, head_1g(page[k]));
      before_2m[k]       = memory_peek(head_2m_address[k]);
      before_1g[k]       = memory_peek(head_1g_address[k]);
      u_memory.slow_read[page_address[k]] = reclaim[k] ? first_wait : page_wait;
      entry[k]      = -1;
      page_reads[k] = 0;
      issued[k]     = 1'b0;
      commit_at[k]  = -1.0;
    end

    // Validates below the round: the short ones, the holders of the
    // reclaims' sets when there are enough, then the rest
    for (int n = 0; n < low; n++) begin
      if (n < shorts) begin
        below.push_back(spare_frame(64 * round + n, 8'hC2 + 8'(n)));
        below_wait.push_back(short_wait);
      end
      else if (holders_below && n - shorts < 3 * reclaims) begin
        below.push_back(spare_frame(64 * round + n, 8'h80 + 8'((n - shorts) / 3)));
        below_wait.push_back(hold_wait);
      end
      else begin
        below.push_back(spare_frame(64 * round + n, 8'hA0 + 8'(n % 32)));
        below_wait.push_back(hold_wait);
      end
    end
    if (!holders_below) begin
      for (int h = 0; h < 3 * reclaims; h++) begin
        holder.push_back(spare_frame(64 * round + 48 + h, 8'h80 + 8'(h / 3)));
      end
    end
    helper[0] = spare_frame(64 * round + 62, 8'hC0);
    helper[1] = spare_frame(64 * round + 63, 8'hC1);

    from = reads_log.size();
    foreach (below[n]) begin
      u_memory.slow_read[entry_address(40'h0, below[n])] = below_wait[n];
      below_serial.push_back(send(validate_word(16'h0C02, SIZE_4K, 1'b1, below[n], 40'h0)));
    end
    start = core_cycle;
    ready = 0;
    while (ready < below.size() && core_cycle - start < 4000) begin
      @(posedge core_clk);
      ready = 0;
      foreach (below[n]) begin
        ready += (read_from(entry_address(40'h0, below[n]), from) >= 0);
      end
    end
    if (ready < below.size()) begin
      fail($sformatf("%s: %0d of the %0d validates below the round had read", where, ready, below.size()));
    end

    since   = $realtime;
    scanned = reads_log.size();
    for (int k = 0; k < count; k++) begin
      if (reclaim[k]) begin
        serial[k] = send(reclaim_word(16'h0, SIZE_4K, page[k]));
      end
      else begin
        serial[k] = send(assign_word(16'h0E00 + 16'(low + k), SIZE_4K, 1'b0, page[k], 40'hA_0006 + 40'(low + k)));
      end
    end
    foreach (holder[h]) begin
      u_memory.slow_read[entry_address(40'h0, holder[h])] = hold_wait;
      void'(send(validate_word(16'h0C02, SIZE_4K, 1'b1, holder[h], 40'h0)));
    end

    // Every commit step issued, its entry known by arid. A reclaim's page
    // read of its unassigned step is made slow once its first has gone.
    start = core_cycle;
    ready = 0;
    while (core_cycle - start < 6000) begin
      @(posedge core_clk);
      #(0.1);
      while (scanned < reads_log.size()) begin
        address = reads_log[scanned].address;
        for (int k = 0; k < count; k++) begin
          if (address != page_address[k] && address != head_2m_address[k] && address != head_1g_address[k]) begin
            continue;
          end
          if (entry[k] < 0) begin
            entry[k] = reads_log[scanned].id;
          end
          else if (entry[k] != reads_log[scanned].id) begin
            fail($sformatf("%s: seq %0d read %h with arid %0d, its first read had arid %0d", where, serial[k], address,
                           reads_log[scanned].id, entry[k]));
          end
          if (address == page_address[k]) begin
            page_reads[k]++;
            if (reclaim[k] && page_reads[k] == 1) begin
              u_memory.slow_read[address] = clear_wait;
            end
            issued[k] = (page_reads[k] == (reclaim[k] ? 2 : 1));
          end
        end
        scanned++;
      end
      ready = 0;
      for (int k = 0; k < count; k++) begin
        ready += issued[k];
      end
      foreach (below_serial[n]) begin
        ready += (n < shorts && completion_word.exists(below_serial[n]));
      end
      if (ready == count + shorts) begin
        break;
      end
    end
    if (ready < count + shorts) begin
      fail($sformatf("%s: %0d of %0d commit steps had issued their reads, and %0d short validates were due", where,
                     ready, count, shorts));
    end

    // Hold AR and fill the read queue
    arready_percent = 0;
    wait_core(2);
    foreach (helper[n]) begin
      void'(send(validate_word(16'h0C03, SIZE_4K, 1'b1, helper[n], 40'h0)));
    end
    start = core_cycle;
    while (!(axi_arvalid === 1'b1 && axi_araddr == entry_address(40'h0, helper[0])) && core_cycle - start < 400) begin
      @(posedge core_clk);
    end
    if (core_cycle - start >= 400) begin
      fail($sformatf("%s: the read of the first validate that fills the read queue was never presented", where));
    end
    wait_core(16);
    held_at = $realtime;

    // Every commit, then time for any count lookup
    committed = 0;
    start     = core_cycle;
    while (committed < count && core_cycle - start < 4000) begin
      @(posedge core_clk);
      #(0.1);
      for (int k = 0; k < count; k++) begin
        if (commit_at[k] < 0.0 && commit_accepted(page_address[k], reclaim[k], since, found_at)) begin
          commit_at[k] = found_at;
          committed++;
        end
      end
    end
    wait_core(32);
    written      = 0;
    first_commit = $realtime;
    last_commit  = 0.0;
    for (int k = 0; k < count; k++) begin
      if (commit_at[k] < 0.0) begin
        fail($sformatf("%s: seq %0d never committed", where, serial[k]));
        continue;
      end
      if (commit_at[k] < held_at) begin
        fail($sformatf("%s: seq %0d committed at %0t, before every lookup was held at %0t", where, serial[k],
                       commit_at[k], held_at));
      end
      first_commit = (commit_at[k] < first_commit) ? commit_at[k] : first_commit;
      last_commit  = (commit_at[k] > last_commit) ? commit_at[k] : last_commit;
      if (writes_since(head_2m_address[k], since) > 0 || writes_since(head_1g_address[k], since) > 0) begin
        fail($sformatf("%s: seq %0d wrote a head before the reset", where, serial[k]));
        written++;
      end
    end
    $display("NOTE core_cut e: tracker entries %0d to %0d, lookups held %0d core cycles after the round began, %0d assigns and %0d reclaims committed from %0d core cycles later over %0d, %0d wrote a head",
             low, low + count - 1, $rtoi((held_at - since) / core_period_ns), count - reclaims, reclaims,
             $rtoi((first_commit - held_at) / core_period_ns), $rtoi((last_commit - first_commit) / core_period_ns),
             written);
    reset_pulse(RESET_CORE, MIN_RESET_NS, 0.0, 1'b0);
    arready_percent = 100;

    // The held reads that the reset dropped are disarmed
    u_memory.slow_read.delete();

    for (int k = 0; k < count; k++) begin
      if (memory_peek(head_2m_address[k]) != before_2m[k] || memory_peek(head_1g_address[k]) != before_1g[k]) begin
        fail($sformatf("%s: a head of seq %0d was written before the reset acted", where, serial[k]));
        continue;
      end
      if (entry[k] != low + k) begin
        fail($sformatf("%s: seq %0d had tracker entry %0d, the round needs entry %0d", where, serial[k], entry[k],
                       low + k));
        continue;
      end
      if (commit_at[k] >= 0.0) begin
        index_cut[entry[k]] = 1'b1;
      end
    end
    settle(where, 40);

    for (int k = 0; k < count; k++) begin
      expect_cut(where, serial[k], CUT_COMMITTED);
      check_heads(where, 40'h0, page[k], reclaim[k] ? 0 : 1, reclaim[k] ? 0 : 1);
      check_owned(where, 40'h0, page[k], !reclaim[k]);
      if (reclaim[k]) begin
        void'(send(reclaim_word(16'h0, SIZE_4K, page[k]), ST_NOT_ASSIGNED));
      end
      else begin
        void'(send(assign_word(16'h0E00 + 16'(low + k), SIZE_4K, 1'b0, page[k], 40'hA_0006 + 40'(low + k)),
                   ST_ALREADY_ASSIGNED));
      end
    end
    drain(where);
  endtask

  task automatic cut_every_index();
    int low;
    int count;
    int round;

    index_cut.delete();
    low   = 0;
    round = 0;
    while (low < TRACKER_DEPTH) begin
      count = (copy_slots() < 16) ? copy_slots() : 16;
      if (count > TRACKER_DEPTH - low) begin
        count = TRACKER_DEPTH - low;
      end
      if (low == 0 && TRACKER_DEPTH - count < 2) begin
        count = TRACKER_DEPTH - 2;
      end
      cut_index_round(round, low, count, (count >= 8) ? 4 : 0);
      low += count;
      round++;
    end
    for (int i = 0; i < TRACKER_DEPTH; i++) begin
      if (!index_cut.exists(i)) begin
        fail($sformatf("core_cut e: tracker entry %0d never held a transition cut between its commit and its head writes",
                       i));
      end
    end
    $display("NOTE core_cut e: %0d of %0d tracker entries cut between the commit and the head writes, in %0d rounds",
             index_cut.size(), TRACKER_DEPTH, round);
  endtask

  // =========================================================================
  // copy_wait: every head copy slot taken
  // =========================================================================
  // Assigns with slow page reads take every slot. A 4 KiB and a 2 MiB assign
  // and a 4 KiB reclaim sent then must wait for a slot before any head read,
  // while a 1 GiB assign and validates behind them are taken and complete.
  function automatic bit [39:0] slot_region(int number);
    return 40'(16'h640 + number) << 18;
  endfunction

  task automatic test_copy_wait();
    bit [39:0]   base;
    int          slots;
    int          slot_wait;
    bit [39:0]   holder_page  [TRACKER_DEPTH];
    int unsigned holder       [TRACKER_DEPTH];
    bit [39:0]   page_4k;
    bit [39:0]   page_2m;
    bit [39:0]   page_reclaim;
    bit [39:0]   page_1g;
    bit [39:0]   validate_page [6];
    int unsigned assign_4k;
    int unsigned assign_2m;
    int unsigned reclaim_4k;
    int unsigned assign_1g;
    int unsigned validate [6];
    bit [51:0]   heads_4k      [$];
    bit [51:0]   heads_2m      [$];
    bit [51:0]   heads_reclaim [$];
    bit [51:0]   probe         [$];
    int          from;
    int          ready;
    int          late;
    int          page_read;
    realtime     full_at;
    realtime     first_release;
    realtime     first;
    realtime     first_4k;
    longint      start;
    string       where;

    where     = "copy_wait, every head copy in use";
    base      = 40'hA0_0000;
    slots     = copy_slots();
    slot_wait = 1200;

    // The case needs 10 entries beside the slots, which a copy per entry
    // never leaves
    if (TRACKER_DEPTH - slots < 10) begin
      $display("NOTE copy_wait: not run, %0d tracker entries leave %0d beside %0d head copy slots and the case needs 10",
               TRACKER_DEPTH, TRACKER_DEPTH - slots, slots);
      return;
    end
    plain_bench(where);
    normal_agents(2, 8);
    memory_latency_min = 16;
    memory_latency_max = 16;
    void'(config_write(REG_TABLE_BASE, base, ST_OK));
    drain(where);

    // Slot holders: heads in sets 40 + h and 60 + h, pages in 70 + h
    from = reads_log.size();
    for (int h = 0; h < slots; h++) begin
      holder_page[h] = slot_region(h) + (40'h20 << 9) + 40'h10;
      u_memory.slow_read[entry_address(base, holder_page[h])] = slot_wait;
      holder[h] = send(assign_word(16'h0C10, SIZE_4K, 1'b0, holder_page[h], 40'hB_0006 + 40'(h)), ST_OK);
    end
    start = core_cycle;
    ready = 0;
    while (ready < slots && core_cycle - start < 3000) begin
      @(posedge core_clk);
      ready = 0;
      for (int h = 0; h < slots; h++) begin
        ready += (read_from(entry_address(base, holder_page[h]), from) >= 0);
      end
    end
    if (ready < slots) begin
      fail($sformatf("%s: %0d of %0d assigns had taken a slot and read their page", where, ready, slots));
    end
    full_at = $realtime;

    // Commands sent with every slot taken
    page_4k      = slot_region(16) + (40'h25 << 9) + 40'h33;
    page_2m      = slot_region(17) + (40'h37 << 9);
    page_reclaim = slot_region(18) + (40'h29 << 9) + 40'h11;
    page_1g      = slot_region(19);
    preload_page(base, page_reclaim, 16'h0C20, SIZE_4K, 40'hB_2011);
    for (int j = 0; j < 6; j++) begin
      validate_page[j] = slot_region(20) + (40'(8'h10 + j) << 9) + 40'(j);
      preload_page(base, validate_page[j], 16'h0C30, SIZE_4K, 40'hB_3000 + 40'(j));
    end
    assign_4k  = send(assign_word(16'h0C11, SIZE_4K, 1'b0, page_4k, 40'hB_1033), ST_OK);
    assign_2m  = send(assign_word(16'h0C12, SIZE_2M, 1'b0, page_2m, 40'hB_1200), ST_OK);
    reclaim_4k = send(reclaim_word(16'h0, SIZE_4K, page_reclaim), ST_OK);
    assign_1g  = send(assign_word(16'h0C13, SIZE_1G, 1'b0, page_1g, 40'hC_0000), ST_OK);
    for (int j = 0; j < 6; j++) begin
      validate[j] = send(toggling_validate(base, validate_page[j], 1'b1), ST_OK);
    end

    // A holder completes, and frees its slot, once its last write, that of
    // its 1 GiB head, is accepted
    first_release = -1.0;
    start         = core_cycle;
    while (first_release < 0.0 && core_cycle - start < 4000) begin
      @(posedge core_clk);
      #(0.1);
      foreach (writes_unclaimed[w]) begin
        for (int h = 0; h < slots; h++) begin
          if (writes_unclaimed[w].address == entry_address(base, head_1g(holder_page[h])) &&
              writes_unclaimed[w].accepted_at > full_at &&
              (first_release < 0.0 || writes_unclaimed[w].accepted_at < first_release)) begin
            first_release = writes_unclaimed[w].accepted_at;
          end
        end
      end
    end
    if (first_release < 0.0) begin
      fail($sformatf("%s: no assign holding a slot completed", where));
      first_release = $realtime;
    end
    drain(where);

    // Taken meanwhile
    probe.delete();
    probe.push_back(assign_1g);
    foreach (validate[j]) begin
      probe.push_back(validate[j]);
    end
    foreach (probe[p]) begin
      if (!completion_at.exists(probe[p]) || completion_at[probe[p]] >= first_release) begin
        fail($sformatf("%s: seq %0d, which needs no copy, did not complete while every slot was taken", where,
                       probe[p]));
      end
    end

    // No head read while waiting, and the first free slot taken at once
    heads_4k.push_back(entry_address(base, head_1g(page_4k)));
    heads_4k.push_back(entry_address(base, head_2m(page_4k)));
    heads_4k.push_back(entry_address(base, page_4k));
    heads_2m.push_back(entry_address(base, head_1g(page_2m)));
    heads_2m.push_back(entry_address(base, page_2m));
    heads_reclaim.push_back(entry_address(base, head_1g(page_reclaim)));
    heads_reclaim.push_back(entry_address(base, head_2m(page_reclaim)));
    late = reads_between(heads_4k, full_at, first_release, first) +
           reads_between(heads_2m, full_at, first_release, first) +
           reads_between(heads_reclaim, full_at, first_release, first);
    if (late > 0) begin
      fail($sformatf("%s: %0d head reads of the commands waiting for a slot before the first slot was free at %0t (interface specification, section 7.2)",
                     where, late, first_release));
    end
    if (reads_between(heads_4k, first_release, first_release + 200 * core_period_ns, first_4k) == 0) begin
      fail($sformatf("%s: the waiting 4 KiB assign did not read its heads within 200 core cycles of the first free slot at %0t",
                     where, first_release));
    end
    probe.delete();
    probe.push_back(entry_address(base, page_reclaim));
    page_read = reads_between(probe, full_at, first_release, first);
    if (page_read == 0) begin
      fail($sformatf("%s: the reclaim made no page step while every slot was taken", where));
    end
    $display("NOTE copy_wait: %0d slots held for %0d core cycles, 3 commands waited, 7 were taken meanwhile, the first waiting assign read %0d core cycles after a slot was free",
             slots, $rtoi((first_release - full_at) / core_period_ns), $rtoi((first_4k - first_release) / core_period_ns));
  endtask

  // =========================================================================
  // copy_frames: count steps that take the copy, for each frame case
  // =========================================================================
  // The commit write is held on AW while six misses evict the line of the
  // head that the first count step looks up, so that count step and any
  // after it take the copy. The counters show which lookups hit.
  function automatic bit [39:0] frame_case_page(int shape, int number);
    bit [39:0] head;
    head = 40'(16'h660 + number) << 18;
    case (shape)
      0:       return head + (40'h31 << 9);
      1:       return head;
      default: return head + 40'h5;
    endcase
  endfunction

  task automatic copy_frame_case(int shape, bit reclaim, bit [39:0] base);
    int          number;
    int          hits_expected;
    int          misses_expected;
    bit [39:0]   page;
    bit [51:0]   page_address;
    bit [51:0]   entries [3];
    bit [7:0]    evict_in;
    bit [39:0]   hits_before;
    bit [39:0]   misses_before;
    bit [39:0]   hits_after;
    bit [39:0]   misses_after;
    int unsigned serial;
    int unsigned miss;
    bit          seen;
    realtime     since;
    realtime     at;
    string       where;

    number = 2 * shape + reclaim;
    page   = frame_case_page(shape, number);
    case (shape)
      0:       where = "the page is its own 2 MiB head";
      1:       where = "the page is its own 1 GiB head";
      default: where = "the 2 MiB head is the 1 GiB head";
    endcase
    where = $sformatf("copy_frames, %s where %s", reclaim ? "reclaim" : "assign", where);

    // Hits and misses of the transition's steps, before the six evictions
    hits_expected   = (shape == 2) ? 1 + reclaim : 2 + reclaim;
    misses_expected = (shape == 2) ? 4 : 3;
    evict_in        = set_of((shape == 2) ? head_1g(page) : page);
    page_address    = entry_address(base, page);
    entries[0]      = page_address;
    entries[1]      = entry_address(base, head_2m(page));
    entries[2]      = entry_address(base, head_1g(page));

    // A TABLE_BASE write empties the cache
    void'(config_write(REG_TABLE_BASE, base, ST_OK));
    drain(where);
    if (reclaim) begin
      preload_page(base, page, 16'h0C40 + 16'(number), SIZE_4K, 40'hB_4006 + 40'(number));
    end
    read_register(REG_COUNT_HITS, hits_before);
    read_register(REG_COUNT_MISSES, misses_before);

    since = $realtime;
    if (!reclaim) begin
      awready_percent = 0;
      serial = send(assign_word(16'h0C40 + 16'(number), SIZE_4K, 1'b0, page, 40'hB_4006 + 40'(number)), ST_OK);
    end
    else begin
      serial = send(reclaim_word(16'h0, SIZE_4K, page), ST_OK);
      wait_writes(page_address, 1, since, 4000, seen);
      if (!seen) begin
        fail($sformatf("%s: the busy entry was never written", where));
      end
      awready_percent = 0;
    end
    wait_presented(page_address, !reclaim, 4000, seen);
    if (!seen) begin
      fail($sformatf("%s: the write that commits the transition was never presented", where));
      awready_percent = 100;
      drain(where);
      return;
    end

    for (int e = 0; e < 6; e++) begin
      miss = send(validate_word(16'h0C50, SIZE_4K, 1'b1, spare_frame(200 + 8 * number + e, evict_in), 40'h0),
                  ST_NOT_ASSIGNED);
      wait_done(miss);
    end
    if (commit_accepted(page_address, reclaim, since, at)) begin
      fail($sformatf("%s: the commit was accepted at %0t while AW was held", where, at));
    end
    awready_percent = 100;
    wait_done(serial);
    drain(where);

    read_register(REG_COUNT_HITS, hits_after);
    read_register(REG_COUNT_MISSES, misses_after);
    if (hits_after - hits_before != hits_expected || misses_after - misses_before != misses_expected + 6) begin
      fail($sformatf("%s: %0d hits and %0d misses, expected %0d and %0d with every count step after the eviction taking the copy (interface specification, section 4.2)",
                     where, hits_after - hits_before, misses_after - misses_before, hits_expected, misses_expected + 6));
    end
    foreach (entries[i]) begin
      if (memory_peek(entries[i]) != model.peek(entries[i])) begin
        fail($sformatf("%s: entry %h is %h in memory, the model holds %h", where, entries[i], memory_peek(entries[i]),
                       model.peek(entries[i])));
      end
    end
    check_heads(where, base, page, reclaim ? 0 : 1, reclaim ? 0 : 1);
    check_owned(where, base, page, !reclaim);
  endtask

  task automatic test_copy_frames();
    plain_bench("copy_frames set-up");
    normal_agents(2, 8);
    memory_latency_min = 16;
    memory_latency_max = 16;
    for (int shape = 0; shape < 3; shape++) begin
      copy_frame_case(shape, 1'b0, 40'hA0_0000);
      copy_frame_case(shape, 1'b1, 40'hA0_0000);
    end
    $display("NOTE copy_frames: 6 transitions whose count steps took the copy after the eviction of their head");
  endtask

  // =========================================================================
  // copy_slots: both copies of every slot, the 1 GiB copy taken at once
  // =========================================================================
  // Slot s serves an assign and then a reclaim of one page while assigns
  // with held page reads keep slots 0 to s - 1, since a transition takes the
  // first free slot. Even slots take a page whose 2 MiB head is its 1 GiB
  // head, odd slots a page that is its own heads. The commit write is held
  // on AW while six misses evict the head's line, so both count steps take
  // the copy. The 2 MiB count step loads the 1 GiB copy that the next count
  // step takes, as soon as the pipeline lets it. A validate of the head must
  // then read it from memory, which shows that no count step wrote the line.
  function automatic bit [39:0] slot_case_head(int slot);
    return 40'(16'h680 + slot) << 18;
  endfunction

  function automatic bit [39:0] slot_case_page(int slot);
    return slot_case_head(slot) + ((slot % 2 == 0) ? 40'h45 : 40'h0);
  endfunction

  // Holders take regions above those of the slots, with the 1 GiB head in
  // set B0 + h and the 2 MiB head and page in sets below 80, clear of the
  // slots' heads in sets 80 to AD
  function automatic bit [39:0] slot_holder_page(int holder);
    return (40'(16'h6B0 + holder) << 18) + (40'hF0 << 9) + 40'h20;
  endfunction

  task automatic copy_slot_case(int slot, bit reclaim, bit [39:0] base, inout int spacing [$]);
    bit          own_heads;
    bit [39:0]   head;
    bit [39:0]   page;
    bit [51:0]   head_address;
    bit [51:0]   page_address;
    bit [51:0]   entries [2];
    int unsigned serial;
    int unsigned miss;
    int unsigned probe;
    int          writes_expected;
    int          from;
    bit          seen;
    longint      start;
    longint      head_writes [$];
    realtime     since;
    realtime     at;
    string       where;

    own_heads    = (slot % 2 == 1);
    head         = slot_case_head(slot);
    page         = slot_case_page(slot);
    head_address = entry_address(base, head);
    page_address = entry_address(base, page);
    entries[0]   = page_address;
    entries[1]   = head_address;
    where = $sformatf("copy_slots, slot %0d, %s of a page that is %s", slot, reclaim ? "reclaim" : "assign",
                      own_heads ? "its own heads" : "not a head");

    // Commit write held on AW
    since = $realtime;
    if (!reclaim) begin
      awready_percent = 0;
      serial = send(assign_word(16'h0C60 + 16'(slot), SIZE_4K, 1'b0, page, 40'hB_6006 + 40'(slot)), ST_OK);
    end
    else begin
      serial = send(reclaim_word(16'h0, SIZE_4K, page), ST_OK);
      wait_writes(page_address, 1, since, 4000, seen);
      if (!seen) begin
        fail($sformatf("%s: the busy entry was never written", where));
      end
      awready_percent = 0;
    end
    wait_presented(page_address, !reclaim, 4000, seen);
    if (!seen) begin
      fail($sformatf("%s: the write that commits the transition was never presented", where));
      awready_percent = 100;
      wait_done(serial);
      return;
    end

    // Head line evicted
    for (int e = 0; e < 6; e++) begin
      miss = send(validate_word(16'h0C50, SIZE_4K, 1'b1, spare_frame(256 + 16 * slot + 8 * reclaim + e, set_of(head)),
                                40'h0), ST_NOT_ASSIGNED);
      wait_done(miss);
    end
    if (commit_accepted(page_address, reclaim, since, at)) begin
      fail($sformatf("%s: the commit was accepted at %0t while AW was held", where, at));
    end

    // Count steps, with the core cycle of each head write handshake. AW is
    // opened just after an edge, so that the memory raises awready at the next
    // one and the first handshake falls inside the watch.
    @(posedge core_clk);
    #(0.1);
    awready_percent = 100;
    start = core_cycle;
    while (!completion_word.exists(serial) && core_cycle - start < 4000) begin
      @(posedge core_clk);
      #(0.1);
      if (axi_awvalid === 1'b1 && axi_awready === 1'b1 && axi_awaddr == head_address) begin
        head_writes.push_back(core_cycle);
      end
    end
    if (!completion_word.exists(serial)) begin
      fail($sformatf("%s: no completion within 4000 core cycles of the commit", where));
      return;
    end
    writes_expected = own_heads ? 3 : 2;
    if (head_writes.size() != writes_expected) begin
      fail($sformatf("%s: %0d writes of head %h after the commit was released, expected %0d", where,
                     head_writes.size(), head, writes_expected));
    end
    else begin
      spacing.push_back(int'(head_writes[writes_expected - 1] - head_writes[writes_expected - 2]));
    end

    // The line was not written back, so the head is read again
    from  = reads_log.size();
    probe = send(validate_word(16'h0C50, SIZE_4K, 1'b1, head, 40'h0),
                 (own_heads && !reclaim) ? ST_WRONG_OWNER : ST_NOT_ASSIGNED);
    wait_done(probe);
    if (read_from(head_address, from) < 0) begin
      fail($sformatf("%s: a validate of head %h after the transition hit, so a count step wrote its line and did not take the copy (interface specification, section 4.2)",
                     where, head));
    end

    foreach (entries[i]) begin
      if (memory_peek(entries[i]) != model.peek(entries[i])) begin
        fail($sformatf("%s: entry %h is %h in memory, the model holds %h", where, entries[i], memory_peek(entries[i]),
                       model.peek(entries[i])));
      end
    end
    check_heads(where, base, page, reclaim ? 0 : 1, reclaim ? 0 : 1);
    check_owned(where, base, page, !reclaim);
  endtask

  task automatic test_copy_slots();
    bit [39:0]   base;
    int          slots;
    int          served;
    bit [39:0]   holder_page [TRACKER_DEPTH];
    bit [51:0]   holder_address [TRACKER_DEPTH];
    int unsigned holder [TRACKER_DEPTH];
    int          spacing [$];
    int          from;
    bit          seen;
    string       where;

    where  = "copy_slots";
    slots  = copy_slots();
    served = (TRACKER_DEPTH - 2 < slots) ? TRACKER_DEPTH - 2 : slots;
    plain_bench(where);
    normal_agents(2, 8);
    memory_latency_min = 16;
    memory_latency_max = 16;
    base = 40'hA0_0000;
    void'(config_write(REG_TABLE_BASE, base, ST_OK));
    drain(where);

    for (int s = 0; s < served; s++) begin
      copy_slot_case(s, 1'b0, base, spacing);
      copy_slot_case(s, 1'b1, base, spacing);
      for (int h = 0; h < s; h++) begin
        if (completion_word.exists(holder[h])) begin
          fail($sformatf("%s: the assign holding slot %0d completed before slot %0d was served", where, h, s));
        end
      end
      if (s == served - 1) begin
        break;
      end

      // Slot s held from here on
      holder_page[s]    = slot_holder_page(s);
      holder_address[s] = entry_address(base, holder_page[s]);
      from = reads_log.size();
      u_memory.slow_read[holder_address[s]] = 1000000;
      holder[s] = send(assign_word(16'h0C70, SIZE_4K, 1'b0, holder_page[s], 40'hB_7006 + 40'(s)), ST_OK);
      wait_read(holder_address[s], from, 2000, seen);
      if (!seen) begin
        fail($sformatf("%s: the assign that holds slot %0d never read its page", where, s));
      end
    end

    // Holders released
    for (int h = 0; h < served - 1; h++) begin
      u_memory.answer_now(holder_address[h]);
    end
    drain(where);
    for (int h = 0; h < served - 1; h++) begin
      check_heads(where, base, holder_page[h], 1, 1);
      check_owned(where, base, holder_page[h], 1'b1);
    end
    spacing.sort();
    if (spacing.size() > 0) begin
      $display("NOTE copy_slots: slots 0 to %0d each served an assign and a reclaim whose count steps took both copies, the 1 GiB count write %0d to %0d core cycles after the 2 MiB one",
               served - 1, spacing[0], spacing[spacing.size() - 1]);
    end
  endtask

  // =========================================================================
  // copy_deadlock: reclaims holding a set while assigns take every copy
  // =========================================================================
  // Four reclaims hold the four ways of set 35 and sixteen assigns, whose
  // 1 GiB heads all lie in set 35, are sent right behind them. With fewer
  // head copies than entries the assigns take every copy and wait for a way,
  // while the reclaims wait for a copy after their flush. The test keeps its
  // own limit so that a deadlock fails the run instead of hanging it.
  function automatic bit [39:0] set_35_page(int region, bit [17:0] offset);
    return (40'(16'h35 + 16'(256 * region)) << 18) + 40'(offset);
  endfunction

  // Entries of a page and its heads cleared, and the cache emptied
  task automatic forget_pages(bit [39:0] pages [$], string where);
    foreach (pages[p]) begin
      preload(entry_address(40'h0, pages[p]), '0);
      preload(entry_address(40'h0, head_2m(pages[p])), '0);
      preload(entry_address(40'h0, head_1g(pages[p])), '0);
    end
    void'(config_write(REG_TABLE_BASE, 40'h0, ST_OK));
    drain(where);

    // Memory back at its power-on latency for the tests that follow
    memory_latency_min = 20;
    memory_latency_max = 60;
  endtask

  task automatic test_copy_deadlock();
    bit [39:0]   reclaimed [4];
    bit [39:0]   assigned  [16];
    bit [39:0]   touched   [$];
    int unsigned serial    [$];
    int          limit;
    int          done;
    longint      start;
    longint      last;
    string       where;

    where = "copy_deadlock";
    limit = 20000;
    plain_bench(where);
    normal_agents(2, 8);
    memory_latency_min   = 160;
    memory_latency_max   = 160;
    latency_from_arvalid = 1'b1;

    // Reclaimed pages, each in set 35 and its own 1 GiB region
    for (int k = 0; k < 4; k++) begin
      reclaimed[k] = set_35_page(20 + k, 18'h201);
      touched.push_back(reclaimed[k]);
      wait_done(send(assign_word(16'h0001, SIZE_4K, 1'b0, reclaimed[k], 40'hD_0000 + 40'(k)), ST_OK));
    end
    for (int i = 0; i < 16; i++) begin
      assigned[i] = set_35_page(i + 1, 18'h605);
      touched.push_back(assigned[i]);
    end
    void'(config_write(REG_TABLE_BASE, 40'h0, ST_OK));
    drain(where);

    // Twenty transitions back to back
    foreach (reclaimed[k]) begin
      serial.push_back(send(reclaim_word(16'h0, SIZE_4K, reclaimed[k]), ST_OK));
    end
    foreach (assigned[i]) begin
      serial.push_back(send(assign_word(16'h0002, SIZE_4K, 1'b0, assigned[i], 40'hD_1000 + 40'(i)), ST_OK));
    end
    start = core_cycle;
    last  = start;
    done  = 0;
    while (done < serial.size() && core_cycle - start < limit) begin
      @(posedge core_clk);
      done = 0;
      foreach (serial[s]) begin
        done += completion_word.exists(serial[s]);
      end
      last = core_cycle;
    end
    if (done < serial.size()) begin
      fail($sformatf("%s: %0d of the 4 reclaims and 16 assigns completed within %0d core cycles, the rest are deadlocked on the head copies (interface specification, section 4.2)",
                     where, done, limit));
      return;
    end
    drain(where);
    foreach (touched[p]) begin
      check_owned(where, 40'h0, touched[p], p >= 4);
    end
    $display("NOTE copy_deadlock: 4 reclaims holding set 35 and 16 assigns with 1 GiB heads in set 35 completed within %0d core cycles",
             last - start);
    forget_pages(touched, where);
  endtask

  // =========================================================================
  // copy_wait_bound and copy_miss_rate: a long stream of cold assigns
  // =========================================================================
  // Every assign of the stream has its own 1 GiB region, so all of its head
  // and page reads miss and no two transitions overlap.
  function automatic bit [39:0] stream_page(int index);
    return (40'(index + 1) << 18) + 40'h401 + 40'((37 * index) % 255);
  endfunction

  task automatic cold_assign_stream(string where, int count, output int unsigned serial [$], output int first_read);
    plain_bench(where);
    normal_agents(2, 8);
    memory_latency_min   = 160;
    memory_latency_max   = 160;
    latency_from_arvalid = 1'b1;
    void'(config_write(REG_TABLE_BASE, 40'h0, ST_OK));
    drain(where);

    serial.delete();
    first_read = reads_log.size();
    for (int i = 0; i < count; i++) begin
      serial.push_back(send(assign_word(16'h0001, SIZE_4K, 1'b0, stream_page(i), 40'hE_0000 + 40'(i)), ST_OK));
    end
    drain(where);
  endtask

  task automatic forget_stream(int count, string where);
    bit [39:0] pages [$];
    for (int i = 0; i < count; i++) begin
      pages.push_back(stream_page(i));
    end
    forget_pages(pages, where);
  endtask

  // Completions picked in turn by tracker index put at most TRACKER_DEPTH - 1
  // others ahead of a ready completion, and no more than TRACKER_DEPTH
  // transitions are in flight. An assign that waits only for its own steps
  // is therefore passed by at most the tracker's worth of later commands
  // that enter and finish during its steps plus those picked ahead of its
  // completion, so more than 2 x TRACKER_DEPTH later completions ahead of it
  // show a wait on something other than the transitions in the tracker.
  task automatic test_copy_wait_bound();
    int unsigned serial [$];
    int          count;
    int          bound;
    int          first_read;
    int          passed;
    int          worst_passed;
    int          worst_index;
    int          over;
    real         wait_cycles;
    real         worst_wait;
    string       where;

    where = "copy_wait_bound";
    count = 800;
    bound = 2 * TRACKER_DEPTH;
    cold_assign_stream(where, count, serial, first_read);

    worst_passed = 0;
    worst_index  = 0;
    worst_wait   = 0.0;
    over         = 0;
    foreach (serial[i]) begin
      if (!completion_at.exists(serial[i])) begin
        fail($sformatf("%s: assign %0d (seq %0d) never completed", where, i, serial[i]));
        continue;
      end
      passed = 0;
      for (int j = i + 1; j < serial.size(); j++) begin
        passed += (completion_at.exists(serial[j]) && completion_at[serial[j]] < completion_at[serial[i]]);
      end
      wait_cycles = (completion_at[serial[i]] - cmd_accept_at[serial[i]]) / core_period_ns;
      worst_wait  = (wait_cycles > worst_wait) ? wait_cycles : worst_wait;
      if (passed > worst_passed) begin
        worst_passed = passed;
        worst_index  = i;
      end
      if (passed > bound) begin
        over++;
        if (over <= 4) begin
          fail($sformatf("%s: assign %0d (seq %0d) waited %0.0f core cycles and was passed by %0d later commands, the bound is %0d (interface specification, section 7)",
                         where, i, serial[i], wait_cycles, passed, bound));
        end
      end
    end
    $display("NOTE copy_wait_bound: %0d assigns, %0d passed by more than %0d later commands, at most %0d (assign %0d), longest wait %0.0f core cycles",
             count, over, bound, worst_passed, worst_index, worst_wait);
    forget_stream(count, where);
  endtask

  // Reads accepted on AR between the 20th and the 90th percent of the
  // stream's reads, in core cycles per read. The limit is the interval of
  // release 1.3, which had no head copies.
  task automatic test_copy_miss_rate();
    int unsigned serial [$];
    int          count;
    int          first_read;
    int          reads;
    int          opened;
    int          closed;
    real         interval;
    real         limit;
    string       where;

    where = "copy_miss_rate";
    count = 800;
    limit = 5.508;
    cold_assign_stream(where, count, serial, first_read);

    reads  = reads_log.size() - first_read;
    opened = first_read + reads / 5;
    closed = first_read + reads - reads / 10;
    if (reads < 3 * count) begin
      fail($sformatf("%s: %0d reads for %0d cold assigns, expected at least %0d", where, reads, count, 3 * count));
    end
    if (closed <= opened) begin
      fail($sformatf("%s: no window of reads to measure", where));
      return;
    end
    interval = (reads_log[closed].accepted_at - reads_log[opened].accepted_at) / core_period_ns / real'(closed - opened);
    $display("FIGURE copy_stream_read_interval_cycles %0.3f", interval);
    if (interval > limit) begin
      fail($sformatf("%s: one read every %0.3f core cycles over reads %0d to %0d of the stream, the limit is %0.3f",
                     where, interval, opened - first_read, closed - first_read, limit));
    end
    forget_stream(count, where);
  endtask
