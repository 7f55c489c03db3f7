// ---------------------------------------------------------------------------
// pse_cfg.sv  Configuration registers, counters and BIST control
// ---------------------------------------------------------------------------

module pse_cfg
  import pse_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        both_rst,
  input  logic        scan_en,

  // Access from the dispatch
  input  logic        cfg_req_valid,
  input  logic        cfg_req_write,
  input  logic [7:0]  cfg_req_register,
  input  logic [39:0] cfg_req_data,
  output logic        cfg_rsp_valid,
  output logic [7:0]  cfg_rsp_status,
  output logic [39:0] cfg_rsp_data,
  input  logic        cfg_cpl_written,

  // Register values
  output logic [39:0] table_base,
  output logic [15:0] agent_mask,
  output logic [23:0] sd_timeout,

  // Cache invalidation
  output logic        inval_req,
  input  logic        inval_busy,

  // Counter events
  input  logic        count_cmd,
  input  logic        count_hit,
  input  logic        count_miss,
  input  logic        count_error,

  // Owed-mask exchange through the flush sequencer
  output logic        release_valid,
  output logic [15:0] release_mask,
  input  logic        release_done,
  input  logic [15:0] release_owed,

  // Memory BIST
  output logic        bist_start,
  output logic        bist_release,
  input  logic        bist_done,
  input  logic [9:0]  bist_pass
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_RELEASE,
    S_BIST,
    S_INVAL,
    S_INVAL_WAIT,
    S_RESPOND
  } state_t;

  state_t      state;

  logic        access;
  logic        register_known;
  logic        register_writable;
  logic        bad_access;
  logic [39:0] read_value;
  logic        table_base_load;
  logic        table_base_clk;
  logic        inval_seen;
  logic        bist_finished;
  logic        bist_answer;
  logic [9:0]  bist_result;
  logic [7:0]  pending_status;
  logic [39:0] pending_data;

  logic [3:0]  count_event;
  logic [39:0] counter [4];

  // -------------------------------------------------------------------------
  // Decode
  // -------------------------------------------------------------------------
  // The dispatch may hold its request through the cycle of the answer, so
  // that cycle takes no new access
  assign access = (state == S_IDLE) & cfg_req_valid & ~cfg_rsp_valid;

  always_comb begin
    register_known    = 1'b1;
    register_writable = 1'b1;
    read_value        = '0;
    case (cfg_req_register)
      REG_TABLE_BASE:    read_value = table_base;
      REG_AGENT_MASK:    read_value = {24'd0, agent_mask};
      REG_SD_TIMEOUT:    read_value = {16'd0, sd_timeout};
      REG_AGENT_RELEASE: read_value = '0;
      REG_BIST_CTRL:     read_value = {29'd0, bist_finished, bist_result};
      REG_COUNT_CMDS: begin
        register_writable = 1'b0;
        read_value        = counter[0];
      end
      REG_COUNT_HITS: begin
        register_writable = 1'b0;
        read_value        = counter[1];
      end
      REG_COUNT_MISSES: begin
        register_writable = 1'b0;
        read_value        = counter[2];
      end
      REG_COUNT_ERRORS: begin
        register_writable = 1'b0;
        read_value        = counter[3];
      end
      default: begin
        register_known    = 1'b0;
        register_writable = 1'b0;
      end
    endcase
  end

  assign bad_access = ~register_known | (cfg_req_write & ~register_writable);

  // -------------------------------------------------------------------------
  // Access sequence
  // -------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      state          <= S_IDLE;
      release_valid  <= 1'b0;
      bist_start     <= 1'b0;
      bist_answer    <= 1'b0;
      bist_release   <= 1'b0;
      inval_req      <= 1'b0;
      inval_seen     <= 1'b0;
      cfg_rsp_valid  <= 1'b0;
      pending_status <= ST_OK;
      pending_data   <= '0;
      agent_mask     <= 16'hFFFF;
      sd_timeout     <= 24'd4096;
      bist_finished  <= 1'b0;
      bist_result    <= '0;
    end else begin
      bist_start    <= 1'b0;
      bist_release  <= 1'b0;
      inval_req     <= 1'b0;
      cfg_rsp_valid <= 1'b0;
      case (state)
        S_IDLE: begin
          if (access) begin
            pending_status <= bad_access ? ST_BAD_REGISTER : ST_OK;
            pending_data   <= (bad_access | cfg_req_write) ? 40'd0 : read_value;
            if (bad_access) begin
              state <= S_RESPOND;
            end else if (cfg_req_register == REG_AGENT_RELEASE) begin
              release_valid <= 1'b1;
              state         <= S_RELEASE;
            end else if (cfg_req_write) begin
              case (cfg_req_register)
                REG_TABLE_BASE: begin
                  inval_req <= 1'b1;
                  state     <= S_INVAL;
                end
                REG_AGENT_MASK: begin
                  agent_mask <= cfg_req_data[15:0];
                  state      <= S_RESPOND;
                end
                REG_SD_TIMEOUT: begin
                  sd_timeout <= cfg_req_data[23:0];
                  state      <= S_RESPOND;
                end
                default: begin
                  if (cfg_req_data[0]) begin
                    bist_start  <= 1'b1;
                    bist_answer <= 1'b1;
                    state      <= S_BIST;
                  end else begin
                    state <= S_RESPOND;
                  end
                end
              endcase
            end else begin
              state <= S_RESPOND;
            end
          end
        end

        S_RELEASE: begin
          if (release_done) begin
            release_valid <= 1'b0;
            pending_data  <= {24'd0, release_owed};
            state         <= S_RESPOND;
          end
        end

        S_BIST: begin
          if (bist_done) begin
            bist_finished  <= 1'b1;
            bist_result    <= bist_pass;
            pending_status <= (&bist_pass) ? ST_OK : ST_BIST_FAIL;
            pending_data   <= {30'd0, bist_pass};
            inval_req      <= 1'b1;
            state          <= S_INVAL;
          end
        end

        // The walk may start a cycle or more after the request, so the
        // answer waits for the busy flag to rise and then fall
        S_INVAL: begin
          inval_seen <= 1'b0;
          state      <= S_INVAL_WAIT;
        end

        S_INVAL_WAIT: begin
          if (inval_busy) begin
            inval_seen <= 1'b1;
          end
          if (inval_seen & ~inval_busy) begin
            state <= S_RESPOND;
          end
        end

        default: begin
          cfg_rsp_valid <= 1'b1;
          state         <= S_IDLE;
        end
      endcase

      // The command channel reopens only once the BIST completion is in the
      // completion queue, which may be full when the answer is ready
      if (bist_answer & cfg_cpl_written) begin
        bist_release <= 1'b1;
        bist_answer  <= 1'b0;
      end
    end
  end

  assign release_mask   = cfg_req_write ? cfg_req_data[15:0] : 16'd0;
  assign cfg_rsp_status = pending_status;
  assign cfg_rsp_data   = pending_data;

  // -------------------------------------------------------------------------
  // Table base
  // -------------------------------------------------------------------------
  // A core reset alone keeps the base, since the transitions that it cut
  // after their commit finish in this table.
  assign table_base_load = both_rst | (~core_rst & access & cfg_req_write & (cfg_req_register == REG_TABLE_BASE));

  pse_clock_gate u_table_base_gate (
    .clk         (core_clk),
    .enable      (table_base_load),
    .test_enable (scan_en),
    .gated_clk   (table_base_clk)
  );

  always_ff @(posedge table_base_clk) begin
    if (both_rst) begin
      table_base <= '0;
    end else begin
      table_base <= cfg_req_data;
    end
  end

  // -------------------------------------------------------------------------
  // Counters
  // -------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      count_event <= '0;
    end else begin
      count_event <= {count_error, count_miss, count_hit, count_cmd};
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_counter
    logic        counter_clk;
    logic [39:0] value;

    pse_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (core_rst | count_event[i]),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (core_rst) begin
        value <= '0;
      end else begin
        value <= value + 40'd1;
      end
    end

    assign counter[i] = value;
  end

endmodule
