// ---------------------------------------------------------------------------
// pse_tb_scoreboard.sv  Completion, memory and shootdown scoreboard
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

package pse_tb_scoreboard_pkg;

  import pse_tb_pkg::*;
  import pse_ref_model_pkg::*;

  // -------------------------------------------------------------------------
  // Commands in flight
  // -------------------------------------------------------------------------
  typedef struct {
    int unsigned serial;
    bit [127:0]  word;
    realtime     accepted_at;
    bit [39:0]   table_base;
    bit [15:0]   agent_mask;
    bit [23:0]   sd_timeout;
    bit          malformed;
    bit          has_expected_status;
    bit [7:0]    expected_status;
    bit          has_expected_payload;
    bit [39:0]   expected_payload;
    bit          config_known;
    bit [7:0]    config_status;
    bit [39:0]   config_payload;
    bit [39:0]   config_payload_other;
    bit          config_any_payload;
    bit          config_owed_query;
    bit [15:0]   release_bits;
    bit          may_drop;
    bit          any_outcome;
  } command_t;

  pse_ref_model model;
  command_t     pending [$];
  bit           trace;

  bit [63:0]    completion_word [int unsigned];
  realtime      completion_at   [int unsigned];
  int unsigned  next_serial;
  int unsigned  completions_seen;
  int unsigned  transitions_seen;
  int unsigned  status_seen [16];

  // Register state in command order
  bit [39:0]    mirror_table_base;
  bit [15:0]    mirror_agent_mask;
  bit [23:0]    mirror_sd_timeout;
  bit [10:0]    mirror_bist;
  bit [39:0]    mirror_count_cmds;
  bit           counters_known;
  bit [9:0]     bist_expected_pass;

  // Entries read since the last invalidation, a lower bound on misses
  bit           touched_since_invalidate [bit [51:0]];
  int unsigned  cold_reads;

  // Reads answered with an error response, copied from the read log. Each is
  // put down to the command whose entry was read during its life, so a test
  // with read errors keeps one command at a time on each entry.
  read_record_t error_reads [$];
  int unsigned  error_read_index [$];
  int unsigned  reads_scanned;

  // The transition being checked: its own entries and its commit
  bit [51:0]    own_entries [$];
  bit           own_committed;
  realtime      own_commit_at;
  realtime      own_last_write_at;

  // Error responses to a reclaim's head reads after its flush, and reads of
  // a transition's own entries after its commit, over the run
  int unsigned  reclaim_head_errors;
  int unsigned  reads_after_commit;

  // -------------------------------------------------------------------------
  // Transitions cut by a core reset
  // -------------------------------------------------------------------------
  // A transition whose commit was accepted before a core reset alone keeps
  // running without a completion. Each one is kept with the head writes it
  // still owes.
  typedef struct {
    int unsigned serial;
    bit [127:0]  word;
    bit [51:0]   address [$];
    bit [127:0]  data    [$];
    int          next;
    bit          finished;
    bit [51:0]   own     [$];
    realtime     commit_at;
    realtime     last_write_at;
  } committed_t;

  typedef enum int {CUT_DROPPED, CUT_BUSY, CUT_COMMITTED, CUT_FINISHED} cut_t;

  // A transition that had made every write may still complete, with the
  // result that it had
  typedef struct {
    int unsigned serial;
    bit [127:0]  word;
    bit [7:0]    status;
    bit [39:0]   payload;
  } finished_t;

  committed_t   committed_cut [$];
  finished_t    finished_cut [$];
  cut_t         cut_outcome [int unsigned];
  bit           core_cut_open;
  realtime      core_cut_at;

  // -------------------------------------------------------------------------
  // Set-up
  // -------------------------------------------------------------------------
  // TABLE_BASE is kept through a core reset alone
  function automatic void reset_registers(bit keep_table_base = 1'b0);
    if (!keep_table_base) begin
      mirror_table_base = '0;
    end
    mirror_agent_mask = 16'hFFFF;
    mirror_sd_timeout = 24'(SD_TIMEOUT_RESET);
    mirror_bist       = '0;
    mirror_count_cmds = '0;
    counters_known    = 1'b1;
    touched_since_invalidate.delete();
  endfunction

  function automatic void start_scoreboard();
    int fault;
    model = new();
    reset_registers();
    trace = $test$plusargs("trace");
    bist_expected_pass = 10'h3FF;
    if ($value$plusargs("bist_fault=%d", fault)) begin
      if (fault >= 0 && fault < 10) begin
        bist_expected_pass[fault] = 1'b0;
      end
    end
    if ($value$plusargs("bist_queue_fault=%d", fault)) begin
      if (fault >= 0 && fault < 2) begin
        bist_expected_pass[fault] = 1'b0;
      end
    end
  endfunction

  // Memory and model together, for tables laid out before a test
  function automatic void preload(bit [51:0] address, bit [127:0] entry);
    memory_image[address] = entry;
    model.poke(address, entry);
  endfunction

  // -------------------------------------------------------------------------
  // Acceptance on the command port
  // -------------------------------------------------------------------------
  function automatic int unsigned accept(command_t command);
    bit [3:0]  opcode;
    bit [7:0]  register;
    bit [39:0] data;

    command.serial    = next_serial;
    next_serial++;
    command.accepted_at = $realtime;
    command.table_base  = mirror_table_base;
    command.agent_mask  = mirror_agent_mask;
    command.sd_timeout  = mirror_sd_timeout;
    command.malformed   = model.malformed(command.word);
    command.config_known         = 1'b0;
    command.config_any_payload   = 1'b0;
    command.config_owed_query    = 1'b0;
    command.config_payload_other = '0;

    opcode   = command.word[3:0];
    register = command.word[23:16];
    data     = command.word[103:64];

    if (!command.malformed && (opcode == OP_ASSIGN || opcode == OP_VALIDATE || opcode == OP_RECLAIM)) begin
      mirror_count_cmds++;
    end

    if (!command.malformed && opcode == OP_CFG_WRITE) begin
      command.config_known   = 1'b1;
      command.config_status  = ST_OK;
      command.config_payload = '0;
      case (register)
        REG_TABLE_BASE: begin
          mirror_table_base = data;
          touched_since_invalidate.delete();
        end
        REG_AGENT_MASK: mirror_agent_mask = data[15:0];
        REG_SD_TIMEOUT: mirror_sd_timeout = data[23:0];
        REG_AGENT_RELEASE: begin
          command.config_owed_query = 1'b1;
          command.release_bits      = data[15:0];
        end
        REG_BIST_CTRL: begin
          if (data[0]) begin
            command.config_status  = (bist_expected_pass == 10'h3FF) ? ST_OK : ST_BIST_FAIL;
            command.config_payload = {30'h0, bist_expected_pass};
            command.config_payload_other = {29'h0, 1'b1, bist_expected_pass};
            mirror_bist            = {1'b1, bist_expected_pass};
            touched_since_invalidate.delete();
          end
          else begin
            // A write that starts nothing may return zero or the register
            command.config_payload_other = {29'h0, mirror_bist};
          end
        end
        default: command.config_status = ST_BAD_REGISTER;
      endcase
    end

    if (!command.malformed && opcode == OP_CFG_READ) begin
      command.config_known   = 1'b1;
      command.config_status  = ST_OK;
      command.config_payload = '0;
      case (register)
        REG_TABLE_BASE:    command.config_payload = mirror_table_base;
        REG_AGENT_MASK:    command.config_payload = {24'h0, mirror_agent_mask};
        REG_SD_TIMEOUT:    command.config_payload = {16'h0, mirror_sd_timeout};
        REG_AGENT_RELEASE: begin
          command.config_owed_query = 1'b1;
          command.release_bits      = 16'h0;
        end
        REG_BIST_CTRL:     command.config_payload = {29'h0, mirror_bist};
        REG_COUNT_CMDS: begin
          // The packet waits for every earlier command, so the count is theirs
          command.config_payload     = mirror_count_cmds;
          command.config_any_payload = !counters_known;
        end
        REG_COUNT_HITS, REG_COUNT_MISSES, REG_COUNT_ERRORS: command.config_any_payload = 1'b1;
        default: command.config_status = ST_BAD_REGISTER;
      endcase
      command.config_payload_other = command.config_payload;
    end

    pending.push_back(command);
    return command.serial;
  endfunction

  // -------------------------------------------------------------------------
  // Matching of port traffic
  // -------------------------------------------------------------------------
  function automatic bit claim_write(bit [51:0] address, bit [127:0] data, realtime deadline,
                                     string who, output realtime accepted_at);
    accepted_at = 0;
    foreach (writes_unclaimed[i]) begin
      if (writes_unclaimed[i].address == address) begin
        accepted_at = writes_unclaimed[i].accepted_at;
        if (accepted_at > own_last_write_at) begin
          own_last_write_at = accepted_at;
        end
        if (writes_unclaimed[i].data != data) begin
          fail($sformatf("%s: memory write to %h is %h, expected %h", who, address,
                         writes_unclaimed[i].data, data));
        end
        if (writes_unclaimed[i].accepted_at > deadline) begin
          fail($sformatf("%s: write to %h accepted at %0t after the completion", who, address,
                         writes_unclaimed[i].accepted_at));
        end
        writes_unclaimed.delete(i);
        return 1'b1;
      end
    end
    fail($sformatf("%s: no memory write to %h (expected %h)", who, address, data));
    return 1'b0;
  endfunction

  function automatic int find_episode(bit [39:0] page);
    foreach (episodes[i]) begin
      if (!episodes[i].claimed && episodes[i].page == page) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int find_flush(bit [15:0] asid, bit [39:0] page, bit [1:0] size);
    foreach (flushes[i]) begin
      if (!flushes[i].claimed && flushes[i].asid == asid && flushes[i].page == page &&
          flushes[i].size == size) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Mask and time-out of the reclaim that a shootdown serves
  function automatic void shootdown_settings(bit [39:0] page, output bit [15:0] mask,
                                             output bit [23:0] timeout);
    mask    = mirror_agent_mask;
    timeout = mirror_sd_timeout;
    foreach (pending[i]) begin
      if (pending[i].word[3:0] == OP_RECLAIM && pending[i].word[79:40] == page && !pending[i].malformed) begin
        mask    = pending[i].agent_mask;
        timeout = pending[i].sd_timeout;
        return;
      end
    end
  endfunction

  // -------------------------------------------------------------------------
  // Read errors of a transition
  // -------------------------------------------------------------------------
  function automatic void collect_error_reads();
    while (reads_scanned < reads_log.size()) begin
      if (reads_log[reads_scanned].error) begin
        error_reads.push_back(reads_log[reads_scanned]);
        error_read_index.push_back(reads_scanned);
      end
      reads_scanned++;
    end
  endfunction

  // Error responses to the command's own entries before its commit end it.
  // A reclaim's reads after its busy write, or after its shootdown began,
  // are those of its heads and of its unassigned step, and an error there
  // leaves the page busy. Reads after the commit are not classed here: no
  // read follows a commit, and check_reads_after_commit fails every one.
  function automatic void gather_faults(command_t command, realtime at);
    bit [39:0] page;
    bit [51:0] page_address;
    realtime   busy_at;
    bit        has_busy;
    int        episode;
    bit        is_reclaim;
    bit        mine;

    collect_error_reads();
    model.clear_faults();
    page         = command.word[79:40];
    page_address = entry_address(command.table_base, page);
    is_reclaim   = (command.word[3:0] == OP_RECLAIM);
    own_entries.delete();
    own_entries.push_back(page_address);
    if (command.word[3:0] != OP_VALIDATE) begin
      own_entries.push_back(entry_address(command.table_base, head_2m(page)));
      own_entries.push_back(entry_address(command.table_base, head_1g(page)));
    end

    own_committed     = 1'b0;
    own_commit_at     = at;
    own_last_write_at = 0.0;
    has_busy = 1'b0;
    busy_at  = at;
    foreach (writes_unclaimed[i]) begin
      if (writes_unclaimed[i].address == page_address && writes_unclaimed[i].accepted_at >= command.accepted_at) begin
        if (is_reclaim && writes_unclaimed[i].data[3] && !has_busy && !own_committed) begin
          has_busy = 1'b1;
          busy_at  = writes_unclaimed[i].accepted_at;
        end
        if (!own_committed && command.word[3:0] == OP_ASSIGN && writes_unclaimed[i].data[0]) begin
          own_committed = 1'b1;
          own_commit_at = writes_unclaimed[i].accepted_at;
        end
        if (!own_committed && is_reclaim && !writes_unclaimed[i].data[0]) begin
          own_committed = 1'b1;
          own_commit_at = writes_unclaimed[i].accepted_at;
        end
      end
    end
    episode = is_reclaim ? find_episode(page) : -1;

    foreach (error_reads[i]) begin
      mine = 1'b0;
      foreach (own_entries[k]) begin
        mine = mine || (error_reads[i].address == own_entries[k]);
      end
      if (error_reads[i].accepted_at < command.accepted_at || error_reads[i].accepted_at > at || !mine) begin
        continue;
      end
      if (own_committed && error_reads[i].accepted_at > own_commit_at) begin
        continue;
      end
      if (is_reclaim && ((has_busy && error_reads[i].accepted_at > busy_at) ||
                         (!has_busy && episode >= 0 && error_reads[i].accepted_at > episodes[episode].rise_at))) begin
        model.clear_faulted = 1'b1;
        if (error_reads[i].address != page_address) begin
          reclaim_head_errors++;
        end
      end
      else begin
        model.faulted[error_reads[i].address] = 1'b1;
      end
    end
  endfunction

  // First read log index accepted after a time
  function automatic int first_read_after(realtime at);
    int low;
    int high;
    int middle;
    low  = 0;
    high = reads_log.size();
    while (low < high) begin
      middle = (low + high) / 2;
      if (reads_log[middle].accepted_at > at) begin
        high = middle;
      end
      else begin
        low = middle + 1;
      end
    end
    return low;
  endfunction

  // Reads of the transition's own entries from its commit to its last
  // write. Commands to its region wait for it, so every such read is its own.
  function automatic void check_reads_after_commit(string who);
    int      count;
    int      first;
    bit      mine;
    if (!own_committed || own_last_write_at <= own_commit_at) begin
      return;
    end
    count = 0;
    first = -1;
    for (int r = first_read_after(own_commit_at); r < reads_log.size(); r++) begin
      if (reads_log[r].accepted_at > own_last_write_at) begin
        break;
      end
      mine = 1'b0;
      foreach (own_entries[k]) begin
        mine = mine || (reads_log[r].address == own_entries[k]);
      end
      if (mine) begin
        count++;
        if (first < 0) begin
          first = r;
        end
      end
    end
    if (count > 0) begin
      reads_after_commit += count;
      fail($sformatf("%s: %0d reads of its own entries after its commit at %0t, the first of %h at %0t%s (no read is sent after a transition's commit, interface specification, sections 4.2 and 8.1)",
                     who, count, own_commit_at, reads_log[first].address, reads_log[first].accepted_at,
                     reads_log[first].error ? " answered with an error" : ""));
    end
  endfunction

  // -------------------------------------------------------------------------
  // Transition completion
  // -------------------------------------------------------------------------
  function automatic void check_transition(command_t command, bit [63:0] completion, realtime at,
                                           output bit [7:0] status, output bit [39:0] payload);
    string      who;
    realtime    accepted_at;
    realtime    busy_written_at;
    realtime    unassign_written_at;
    int         episode;
    int         flush;
    bit [7:0]   outcome;
    bit [15:0]  agents;
    bit [15:0]  mask;
    bit [39:0]  page;
    int         first_writes;

    who  = $sformatf("seq %0d tag %h opcode %0d page %h", command.serial, command.word[15:4],
                     command.word[3:0], command.word[79:40]);
    page = command.word[79:40];
    mask = command.agent_mask;
    gather_faults(command, at);

    case (command.word[3:0])
      OP_ASSIGN:   model.evaluate_assign(command.word, command.table_base);
      OP_VALIDATE: model.evaluate_validate(command.word, command.table_base);
      default: begin
        model.evaluate_reclaim_start(command.word, command.table_base);
        if (model.needs_shootdown) begin
          first_writes = model.write_address.size();
          outcome      = ST_OK;
          agents       = '0;
          episode      = find_episode(page);
          if (episode >= 0) begin
            episodes[episode].claimed = 1'b1;
            if (episodes[episode].asid != model.shootdown_asid || episodes[episode].size != model.shootdown_size) begin
              fail($sformatf("%s: shootdown carries asid %h size %0d, expected %h %0d", who,
                             episodes[episode].asid, episodes[episode].size, model.shootdown_asid,
                             model.shootdown_size));
            end
            case (episodes[episode].ending)
              EPISODE_DONE: outcome = ST_OK;
              EPISODE_TIMEOUT: begin
                outcome = ST_SD_TIMEOUT;
                agents  = mask & ~episodes[episode].acked;
              end
              EPISODE_FABRIC_ABORT: begin
                outcome = ST_SD_ABORTED;
                agents  = mask & ~episodes[episode].acked;
              end
              default: fail($sformatf("%s: completed after its shootdown was ended by a core reset", who));
            endcase
          end
          else if (mask != 0 && owed_seen(command.accepted_at, at, completion[39:24], mask) &&
                   completion[39:24] != 0) begin
            outcome = ST_AGENT_OWED;
            agents  = completion[39:24];
          end
          else if (completion[23:16] == ST_SD_ABORTED && fabric_reset_fall >= command.accepted_at) begin
            // A fabric reset ended the exchange before sd_valid rose
            outcome = ST_SD_ABORTED;
            agents  = mask;
          end
          else if (mask != 0) begin
            fail($sformatf("%s: reclaim completed without a shootdown and no agent owed", who));
            outcome = completion[23:16];
            agents  = completion[39:24];
          end
          model.evaluate_reclaim_finish(command.word, command.table_base, outcome, agents);

          // Reclaim order: busy write accepted, shootdown, every ack, flush, done
          if (first_writes > 0 && episode >= 0) begin
            void'(claim_write(model.write_address[0], model.write_data[0], at, who, busy_written_at));
            if (busy_written_at >= episodes[episode].rise_at) begin
              fail($sformatf("%s: sd_valid rose at %0t before the busy entry was accepted at %0t", who,
                             episodes[episode].rise_at, busy_written_at));
            end
            model.write_address.pop_front();
            model.write_data.pop_front();
          end
          if (outcome == ST_OK && mask != 0) begin
            flush = find_flush(model.shootdown_asid, page, model.shootdown_size);
            if (flush < 0) begin
              fail($sformatf("%s: reclaim completed without a flush-by-key", who));
            end
            else begin
              flushes[flush].claimed = 1'b1;
              if (episode >= 0 && flushes[flush].valid_at <= episodes[episode].last_ack_at) begin
                fail($sformatf("%s: fk_valid rose at %0t before the last acknowledgement at %0t", who,
                               flushes[flush].valid_at, episodes[episode].last_ack_at));
              end
              if (!flushes[flush].done || flushes[flush].done_at >= at) begin
                fail($sformatf("%s: completion before fk_done", who));
              end
              if (model.write_address.size() > 0) begin
                void'(claim_write(model.write_address[0], model.write_data[0], at, who, unassign_written_at));
                if (flushes[flush].done && unassign_written_at <= flushes[flush].done_at) begin
                  fail($sformatf("%s: unassigned entry written at %0t before fk_done at %0t", who,
                                 unassign_written_at, flushes[flush].done_at));
                end
                model.write_address.pop_front();
                model.write_data.pop_front();
              end
            end
            if (dirty_lines.exists({model.shootdown_asid, page}) && dirty_lines[{model.shootdown_asid, page}] != 0) begin
              fail($sformatf("%s: agents %h wrote the page after the flush", who,
                             dirty_lines[{model.shootdown_asid, page}]));
            end
          end
        end
      end
    endcase

    foreach (model.read_address[i]) begin
      if (!touched_since_invalidate.exists(model.read_address[i])) begin
        touched_since_invalidate[model.read_address[i]] = 1'b1;
        cold_reads++;
      end
    end

    for (int i = 0; i < model.write_address.size(); i++) begin
      void'(claim_write(model.write_address[i], model.write_data[i], at, who, accepted_at));
    end
    check_reads_after_commit(who);

    status  = model.status;
    payload = model.payload;
    model.clear_faults();
  endfunction

  // -------------------------------------------------------------------------
  // Completion on the port
  // -------------------------------------------------------------------------
  function automatic void complete(bit [63:0] completion, realtime at);
    int        index;
    command_t  command;
    bit [7:0]  status;
    bit [39:0] payload;
    bit [39:0] payload_other;
    bit [3:0]  opcode;
    bit        any_payload;
    string     who;

    completions_seen++;
    absorb_committed();
    index = -1;
    foreach (pending[i]) begin
      if (pending[i].word[15:4] == completion[15:4]) begin
        index = i;
        break;
      end
    end
    if (index < 0) begin
      foreach (finished_cut[i]) begin
        if (finished_cut[i].word[15:4] == completion[15:4]) begin
          who = $sformatf("seq %0d tag %h word %h", finished_cut[i].serial, completion[15:4], finished_cut[i].word);
          if (completion[3:0] != finished_cut[i].word[3:0] || completion[23:16] != finished_cut[i].status ||
              completion[63:24] != finished_cut[i].payload) begin
            fail($sformatf("%s: completion %h after the core reset, expected status %h payload %h", who, completion,
                           finished_cut[i].status, finished_cut[i].payload));
          end
          completion_word[finished_cut[i].serial] = completion;
          completion_at[finished_cut[i].serial]   = at;
          finished_cut.delete(i);
          return;
        end
      end
      foreach (committed_cut[i]) begin
        if (committed_cut[i].word[15:4] == completion[15:4]) begin
          fail($sformatf("completion %h for seq %0d, which had committed before a core reset: such a transition finishes its head steps without a completion (interface specification, section 10.2)",
                         completion, committed_cut[i].serial));
          return;
        end
      end
      fail($sformatf("completion %h carries tag %h of no command in flight", completion, completion[15:4]));
      return;
    end
    command = pending[index];
    pending.delete(index);
    who = $sformatf("seq %0d tag %h word %h", command.serial, command.word[15:4], command.word);

    // Overlapping commands complete in command order
    if (!command.malformed && command.word[3:0] inside {OP_ASSIGN, OP_VALIDATE, OP_RECLAIM}) begin
      foreach (pending[i]) begin
        if (pending[i].serial < command.serial && !pending[i].malformed && !pending[i].may_drop &&
            pending[i].word[3:0] inside {OP_ASSIGN, OP_VALIDATE, OP_RECLAIM} &&
            model.overlaps(pending[i].word, command.word)) begin
          fail($sformatf("%s completed before the earlier overlapping seq %0d", who, pending[i].serial));
        end
      end
    end

    any_payload   = 1'b0;
    payload_other = '0;
    opcode        = command.word[3:0];
    if (command.malformed) begin
      opcode  = OP_NONE;
      status  = ST_MALFORMED;
      payload = '0;
    end
    else if (command.config_known) begin
      status        = command.config_status;
      payload       = command.config_payload;
      payload_other = command.config_payload_other;
      any_payload   = command.config_any_payload;
      if (command.config_owed_query) begin
        any_payload = 1'b1;
        if (!owed_seen(command.accepted_at, at, completion[39:24], 16'hFFFF) &&
            !owed_seen(command.accepted_at, at, completion[39:24], ~command.release_bits)) begin
          fail($sformatf("%s: owed mask %h was never the mirror's", who, completion[39:24]));
        end
        if (completion[63:40] != 0) begin
          fail($sformatf("%s: owed mask payload has upper bits %h", who, completion[63:40]));
        end
        if (command.release_bits != 0) begin
          set_owed(owed_mirror & ~command.release_bits);
        end
      end
    end
    else begin
      check_transition(command, completion, at, status, payload);
      payload_other = payload;
      transitions_seen++;
    end

    if (command.any_outcome) begin
      completion_word[command.serial] = completion;
      completion_at[command.serial]   = at;
      return;
    end
    if (completion[3:0] != opcode) begin
      fail($sformatf("%s: completion opcode %0d, expected %0d", who, completion[3:0], opcode));
    end
    if (completion[23:16] != status) begin
      fail($sformatf("%s: status %h, expected %h (payload %h)", who, completion[23:16], status, completion[63:24]));
    end
    else if (!any_payload && completion[63:24] != payload && completion[63:24] != payload_other) begin
      fail($sformatf("%s: payload %h, expected %h", who, completion[63:24], payload));
    end
    if (command.has_expected_status && completion[23:16] != command.expected_status) begin
      fail($sformatf("%s: test expects status %h, seen %h", who, command.expected_status, completion[23:16]));
    end
    if (command.has_expected_payload && completion[63:24] != command.expected_payload) begin
      fail($sformatf("%s: test expects payload %h, seen %h", who, command.expected_payload, completion[63:24]));
    end

    completion_word[command.serial] = completion;
    completion_at[command.serial]   = at;
    status_seen[completion[19:16]]++;
    if (trace) begin
      $display("%0t CPL seq %0d word %h -> %h", at, command.serial, command.word, completion);
    end
  endfunction

  // -------------------------------------------------------------------------
  // Quiescence and resets
  // -------------------------------------------------------------------------
  function automatic void check_quiet(string where);
    foreach (writes_unclaimed[i]) begin
      fail($sformatf("%s: memory write %h = %h at %0t explained by no completion", where,
                     writes_unclaimed[i].address, writes_unclaimed[i].data, writes_unclaimed[i].accepted_at));
    end
    foreach (episodes[i]) begin
      if (!episodes[i].claimed) begin
        fail($sformatf("%s: shootdown of page %h at %0t served no reclaim", where, episodes[i].page,
                       episodes[i].rise_at));
      end
    end
    foreach (flushes[i]) begin
      if (!flushes[i].claimed) begin
        fail($sformatf("%s: flush of page %h at %0t served no reclaim", where, flushes[i].page,
                       flushes[i].accepted_at));
      end
    end
    foreach (model.image[address]) begin
      if (memory_peek(address) != model.image[address]) begin
        fail($sformatf("%s: memory %h holds %h, model %h", where, address, memory_peek(address),
                       model.image[address]));
      end
    end
    foreach (memory_image[address]) begin
      if (!model.image.exists(address) && memory_image[address] != 0) begin
        fail($sformatf("%s: memory %h holds %h, model nothing", where, address, memory_image[address]));
      end
    end
    writes_unclaimed.delete();
    episodes.delete();
    flushes.delete();
    committed_cut.delete();
    finished_cut.delete();
  endfunction

  // Commands caught by a reset may or may not have run
  function automatic void mark_may_drop();
    foreach (pending[i]) begin
      pending[i].may_drop = 1'b1;
    end
  endfunction

  function automatic string cut_name(command_t command);
    return $sformatf("seq %0d %s of page %h", command.serial, command.word[3:0] == OP_ASSIGN ? "assign" : "reclaim",
                     command.word[79:40]);
  endfunction

  // A core reset has closed the scheduler. Each assign or reclaim in flight,
  // in command order, is judged by the writes that the scheduler had taken:
  // before its commit it is dropped, after its last write it is done and may
  // still complete, and in between it keeps running without a completion and
  // owes its head writes. The model holds the whole effect of the last two.
  // A reset of both domains drops every transition.
  function automatic void core_reset_cut(bit both);
    command_t   kept [$];
    bit [127:0] saved [bit [51:0]];
    int         matched [$];
    bit         taken [int];
    bit         explained [int];
    int         from;
    int         found;
    committed_t cut;
    finished_t  done;
    bit [3:0]   opcode;

    core_cut_open = 1'b1;
    core_cut_at   = $realtime;
    foreach (pending[i]) begin
      opcode = pending[i].word[3:0];
      cut_outcome[pending[i].serial] = CUT_DROPPED;
      if (both || pending[i].malformed || !(opcode inside {OP_ASSIGN, OP_RECLAIM})) begin
        kept.push_back(pending[i]);
        continue;
      end

      saved = model.image;
      model.clear_faults();
      if (opcode == OP_ASSIGN) begin
        model.evaluate_assign(pending[i].word, pending[i].table_base);
      end
      else begin
        model.evaluate_reclaim_start(pending[i].word, pending[i].table_base);
        if (model.needs_shootdown) begin
          model.evaluate_reclaim_finish(pending[i].word, pending[i].table_base, ST_OK, 16'h0);
        end
      end

      // The command's writes that the scheduler took, in order, past those
      // of the commands before it
      matched.delete();
      from = 0;
      for (int j = 0; j < model.write_address.size(); j++) begin
        found = -1;
        for (int w = from; w < writes_unclaimed.size(); w++) begin
          if (!taken.exists(w) && writes_unclaimed[w].address == model.write_address[j] &&
              writes_unclaimed[w].accepted_at >= pending[i].accepted_at) begin
            found = w;
            break;
          end
        end
        if (found < 0) begin
          break;
        end
        if (writes_unclaimed[found].data != model.write_data[j]) begin
          fail($sformatf("%s: memory write to %h is %h, expected %h", cut_name(pending[i]), model.write_address[j],
                         writes_unclaimed[found].data, model.write_data[j]));
        end
        matched.push_back(found);
        taken[found] = 1'b1;
        from = found + 1;
      end

      if (model.commit_write < 0 || matched.size() <= model.commit_write) begin
        if (matched.size() > 0) begin
          cut_outcome[pending[i].serial] = CUT_BUSY;
        end
        model.image = saved;
        kept.push_back(pending[i]);
        continue;
      end

      // These writes are explained, and go once the loop is over
      foreach (matched[m]) begin
        explained[matched[m]] = 1'b1;
      end
      if (matched.size() == model.write_address.size()) begin
        cut_outcome[pending[i].serial] = CUT_FINISHED;
        done.serial  = pending[i].serial;
        done.word    = pending[i].word;
        done.status  = model.status;
        done.payload = model.payload;
        finished_cut.push_back(done);
        continue;
      end

      cut_outcome[pending[i].serial] = CUT_COMMITTED;
      cut.serial   = pending[i].serial;
      cut.word     = pending[i].word;
      cut.next     = 0;
      cut.finished = 1'b0;
      cut.address.delete();
      cut.data.delete();
      cut.own.delete();
      cut.own.push_back(entry_address(pending[i].table_base, pending[i].word[79:40]));
      cut.own.push_back(entry_address(pending[i].table_base, head_2m(pending[i].word[79:40])));
      cut.own.push_back(entry_address(pending[i].table_base, head_1g(pending[i].word[79:40])));
      cut.commit_at     = writes_unclaimed[matched[model.commit_write]].accepted_at;
      cut.last_write_at = cut.commit_at;
      for (int j = matched.size(); j < model.write_address.size(); j++) begin
        cut.address.push_back(model.write_address[j]);
        cut.data.push_back(model.write_data[j]);
      end
      committed_cut.push_back(cut);

      // Whether the counter takes a transition without a completion is
      // left open
      counters_known = 1'b0;
      if (trace) begin
        $display("%0t CUT %s committed, %0d head writes owed", $realtime, cut_name(pending[i]), cut.address.size());
      end
    end

    for (int w = writes_unclaimed.size() - 1; w >= 0; w--) begin
      if (explained.exists(w)) begin
        writes_unclaimed.delete(w);
      end
    end
    pending = kept;
    model.clear_faults();
  endfunction

  // Index of the first write to an address accepted since the core reset,
  // from index from on
  function automatic int write_since_cut(bit [51:0] address, int from);
    for (int w = from; w < writes_unclaimed.size(); w++) begin
      if (writes_unclaimed[w].address == address && writes_unclaimed[w].accepted_at > core_cut_at) begin
        return w;
      end
    end
    return -1;
  endfunction

  // Writes that committed transitions owe, taken from the writes accepted
  // since the core reset in their order, before a later command to the same
  // head claims its own
  function automatic void absorb_committed();
    int found;
    foreach (committed_cut[c]) begin
      while (!committed_cut[c].finished && committed_cut[c].next < committed_cut[c].address.size()) begin
        found = write_since_cut(committed_cut[c].address[committed_cut[c].next], 0);
        if (found < 0) begin
          break;
        end
        if (writes_unclaimed[found].data != committed_cut[c].data[committed_cut[c].next]) begin
          fail($sformatf("seq %0d, committed before the core reset, wrote head %h as %h, expected %h",
                         committed_cut[c].serial, committed_cut[c].address[committed_cut[c].next],
                         writes_unclaimed[found].data, committed_cut[c].data[committed_cut[c].next]));
        end
        committed_cut[c].last_write_at = writes_unclaimed[found].accepted_at;
        writes_unclaimed.delete(found);
        committed_cut[c].next++;
      end
      if (!committed_cut[c].finished && committed_cut[c].next == committed_cut[c].address.size()) begin
        committed_cut[c].finished = 1'b1;
        check_cut_reads(committed_cut[c], committed_cut[c].last_write_at);
      end
    end
  endfunction

  // A committed transition reads no memory on either side of the core reset
  // until its last head write
  function automatic void check_cut_reads(committed_t cut, realtime window_end);
    int count;
    int first;
    count = 0;
    first = -1;
    for (int r = first_read_after(cut.commit_at); r < reads_log.size(); r++) begin
      if (reads_log[r].accepted_at > window_end) begin
        break;
      end
      foreach (cut.own[k]) begin
        if (reads_log[r].address == cut.own[k]) begin
          count++;
          first = (first < 0) ? r : first;
          break;
        end
      end
    end
    if (count > 0) begin
      reads_after_commit += count;
      fail($sformatf("seq %0d %s of page %h, committed at %0t before the core reset: %0d reads of its own entries after its commit, the first of %h at %0t (no read is sent after a transition's commit, interface specification, sections 4.2 and 8.1)",
                     cut.serial, cut.word[3:0] == OP_ASSIGN ? "assign" : "reclaim", cut.word[79:40], cut.commit_at,
                     count, reads_log[first].address, reads_log[first].accepted_at));
    end
  endfunction

  function automatic int committed_owed();
    int owed;
    absorb_committed();
    owed = 0;
    foreach (committed_cut[c]) begin
      if (!committed_cut[c].finished) begin
        owed += committed_cut[c].address.size() - committed_cut[c].next;
      end
    end
    return owed;
  endfunction

  function automatic bit cut_holds_tag(bit [11:0] tag);
    foreach (committed_cut[c]) begin
      if (committed_cut[c].word[15:4] == tag) begin
        return 1'b1;
      end
    end
    foreach (finished_cut[c]) begin
      if (finished_cut[c].word[15:4] == tag) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Every committed transition must have written its heads
  function automatic void finish_committed(string where);
    absorb_committed();
    foreach (committed_cut[c]) begin
      if (committed_cut[c].finished) begin
        continue;
      end
      for (int j = committed_cut[c].next; j < committed_cut[c].address.size(); j++) begin
        fail($sformatf("%s: seq %0d %s of page %h had committed before the core reset, but never wrote head %h (expected %h) after it: a committed transition finishes its head steps after a core reset (interface specification, section 10.2)",
                       where, committed_cut[c].serial, committed_cut[c].word[3:0] == OP_ASSIGN ? "assign" : "reclaim",
                       committed_cut[c].word[79:40], committed_cut[c].address[j], committed_cut[c].data[j]));
      end
      committed_cut[c].finished = 1'b1;
      check_cut_reads(committed_cut[c], committed_cut[c].last_write_at);
    end
  endfunction

  // After a reset has settled: a dropped validate left its entry as it was or
  // as it would be, then the model takes the memory as it is.
  function automatic void settle_after_reset(string where);
    bit [127:0] previous;
    bit [127:0] after;
    bit [51:0]  address;
    model.clear_faults();
    foreach (pending[i]) begin
      if (!pending[i].may_drop) begin
        fail($sformatf("%s: seq %0d accepted after the reset never completed", where, pending[i].serial));
      end
      if (pending[i].word[3:0] == OP_VALIDATE && !pending[i].malformed) begin
        address = entry_address(pending[i].table_base, pending[i].word[79:40]);
        previous = model.peek(address);
        model.evaluate_validate(pending[i].word, pending[i].table_base);
        after   = model.peek(address);
        if (memory_peek(address) != previous && memory_peek(address) != after) begin
          fail($sformatf("%s: dropped validate seq %0d left %h at %h, neither %h nor %h", where,
                         pending[i].serial, memory_peek(address), address, previous, after));
        end
      end
    end
    pending.delete();

    // After a core reset only the committed transitions and new commands
    // write, and each of their writes has been claimed
    if (core_cut_open) begin
      foreach (writes_unclaimed[i]) begin
        if (writes_unclaimed[i].accepted_at > core_cut_at) begin
          fail($sformatf("%s: memory write %h = %h at %0t after the core reset explained by no command", where,
                         writes_unclaimed[i].address, writes_unclaimed[i].data, writes_unclaimed[i].accepted_at));
        end
      end
      core_cut_open = 1'b0;
    end
    model.copy_from_memory();
    writes_unclaimed.delete();
    foreach (episodes[i]) begin
      episodes[i].claimed = 1'b1;
    end
    foreach (flushes[i]) begin
      flushes[i].claimed = 1'b1;
    end
  endfunction

  function automatic bit is_pending(int unsigned serial);
    foreach (pending[i]) begin
      if (pending[i].serial == serial) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endpackage
