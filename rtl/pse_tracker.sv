// ---------------------------------------------------------------------------
// pse_tracker.sv  In-flight transitions and the conflict check
// ---------------------------------------------------------------------------

module pse_tracker
  import pse_pkg::*;
#(
  parameter int TRACKER_DEPTH = 32
) (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         both_rst,
  input  logic         scan_en,

  // New command at C2
  input  logic         new_valid,
  input  logic [1:0]   new_opcode,
  input  logic [11:0]  new_tag,
  input  logic [15:0]  new_asid,
  input  logic [1:0]   new_size,
  input  logic [1:0]   new_region,
  input  logic         new_immutable,
  input  logic         new_validated,
  input  logic [39:0]  new_page,
  input  logic [39:0]  new_guest_page,
  input  logic [2:0]   new_step,
  input  logic [39:0]  new_frame,
  input  logic [7:0]   new_set,
  input  logic         new_slot_ok,
  output logic         new_take,

  // Replays and the lookup request into C3
  output logic         replay_any,
  input  logic         replay_go,
  output logic [5:0]   lookup_index,
  output logic [39:0]  lookup_frame,
  output logic [7:0]   lookup_set,

  // Held ways of the C3 set
  input  logic [7:0]   query_set,
  output logic [3:0]   held,
  output logic [23:0]  holders,

  // Lookup outcome at C5
  input  logic         outcome_valid,
  input  logic         outcome_miss,
  input  logic         outcome_conflict,
  input  logic [5:0]   outcome_index,
  input  logic [1:0]   outcome_way,
  input  logic [7:0]   outcome_set,
  input  logic [5:0]   outcome_holder,

  // Head copy for the lookup at C4
  output logic         copy_valid,
  output logic [127:0] copy_entry,

  // Operand at C5 and its command fields
  input  logic         operand_valid,
  input  logic         operand_error,
  input  logic [5:0]   operand_index,
  output logic [1:0]   read_opcode,
  output logic [2:0]   read_step,
  output logic [1:0]   read_size,
  output logic [15:0]  read_asid,
  output logic         read_immutable,
  output logic         read_validated,
  output logic [39:0]  read_guest_page,
  output logic [39:0]  read_page,
  output logic [21:0]  read_payload,
  output logic [7:0]   read_hold_set,
  output logic [1:0]   read_hold_way,

  // Update result at C5
  input  logic         result_write,
  input  logic [7:0]   result_status,
  input  logic [21:0]  result_payload,
  input  logic         result_final,
  input  logic         result_shootdown,
  input  logic [2:0]   result_next_step,
  input  logic [1:0]   result_counts_left,
  input  logic [15:0]  result_owner,

  // Entry written into the cache at C6
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] written_entry,
  /* verilator lint_on UNUSEDSIGNAL */

  // Write accepted
  input  logic         done_valid,
  input  logic [5:0]   done_index,
  input  logic         done_final,
  input  logic         done_shootdown,

  // Shootdown and flush
  output logic         sd_req_valid,
  input  logic         sd_req_ready,
  output logic [15:0]  sd_req_asid,
  output logic [39:0]  sd_req_page,
  output logic [1:0]   sd_req_size,
  input  logic         sd_rsp_valid,
  input  logic [7:0]   sd_rsp_status,
  input  logic [15:0]  sd_rsp_agents,

  // Completion
  output logic         cpl_valid,
  output logic [63:0]  cpl_data,
  input  logic         cpl_grant,

  output logic         empty
);

  localparam int N = TRACKER_DEPTH;

  typedef enum logic [3:0] {
    FREE     = 4'd0,
    READY    = 4'd1,
    PIPE     = 4'd2,
    FILL     = 4'd3,
    HOLDER   = 4'd4,
    WRITE    = 4'd5,
    SD_READY = 4'd6,
    SD_WAIT  = 4'd7,
    COMPLETE = 4'd8
  } state_t;

  // ---------------------------------------------------------------------------
  // Entry storage
  // ---------------------------------------------------------------------------
  state_t      entry_state      [N];
  logic [39:0] entry_page       [N];
  logic [39:0] entry_guest_page [N];
  logic [11:0] entry_tag        [N];
  logic [1:0]  entry_opcode     [N];
  logic [1:0]  entry_size       [N];
  logic [1:0]  entry_region     [N];
  logic        entry_immutable  [N];
  logic        entry_validated  [N];
  logic [2:0]  entry_step       [N];
  logic [15:0] entry_asid       [N];
  logic [21:0] entry_payload    [N];
  logic [3:0]  entry_status     [N];
  logic [7:0]  entry_hold_set   [N];
  logic [1:0]  entry_hold_way   [N];
  logic [5:0]  entry_wait       [N];

  logic [N-1:0] is_free;
  logic [N-1:0] is_ready;
  logic [N-1:0] is_fill;
  logic [N-1:0] is_sd_ready;
  logic [N-1:0] is_complete;

  for (genvar n = 0; n < N; n++) begin : g_decode
    assign is_free[n] = (entry_state[n] == FREE);
    assign is_ready[n] = (entry_state[n] == READY);
    assign is_fill[n] = (entry_state[n] == FILL);
    assign is_sd_ready[n] = (entry_state[n] == SD_READY);
    assign is_complete[n] = (entry_state[n] == COMPLETE);
  end

  assign empty = &is_free;

  // ---------------------------------------------------------------------------
  // Conflict check and allocation (C2)
  // ---------------------------------------------------------------------------
  // Regions overlap when the frames agree above the larger region's size.
  // Bits 39:18 always count, 17:9 unless either region is 1 GiB, 8:0 only
  // when both are 4 KiB.
  logic [N-1:0] overlap;
  logic         new_region_1g;
  logic         new_region_2m_up;

  assign new_region_1g = (new_region == REGION_1G);
  assign new_region_2m_up = (new_region != REGION_4K);

  for (genvar n = 0; n < N; n++) begin : g_conflict
    logic equal_high;
    logic equal_middle;
    logic equal_low;
    logic entry_region_1g;
    logic entry_region_2m_up;

    assign equal_high = (new_page[39:18] == entry_page[n][39:18]);
    assign equal_middle = (new_page[17:9] == entry_page[n][17:9]);
    assign equal_low = (new_page[8:0] == entry_page[n][8:0]);
    assign entry_region_1g = (entry_region[n] == REGION_1G);
    assign entry_region_2m_up = (entry_region[n] != REGION_4K);
    assign overlap[n] = !is_free[n] && equal_high && (new_region_1g || entry_region_1g || equal_middle) && (new_region_2m_up || entry_region_2m_up || equal_low);
  end

  logic [N-1:0] free_first;
  logic [N-1:0] allocate;
  logic [5:0]   allocate_index;

  assign free_first = N'(first_one(64'(is_free)));
  assign allocate_index = onehot_index(64'(free_first));
  assign new_take = new_valid && new_slot_ok && (overlap == '0) && (is_free != '0);
  assign allocate = new_take ? free_first : '0;

  // ---------------------------------------------------------------------------
  // Read ports
  // ---------------------------------------------------------------------------
  // The replay pick reads only the page and step it needs for the lookup.
  // The C5 operand has its own multiplexer, selected by a register, so the
  // replay pick never lies on the path through the update.
  logic [N-1:0] replay_first;
  logic [N-1:0] operand_select;
  logic [39:0]  replay_page;
  logic [2:0]   replay_step;

  assign replay_first = N'(first_one(64'(is_ready)));
  assign replay_any = (is_ready != '0);

  for (genvar n = 0; n < N; n++) begin : g_operand_select
    assign operand_select[n] = (operand_index == 6'(n));
  end

  always_comb begin
    replay_page = '0;
    replay_step = '0;
    for (int n = 0; n < N; n++) begin
      replay_page = replay_page | (replay_first[n] ? entry_page[n] : '0);
      replay_step = replay_step | (replay_first[n] ? entry_step[n] : '0);
    end
  end

  always_comb begin
    read_opcode = '0;
    read_step = '0;
    read_size = '0;
    read_asid = '0;
    read_immutable = 1'b0;
    read_validated = 1'b0;
    read_guest_page = '0;
    read_page = '0;
    read_payload = '0;
    read_hold_set = '0;
    read_hold_way = '0;
    for (int n = 0; n < N; n++) begin
      read_opcode = read_opcode | (operand_select[n] ? entry_opcode[n] : '0);
      read_step = read_step | (operand_select[n] ? entry_step[n] : '0);
      read_size = read_size | (operand_select[n] ? entry_size[n] : '0);
      read_asid = read_asid | (operand_select[n] ? entry_asid[n] : '0);
      read_immutable = read_immutable | (operand_select[n] && entry_immutable[n]);
      read_validated = read_validated | (operand_select[n] && entry_validated[n]);
      read_guest_page = read_guest_page | (operand_select[n] ? entry_guest_page[n] : '0);
      read_page = read_page | (operand_select[n] ? entry_page[n] : '0);
      read_payload = read_payload | (operand_select[n] ? entry_payload[n] : '0);
      read_hold_set = read_hold_set | (operand_select[n] ? entry_hold_set[n] : '0);
      read_hold_way = read_hold_way | (operand_select[n] ? entry_hold_way[n] : '0);
    end
  end

  // ---------------------------------------------------------------------------
  // Lookup request
  // ---------------------------------------------------------------------------
  logic [39:0]  replay_frame;
  logic [N-1:0] replay;

  assign replay_frame = step_frame(replay_page, replay_step);
  assign replay = replay_go ? replay_first : '0;
  assign lookup_index = replay_go ? onehot_index(64'(replay_first)) : allocate_index;
  assign lookup_frame = replay_go ? replay_frame : new_frame;
  assign lookup_set = replay_go ? set_index(replay_frame[25:0]) : new_set;

  // ---------------------------------------------------------------------------
  // Head copies
  // ---------------------------------------------------------------------------
  // Each entry keeps its own copy of both heads. Capture at C6 of every
  // entry that the operand's step leaves in a head frame: the head reads,
  // the page write of a page that is its own head, and the 2 MiB count of a
  // 2 MiB head that is its own 1 GiB head. A count step never loads its own
  // copy, because after a core reset that cut its write before acceptance
  // the step runs again from that copy.
  logic       step_2m;
  logic       step_own;
  logic       frame_is_1g;
  logic       frame_is_2m;
  logic       capture_1g;
  logic       capture_2m;
  logic [5:0] capture_index;

  assign step_2m = (read_step == STEP_M_CHECK) || (read_step == STEP_M_COUNT);
  assign step_own = (read_step == STEP_PAGE) || (read_step == STEP_CLEAR);
  assign frame_is_1g = (read_step == STEP_G_CHECK) || (step_2m && (read_page[17:9] == '0)) ||
                       (step_own && (read_page[17:0] == '0));
  assign frame_is_2m = (read_size == SIZE_4K) &&
                       ((read_step == STEP_M_CHECK) || ((read_step == STEP_G_CHECK) && (read_page[17:9] == '0)) ||
                        (step_own && (read_page[8:0] == '0)));

  always_ff @(posedge core_clk) begin
    capture_1g <= operand_valid && !operand_error && frame_is_1g;
    capture_2m <= operand_valid && !operand_error && frame_is_2m;
    capture_index <= operand_index;
  end

  logic [90:0] copy_1g [N];
  logic [90:0] copy_2m [N];

  for (genvar n = 0; n < N; n++) begin : g_copy
    logic        clock_1g;
    logic        clock_2m;
    logic [90:0] held_1g;
    logic [90:0] held_2m;

    pse_clock_gate u_gate_1g (
      .clk         (core_clk),
      .enable      (capture_1g && (capture_index == 6'(n))),
      .test_enable (scan_en),
      .gated_clk   (clock_1g)
    );

    pse_clock_gate u_gate_2m (
      .clk         (core_clk),
      .enable      (capture_2m && (capture_index == 6'(n))),
      .test_enable (scan_en),
      .gated_clk   (clock_2m)
    );

    always_ff @(posedge clock_1g) begin
      held_1g <= {written_entry[92:8], written_entry[5:0]};
    end

    always_ff @(posedge clock_2m) begin
      held_2m <= {written_entry[92:8], written_entry[5:0]};
    end

    assign copy_1g[n] = held_1g;
    assign copy_2m[n] = held_2m;
  end

  // Copy read for a count step, picked at issue and read at C4
  logic       copy_c3_use;
  logic       copy_c3_2m;
  logic [5:0] copy_c3_index;
  logic       copy_c4_use;
  logic       copy_c4_2m;
  logic [5:0] copy_c4_index;
  logic       replay_counts;

  assign replay_counts = (replay_step == STEP_M_COUNT) || (replay_step == STEP_G_COUNT);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      copy_c3_use <= 1'b0;
      copy_c4_use <= 1'b0;
    end else begin
      copy_c3_use <= replay_go && replay_counts;
      copy_c4_use <= copy_c3_use;
    end
  end

  always_ff @(posedge core_clk) begin
    copy_c3_2m <= (replay_step == STEP_M_COUNT);
    copy_c3_index <= lookup_index;
    copy_c4_2m <= copy_c3_2m;
    copy_c4_index <= copy_c3_index;
  end

  logic [90:0] copy_fields;

  always_comb begin
    copy_fields = '0;
    for (int n = 0; n < N; n++) begin
      if (copy_c4_index == 6'(n)) begin
        copy_fields = copy_c4_2m ? copy_2m[n] : copy_1g[n];
      end
    end
  end

  assign copy_valid = copy_c4_use;
  assign copy_entry = {35'd0, copy_fields[90:6], 2'b00, copy_fields[5:0]};

  // ---------------------------------------------------------------------------
  // Held ways (C3)
  // ---------------------------------------------------------------------------
  // A miss recorded at C5 in this same cycle is not in the entries yet, so
  // it is added here.
  logic [N-1:0] holds_set;
  logic         outcome_holds;

  for (genvar n = 0; n < N; n++) begin : g_hold
    assign holds_set[n] = is_fill[n] && (entry_hold_set[n] == query_set);
  end

  assign outcome_holds = outcome_valid && outcome_miss && (outcome_set == query_set);

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      logic [63:0] way_holders;
      way_holders = '0;
      for (int n = 0; n < N; n++) begin
        way_holders[n] = holds_set[n] && (entry_hold_way[n] == 2'(w));
      end
      held[w] = (way_holders != '0);
      holders[w*6 +: 6] = onehot_index(way_holders);
      if (outcome_holds && (outcome_way == 2'(w))) begin
        held[w] = 1'b1;
        holders[w*6 +: 6] = outcome_index;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Completion pick
  // ---------------------------------------------------------------------------
  // In turn by index, starting above the entry released last, so a ready
  // completion waits for at most N - 1 others.
  logic [N-1:0] complete_first;
  logic [N-1:0] complete_above;
  logic [N-1:0] release_entry;
  logic [5:0]   release_index;
  logic         release_valid;
  logic [5:0]   release_last;

  for (genvar n = 0; n < N; n++) begin : g_complete_above
    assign complete_above[n] = is_complete[n] && (6'(n) > release_last);
  end

  assign complete_first = (complete_above != '0) ? N'(first_one(64'(complete_above))) : N'(first_one(64'(is_complete)));
  assign cpl_valid = (is_complete != '0);
  assign release_valid = cpl_valid && cpl_grant;
  assign release_entry = release_valid ? complete_first : '0;
  assign release_index = onehot_index(64'(complete_first));

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      release_last <= 6'(N - 1);
    end else if (release_valid) begin
      release_last <= release_index;
    end
  end

  always_comb begin
    logic [1:0]  opcode;
    logic [11:0] tag;
    logic [3:0]  status;
    logic [21:0] payload;
    opcode = '0;
    tag = '0;
    status = '0;
    payload = '0;
    for (int n = 0; n < N; n++) begin
      opcode = opcode | (complete_first[n] ? entry_opcode[n] : '0);
      tag = tag | (complete_first[n] ? entry_tag[n] : '0);
      status = status | (complete_first[n] ? entry_status[n] : '0);
      payload = payload | (complete_first[n] ? entry_payload[n] : '0);
    end
    cpl_data = {18'd0, payload, 4'd0, status, tag, 2'd0, opcode};
  end

  // ---------------------------------------------------------------------------
  // Shootdown request
  // ---------------------------------------------------------------------------
  // One shootdown at a time, in the order in which the reclaims became
  // ready. Two that become ready in one cycle enter lower index first. The
  // request holds until taken and the entry waits for the response pulse.
  logic         sd_active;
  logic [5:0]   sd_index;
  logic [N-1:0] sd_first;
  logic [N-1:0] sd_start;
  logic         sd_pick;
  logic [N-1:0] sd_respond;

  logic [5:0]   sd_order [64];
  logic [5:0]   sd_head;
  logic [5:0]   sd_tail;
  logic         sd_from_result;
  logic         sd_from_done;
  logic         sd_done_first;
  logic [5:0]   sd_enter_first;
  logic [5:0]   sd_enter_second;
  logic [5:0]   sd_next;

  assign sd_from_result = operand_valid && result_shootdown && !result_write;
  assign sd_from_done = done_valid && done_shootdown && !done_final;
  assign sd_done_first = sd_from_done && (!sd_from_result || (done_index < operand_index));
  assign sd_enter_first = sd_done_first ? done_index : operand_index;
  assign sd_enter_second = sd_done_first ? operand_index : done_index;

  always_ff @(posedge core_clk) begin
    if (sd_from_result || sd_from_done) begin
      sd_order[sd_tail] <= sd_enter_first;
    end
    if (sd_from_result && sd_from_done) begin
      sd_order[sd_tail + 6'd1] <= sd_enter_second;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      sd_head <= '0;
      sd_tail <= '0;
    end else begin
      sd_tail <= sd_tail + 6'(sd_from_result) + 6'(sd_from_done);
      if (sd_pick) begin
        sd_head <= sd_head + 6'd1;
      end
    end
  end

  assign sd_next = sd_order[sd_head];
  for (genvar n = 0; n < N; n++) begin : g_sd_first
    assign sd_first[n] = (sd_next == 6'(n));
  end
  assign sd_pick = !sd_active && (sd_head != sd_tail);
  assign sd_start = sd_pick ? sd_first : '0;

  for (genvar n = 0; n < N; n++) begin : g_sd_respond
    assign sd_respond[n] = sd_active && sd_rsp_valid && (sd_index == 6'(n));
  end

  logic [15:0] sd_pick_asid;
  logic [39:0] sd_pick_page;
  logic [1:0]  sd_pick_size;

  always_comb begin
    sd_pick_asid = '0;
    sd_pick_page = '0;
    sd_pick_size = '0;
    for (int n = 0; n < N; n++) begin
      sd_pick_asid = sd_pick_asid | (sd_first[n] ? entry_asid[n] : '0);
      sd_pick_page = sd_pick_page | (sd_first[n] ? entry_page[n] : '0);
      sd_pick_size = sd_pick_size | (sd_first[n] ? entry_size[n] : '0);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      sd_active <= 1'b0;
      sd_req_valid <= 1'b0;
    end else begin
      if (sd_pick) begin
        sd_active <= 1'b1;
        sd_req_valid <= 1'b1;
      end else begin
        if (sd_rsp_valid) begin
          sd_active <= 1'b0;
        end
        if (sd_req_ready) begin
          sd_req_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (sd_pick) begin
      sd_index <= sd_next;
      sd_req_asid <= sd_pick_asid;
      sd_req_page <= sd_pick_page;
      sd_req_size <= sd_pick_size;
    end
  end

  // ---------------------------------------------------------------------------
  // Entry updates
  // ---------------------------------------------------------------------------
  // Waiters compare with the release of the previous cycle, which keeps the
  // completion pick off their path. A holder released before that is
  // already free when the conflict is recorded.
  logic [63:0] free_padded;
  logic        holder_gone;
  logic        released;
  logic [5:0]  released_index;
  logic [N-1:0] silent_free;
  logic        released_silent;

  assign free_padded = 64'(is_free);
  assign holder_gone = free_padded[outcome_holder];

  // An entry kept through a core reset leaves with no completion. Every
  // waiter then looks up again, since any of them may have waited for it.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      released <= 1'b0;
      released_silent <= 1'b0;
    end else begin
      released <= release_valid;
      released_silent <= (silent_free != '0);
    end
  end

  always_ff @(posedge core_clk) begin
    released_index <= release_index;
  end

  logic [N-1:0] entry_clock_static;
  logic [N-1:0] entry_clock_dynamic;

  for (genvar n = 0; n < N; n++) begin : g_entry
    logic   outcome_here;
    logic   operand_here;
    logic   done_here;
    logic   wake_here;
    logic   dynamic_write;
    state_t after_result;
    state_t next_state;
    logic [1:0] write_counts;
    logic [1:0] counts_left;
    logic [1:0] counts_next;
    logic       kept;
    logic       silent;
    logic [2:0] restart_step;

    assign outcome_here = outcome_valid && (outcome_miss || outcome_conflict) && (outcome_index == 6'(n));
    assign operand_here = operand_valid && (operand_index == 6'(n));
    assign done_here = done_valid && (done_index == 6'(n));
    assign wake_here = (released && (entry_wait[n] == released_index)) || released_silent;
    assign dynamic_write = allocate[n] || operand_here || outcome_here || sd_respond[n];

    // Every step that writes waits for the scheduler to accept the write
    // before the entry moves on. A later step of the same transition may miss
    // on the entry just written, and the scheduler orders a read only after
    // an accepted write.
    always_comb begin
      if (result_write) begin
        after_result = WRITE;
      end else if (result_final) begin
        after_result = COMPLETE;
      end else if (result_shootdown) begin
        after_result = SD_READY;
      end else begin
        after_result = READY;
      end
    end

    always_comb begin
      next_state = entry_state[n];
      case (entry_state[n])
        FREE: begin
          if (allocate[n]) begin
            next_state = PIPE;
          end
        end
        READY: begin
          if (replay[n]) begin
            next_state = PIPE;
          end
        end
        PIPE: begin
          if (operand_here) begin
            next_state = after_result;
          end else if (outcome_here && outcome_miss) begin
            next_state = FILL;
          end else if (outcome_here && holder_gone) begin
            next_state = READY;
          end else if (outcome_here) begin
            next_state = HOLDER;
          end
        end
        FILL: begin
          if (operand_here) begin
            next_state = after_result;
          end
        end
        HOLDER: begin
          if (wake_here) begin
            next_state = READY;
          end
        end
        WRITE: begin
          if (done_here && done_final && silent) begin
            next_state = FREE;
          end else if (done_here && done_final) begin
            next_state = COMPLETE;
          end else if (done_here && done_shootdown) begin
            next_state = SD_READY;
          end else if (done_here) begin
            next_state = READY;
          end
        end
        SD_READY: begin
          if (sd_start[n]) begin
            next_state = SD_WAIT;
          end
        end
        SD_WAIT: begin
          if (sd_respond[n] && (sd_rsp_status == ST_OK)) begin
            next_state = READY;
          end else if (sd_respond[n]) begin
            next_state = COMPLETE;
          end
        end
        COMPLETE: begin
          if (release_entry[n]) begin
            next_state = FREE;
          end
        end
        default: begin
          next_state = FREE;
        end
      endcase
    end

    // Head counts owed by a transition whose commit was accepted, zero in a
    // free entry. A core reset alone keeps an entry that owes, which then
    // finishes its head steps with no completion. The counts are not reset,
    // so a handshake in the reset's first edge still counts, and the reset,
    // which lasts several cycles, reads them registered to keep the write
    // response off its path.
    assign counts_next = done_here ? write_counts : counts_left;
    assign kept = !both_rst && (counts_left != 2'b00);
    assign restart_step = counts_left[0] ? STEP_M_COUNT : STEP_G_COUNT;
    assign silent_free[n] = (entry_state[n] == WRITE) && done_here && done_final && silent;

    always_ff @(posedge core_clk) begin
      if (both_rst) begin
        counts_left <= 2'b00;
      end else begin
        counts_left <= counts_next;
      end
    end

    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        silent <= kept;
      end else if (is_free[n]) begin
        silent <= 1'b0;
      end
    end

    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        entry_state[n] <= kept ? READY : FREE;
      end else begin
        entry_state[n] <= next_state;
      end
    end

    // Command fields, written once at allocation
    pse_clock_gate u_static_gate (
      .clk         (core_clk),
      .enable      (allocate[n]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock_static[n])
    );

    logic [39:0] page;
    logic [39:0] guest_page;
    logic [11:0] tag;
    logic [1:0]  opcode;
    logic [1:0]  size;
    logic [1:0]  region;
    logic        immutable;
    logic        validated;

    always_ff @(posedge entry_clock_static[n]) begin
      page <= new_page;
      guest_page <= new_guest_page;
      tag <= new_tag;
      opcode <= new_opcode;
      size <= new_size;
      region <= new_region;
      immutable <= new_immutable;
      validated <= new_validated;
    end

    assign entry_page[n] = page;
    assign entry_guest_page[n] = guest_page;
    assign entry_tag[n] = tag;
    assign entry_opcode[n] = opcode;
    assign entry_size[n] = size;
    assign entry_region[n] = region;
    assign entry_immutable[n] = immutable;
    assign entry_validated[n] = validated;

    // Step, owner, result and wait fields
    pse_clock_gate u_dynamic_gate (
      .clk         (core_clk),
      .enable      (dynamic_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clock_dynamic[n])
    );

    logic [2:0]  step;
    logic [15:0] asid;
    logic [21:0] payload;
    logic [3:0]  status;
    logic [7:0]  hold_set;
    logic [1:0]  hold_way;
    logic [5:0]  wait_index;

    // The step is clocked apart, since a reset that keeps the entry sets it.
    // A free entry loads the first step in every cycle, which keeps the late
    // take signal off its multiplexer.
    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        step <= restart_step;
      end else if (operand_here) begin
        step <= result_next_step;
      end else if (is_free[n]) begin
        step <= new_step;
      end
    end

    // Allocation takes the last arm, so the late take signal reaches only
    // the clock gate enable and not the data multiplexers. An entry that is
    // allocated has no other event in the same cycle.
    always_ff @(posedge entry_clock_dynamic[n]) begin
      if (operand_here) begin
        write_counts <= result_counts_left;
        payload <= result_payload;
        status <= result_status[3:0];
        if (result_shootdown) begin
          asid <= result_owner;
        end
      end else if (outcome_here) begin
        hold_set <= outcome_set;
        hold_way <= outcome_way;
        wait_index <= outcome_holder;
      end else if (sd_respond[n]) begin
        status <= sd_rsp_status[3:0];
        payload <= {6'd0, sd_rsp_agents};
      end else begin
        asid <= new_asid;
        payload <= '0;
        status <= '0;
      end
    end

    assign entry_step[n] = step;
    assign entry_asid[n] = asid;
    assign entry_payload[n] = payload;
    assign entry_status[n] = status;
    assign entry_hold_set[n] = hold_set;
    assign entry_hold_way[n] = hold_way;
    assign entry_wait[n] = wait_index;
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  logic [63:0] in_pipe_padded;
  logic [63:0] in_fill_padded;
  logic [63:0] in_write_padded;

  for (genvar n = 0; n < 64; n++) begin : g_padded
    if (n < N) begin : g_entry_state
      assign in_pipe_padded[n] = (entry_state[n] == PIPE);
      assign in_fill_padded[n] = (entry_state[n] == FILL);
      assign in_write_padded[n] = (entry_state[n] == WRITE);
    end else begin : g_none
      assign in_pipe_padded[n] = 1'b0;
      assign in_fill_padded[n] = 1'b0;
      assign in_write_padded[n] = 1'b0;
    end
  end

`ifndef SYNTHESIS
  // From a random start the design runs unreset until the synchronized
  // reset acts, so the checks hold from the first reset on
  bit core_reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (core_rst === 1'b1) begin
      core_reset_seen <= 1'b1;
    end
  end

  response_expected: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0 || !core_reset_seen) (sd_rsp_valid) -> (sd_active));
  operand_in_flight: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0 || !core_reset_seen) (operand_valid) -> (in_pipe_padded[operand_index] || in_fill_padded[operand_index]));
  outcome_in_flight: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0 || !core_reset_seen) (outcome_valid) -> (in_pipe_padded[outcome_index]));
  done_waits: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0 || !core_reset_seen) (done_valid) -> (in_write_padded[done_index]));
  holder_not_self: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0 || !core_reset_seen) (outcome_valid && outcome_conflict) -> ((outcome_holder != outcome_index)));
  result_status_fits: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0 || !core_reset_seen) (operand_valid) -> ((result_status[7:4] == '0)));
  response_status_fits: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0 || !core_reset_seen) (sd_rsp_valid) -> ((sd_rsp_status[7:4] == '0)));
`endif

endmodule
