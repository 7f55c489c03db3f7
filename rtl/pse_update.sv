// ---------------------------------------------------------------------------
// pse_update.sv  Transition rules, check and rewrite of one entry
// ---------------------------------------------------------------------------

module pse_update
  import pse_pkg::*;
(
  // Operand at C5
  input  logic         operand_valid,
  input  logic         operand_error,
  input  logic [127:0] operand_entry,

  // Command fields of the operand's tracker entry
  input  logic [1:0]   command_opcode,
  input  logic [2:0]   command_step,
  input  logic [1:0]   command_size,
  input  logic [15:0]  command_asid,
  input  logic         command_immutable,
  input  logic         command_validated,
  input  logic [39:0]  command_guest_page,
  input  logic [39:0]  command_page,
  input  logic [21:0]  command_payload,

  // Result
  output logic [127:0] result_entry,
  output logic         result_write,
  output logic [7:0]   result_status,
  output logic [21:0]  result_payload,
  output logic         result_final,
  output logic         result_shootdown,
  output logic [2:0]   result_next_step,
  output logic [1:0]   result_counts_left,
  output logic [15:0]  result_owner,
  output logic [39:0]  result_frame
);

  // ---------------------------------------------------------------------------
  // Entry fields
  // ---------------------------------------------------------------------------
  entry_t entry;
  entry_t rewritten;

  assign entry = entry_t'(operand_entry);

  logic is_assign;
  logic is_validate;
  logic is_reclaim;

  assign is_assign = (command_opcode == 2'(OP_ASSIGN));
  assign is_validate = (command_opcode == 2'(OP_VALIDATE));
  assign is_reclaim = (command_opcode == 2'(OP_RECLAIM));

  logic size_is_4k;
  logic size_is_2m;
  logic size_is_1g;

  assign size_is_4k = (command_size == SIZE_4K);
  assign size_is_2m = (command_size == SIZE_2M);
  assign size_is_1g = (command_size == SIZE_1G);

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  logic head_1g_owned;
  logic head_2m_owned;
  logic count_2m_zero;
  logic count_1g_zero;
  logic owner_differs;
  logic size_differs;
  logic guest_page_differs;

  assign head_1g_owned = entry.assigned && (entry.size == SIZE_1G);
  assign head_2m_owned = entry.assigned && (entry.size == SIZE_2M);
  assign count_2m_zero = (entry.count_2m == '0);
  assign count_1g_zero = (entry.count_1g == '0);
  assign owner_differs = (entry.owner != command_asid);
  assign size_differs = (entry.size != command_size);
  assign guest_page_differs = (entry.guest_page != command_guest_page);

  logic [7:0] check_status;

  always_comb begin
    check_status = ST_OK;
    case (command_step)
      STEP_G_CHECK: begin
        if (is_assign && head_1g_owned) begin
          check_status = ST_OVERLAP;
        end
      end
      STEP_M_CHECK: begin
        if (is_assign && head_2m_owned) begin
          check_status = ST_OVERLAP;
        end
      end
      STEP_PAGE: begin
        if (is_assign) begin
          if (entry.busy) begin
            check_status = ST_BUSY;
          end else if (entry.assigned) begin
            check_status = ST_ALREADY_ASSIGNED;
          end else if (size_is_2m && !count_2m_zero) begin
            check_status = ST_OVERLAP;
          end else if (size_is_1g && !count_1g_zero) begin
            check_status = ST_OVERLAP;
          end
        end else if (is_validate) begin
          if (!entry.assigned) begin
            check_status = ST_NOT_ASSIGNED;
          end else if (entry.busy) begin
            check_status = ST_BUSY;
          end else if (owner_differs) begin
            check_status = ST_WRONG_OWNER;
          end else if (size_differs) begin
            check_status = ST_WRONG_SIZE;
          end else if (guest_page_differs) begin
            check_status = ST_WRONG_GUEST_PAGE;
          end else if (entry.immutable) begin
            check_status = ST_IMMUTABLE;
          end
        end else begin
          if (!entry.assigned) begin
            check_status = ST_NOT_ASSIGNED;
          end else if (size_differs) begin
            check_status = ST_WRONG_SIZE;
          end else if (entry.immutable) begin
            check_status = ST_IMMUTABLE;
          end
        end
      end
      default: begin
        check_status = ST_OK;
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Count steps
  // ---------------------------------------------------------------------------
  // Assign counts up and reclaim counts down. One adder per count takes
  // either +1 or all ones.
  logic [9:0]  count_2m_step;
  logic [18:0] count_1g_step;
  logic [9:0]  count_2m_next;
  logic [18:0] count_1g_next;

  assign count_2m_step = is_reclaim ? '1 : 10'd1;
  assign count_1g_step = is_reclaim ? '1 : 19'd1;
  assign count_2m_next = entry.count_2m + count_2m_step;
  assign count_1g_next = entry.count_1g + count_1g_step;

  // ---------------------------------------------------------------------------
  // Rewrite
  // ---------------------------------------------------------------------------
  logic check_passed;
  logic changed;

  assign check_passed = (check_status == ST_OK);

  always_comb begin
    rewritten = entry;
    rewritten.reserved_low = '0;
    rewritten.reserved_high = '0;
    changed = 1'b0;
    case (command_step)
      STEP_PAGE: begin
        if (is_assign) begin
          rewritten.assigned = 1'b1;
          rewritten.validated = 1'b0;
          rewritten.immutable = command_immutable;
          rewritten.busy = 1'b0;
          rewritten.size = command_size;
          rewritten.owner = command_asid;
          rewritten.guest_page = command_guest_page;
          changed = 1'b1;
        end else if (is_validate) begin
          rewritten.validated = command_validated;
          changed = (entry.validated != command_validated);
        end else begin
          rewritten.busy = 1'b1;
          rewritten.validated = 1'b0;
          changed = !entry.busy || entry.validated;
        end
      end
      STEP_CLEAR: begin
        rewritten.assigned = 1'b0;
        rewritten.validated = 1'b0;
        rewritten.immutable = 1'b0;
        rewritten.busy = 1'b0;
        rewritten.size = '0;
        rewritten.owner = '0;
        rewritten.guest_page = '0;
        changed = 1'b1;
      end
      STEP_M_COUNT: begin
        rewritten.count_2m = count_2m_next;
        changed = 1'b1;
      end
      STEP_G_COUNT: begin
        rewritten.count_1g = count_1g_next;
        changed = 1'b1;
      end
      default: begin
        changed = 1'b0;
      end
    endcase
  end

  logic update_entry;

  assign update_entry = !operand_error && check_passed && changed;
  assign result_entry = update_entry ? 128'(rewritten) : operand_entry;
  assign result_write = operand_valid && update_entry;

  // ---------------------------------------------------------------------------
  // Status and payload
  // ---------------------------------------------------------------------------
  logic own_page_step;
  logic hidden_page;
  logic refused_page;

  assign own_page_step = (command_step == STEP_PAGE) || (command_step == STEP_CLEAR);

  // A command that fails on an immutable page learns nothing of it. IMMUTABLE
  // comes right after BUSY for a validate and right after NOT_ASSIGNED for a
  // reclaim, ahead of the field checks above, and the payload is zero.
  assign hidden_page = (command_step == STEP_PAGE) && entry.assigned && entry.immutable;
  assign refused_page = hidden_page && !is_assign && !(is_validate && entry.busy);

  always_comb begin
    result_status = check_status;
    result_payload = command_payload;
    if (operand_error) begin
      result_status = ST_MEMORY_ERROR;
      result_payload = '0;
    end else if (hidden_page) begin
      if (refused_page) begin
        result_status = ST_IMMUTABLE;
      end
      result_payload = '0;
    end else if (own_page_step) begin
      result_payload = result_entry[21:0];
    end else if (!check_passed) begin
      result_payload = '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Next step
  // ---------------------------------------------------------------------------
  // A reclaim reads its heads after the shootdown and before the unassigned
  // write, so that its head steps after the commit have copies to rewrite.
  logic [2:0] after_own_page;
  logic       last_at_own_page;
  logic [2:0] after_heads;
  logic [2:0] after_reclaim_page;

  assign after_own_page = size_is_4k ? STEP_M_COUNT : STEP_G_COUNT;
  assign last_at_own_page = size_is_1g;
  assign after_heads = is_reclaim ? STEP_CLEAR : STEP_PAGE;
  assign after_reclaim_page = size_is_1g ? STEP_CLEAR : STEP_G_CHECK;

  always_comb begin
    result_next_step = command_step;
    result_final = 1'b0;
    result_shootdown = 1'b0;
    case (command_step)
      STEP_G_CHECK: begin
        result_next_step = size_is_4k ? STEP_M_CHECK : after_heads;
      end
      STEP_M_CHECK: begin
        result_next_step = after_heads;
      end
      STEP_PAGE: begin
        if (is_assign) begin
          result_next_step = after_own_page;
          result_final = last_at_own_page;
        end else if (is_validate) begin
          result_final = 1'b1;
        end else begin
          result_next_step = after_reclaim_page;
          result_shootdown = 1'b1;
        end
      end
      STEP_CLEAR: begin
        result_next_step = after_own_page;
        result_final = last_at_own_page;
      end
      STEP_M_COUNT: begin
        result_next_step = STEP_G_COUNT;
      end
      default: begin
        result_final = 1'b1;
      end
    endcase
    if (operand_error || !check_passed) begin
      result_final = 1'b1;
      result_shootdown = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Head counts still owed once this write is accepted
  // ---------------------------------------------------------------------------
  // Bit 0 stands for the 2 MiB head and bit 1 for the 1 GiB head. The write
  // of the page by an assign, or of the unassigned entry by a reclaim,
  // commits the transition.
  logic commit_step;

  assign commit_step = ((command_step == STEP_PAGE) && is_assign) || (command_step == STEP_CLEAR);

  always_comb begin
    result_counts_left = 2'b00;
    if (commit_step) begin
      result_counts_left = {!size_is_1g, size_is_4k};
    end else if (command_step == STEP_M_COUNT) begin
      result_counts_left = 2'b10;
    end
  end

  // ---------------------------------------------------------------------------
  // Owner and frame
  // ---------------------------------------------------------------------------
  assign result_owner = entry.owner;
  assign result_frame = step_frame(command_page, command_step);

endmodule
