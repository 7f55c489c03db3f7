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

  // -------------------------------------------------------------------------
  // Set-up
  // -------------------------------------------------------------------------
  function automatic void reset_registers();
    mirror_table_base = '0;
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

    status  = model.status;
    payload = model.payload;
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
    index = -1;
    foreach (pending[i]) begin
      if (pending[i].word[15:4] == completion[15:4]) begin
        index = i;
        break;
      end
    end
    if (index < 0) begin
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
  endfunction

  // Commands caught by a reset may or may not have run
  function automatic void mark_may_drop();
    foreach (pending[i]) begin
      pending[i].may_drop = 1'b1;
    end
  endfunction

  // After a reset has settled: a dropped validate left its entry as it was or
  // as it would be, then the model takes the memory as it is.
  function automatic void settle_after_reset(string where);
    bit [127:0] previous;
    bit [127:0] after;
    bit [51:0]  address;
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
