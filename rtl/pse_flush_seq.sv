// ---------------------------------------------------------------------------
// pse_flush_seq.sv  Shootdown, acknowledgements, time-out and flush-by-key
// ---------------------------------------------------------------------------

module pse_flush_seq
  import pse_pkg::*;
(
  input  logic        scan_en,

  // Core side
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        fabric_rst_core,

  input  logic        sd_req_valid,
  output logic        sd_req_ready,
  input  logic [15:0] sd_req_asid,
  input  logic [39:0] sd_req_page,
  input  logic [1:0]  sd_req_size,
  output logic        sd_rsp_valid,
  output logic [7:0]  sd_rsp_status,
  output logic [15:0] sd_rsp_agents,

  input  logic [15:0] agent_mask,
  input  logic [23:0] sd_timeout,
  input  logic        release_valid,
  input  logic [15:0] release_mask,
  output logic        release_done,
  output logic [15:0] release_owed,

  output logic        fk_valid,
  input  logic        fk_ready,
  output logic [15:0] fk_asid,
  output logic [39:0] fk_page,
  output logic [1:0]  fk_size,
  input  logic        fk_done,

  // Fabric side
  input  logic        fabric_clk,
  input  logic        fabric_rst,
  input  logic        core_rst_fabric,

  output logic        sd_valid,
  output logic [15:0] sd_asid,
  output logic [39:0] sd_page,
  output logic [1:0]  sd_size,
  input  logic [15:0] sd_ack
);

  // Result codes carried from the fabric side
  localparam logic [1:0] RESULT_OK      = 2'd0;
  localparam logic [1:0] RESULT_TIMEOUT = 2'd1;
  localparam logic [1:0] RESULT_OWED    = 2'd2;

  // -------------------------------------------------------------------------
  // Core side
  // -------------------------------------------------------------------------
  typedef enum logic [2:0] {
    C_IDLE,
    C_REQUEST,
    C_ABORT,
    C_FLUSH,
    C_FLUSH_WAIT,
    C_RESPOND
  } core_state_t;

  core_state_t core_state;

  logic        request;
  logic        capture;
  logic        capture_release;
  logic        core_payload_clk;
  logic        operation;
  logic [15:0] held_mask;
  logic [23:0] held_timeout;
  logic        done_core;
  logic [15:0] acked_core;
  logic [15:0] acked_seen;
  logic        done_fabric;
  logic [15:0] acked;
  logic [1:0]  result_code;
  logic [15:0] result_agents;

  assign sd_req_ready    = (core_state == C_IDLE) & ~done_core & ~core_rst & ~fabric_rst_core;
  assign capture         = sd_req_ready & (sd_req_valid | release_valid);
  assign capture_release = ~sd_req_valid;

  // Payload held for the fabric while the request is up
  pse_clock_gate u_core_payload_gate (
    .clk         (core_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (core_payload_clk)
  );

  always_ff @(posedge core_payload_clk) begin
    operation    <= capture_release;
    fk_asid      <= sd_req_asid;
    fk_page      <= sd_req_page;
    fk_size      <= sd_req_size;
    held_mask    <= capture_release ? release_mask : agent_mask;
    held_timeout <= sd_timeout;
  end

  pse_sync #(.WIDTH(17)) u_done_sync (
    .clk (core_clk),
    .d   ({done_fabric, acked}),
    .q   ({done_core, acked_core})
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_state    <= C_IDLE;
      request       <= 1'b0;
      fk_valid      <= 1'b0;
      sd_rsp_valid  <= 1'b0;
      release_done  <= 1'b0;
      sd_rsp_status <= ST_OK;
      sd_rsp_agents <= '0;
      acked_seen    <= '0;
    end else begin
      sd_rsp_valid <= 1'b0;
      release_done <= 1'b0;
      case (core_state)
        C_IDLE: begin
          acked_seen <= '0;
          if (capture) begin
            request    <= 1'b1;
            core_state <= C_REQUEST;
          end
        end

        C_REQUEST: begin
          acked_seen <= acked_seen | acked_core;
          if (fabric_rst_core) begin
            request    <= 1'b0;
            core_state <= C_ABORT;
          end else if (done_core) begin
            request       <= 1'b0;
            sd_rsp_agents <= result_agents;
            if (operation) begin
              release_done <= 1'b1;
              core_state   <= C_RESPOND;
            end else if (result_code == RESULT_OK) begin
              fk_valid   <= 1'b1;
              core_state <= C_FLUSH;
            end else begin
              sd_rsp_valid  <= 1'b1;
              sd_rsp_status <= (result_code == RESULT_OWED) ? ST_AGENT_OWED : ST_SD_TIMEOUT;
              core_state    <= C_RESPOND;
            end
          end
        end

        // A fabric reset ended the exchange. It is answered once that reset
        // is over, and the owed bits are gone with it. The reset holds the
        // acknowledged set, so it has settled through the synchronizer by then.
        C_ABORT: begin
          acked_seen <= acked_seen | acked_core;
          if (!fabric_rst_core) begin
            if (operation) begin
              release_done  <= 1'b1;
              sd_rsp_agents <= '0;
            end else begin
              sd_rsp_valid  <= 1'b1;
              sd_rsp_status <= ST_SD_ABORTED;
              sd_rsp_agents <= held_mask & ~(acked_seen | acked_core);
            end
            core_state <= C_RESPOND;
          end
        end

        C_FLUSH: begin
          if (fk_ready) begin
            fk_valid <= 1'b0;
            if (fk_done) begin
              sd_rsp_valid  <= 1'b1;
              sd_rsp_status <= ST_OK;
              sd_rsp_agents <= '0;
              core_state    <= C_RESPOND;
            end else begin
              core_state <= C_FLUSH_WAIT;
            end
          end
        end

        C_FLUSH_WAIT: begin
          if (fk_done) begin
            sd_rsp_valid  <= 1'b1;
            sd_rsp_status <= ST_OK;
            sd_rsp_agents <= '0;
            core_state    <= C_RESPOND;
          end
        end

        default: begin
          core_state <= C_IDLE;
        end
      endcase
    end
  end

  assign release_owed = sd_rsp_agents;

  // -------------------------------------------------------------------------
  // Fabric side
  // -------------------------------------------------------------------------
  typedef enum logic [1:0] {
    F_IDLE,
    F_CHECK,
    F_ACTIVE,
    F_DONE
  } fabric_state_t;

  fabric_state_t fabric_state;

  logic        handshake_rst;
  logic        request_fabric;
  logic        load;
  logic        fabric_payload_clk;
  logic        fabric_operation;
  logic [15:0] fabric_mask;
  logic [23:0] fabric_timeout;
  logic [15:0] ack_reg;
  logic        ack_window;
  logic [15:0] acked_now;
  logic [15:0] pending_now;
  logic        all_acked;
  logic        timeout_hit;
  logic [23:0] elapsed;
  logic [15:0] owed;
  logic [15:0] owed_clear;
  logic [15:0] owed_new;

  // Either reset ends the exchange, only the fabric reset clears the owed bits
  assign handshake_rst = fabric_rst | core_rst_fabric;

  pse_sync #(.WIDTH(1)) u_request_sync (
    .clk (fabric_clk),
    .d   (request),
    .q   (request_fabric)
  );

  assign load = (fabric_state == F_IDLE) & request_fabric & ~handshake_rst;

  pse_clock_gate u_fabric_payload_gate (
    .clk         (fabric_clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (fabric_payload_clk)
  );

  always_ff @(posedge fabric_payload_clk) begin
    fabric_operation <= operation;
    sd_asid          <= fk_asid;
    sd_page          <= fk_page;
    sd_size          <= fk_size;
    fabric_mask      <= held_mask;
    fabric_timeout   <= held_timeout;
  end

  // Acknowledgement port register
  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      ack_reg <= '0;
    end else begin
      ack_reg <= sd_ack;
    end
  end

  // A pulse counts when it was sampled while sd_valid was high
  assign acked_now   = acked | (ack_reg & fabric_mask & {16{ack_window}});
  assign all_acked   = ((acked_now & fabric_mask) == fabric_mask);
  assign pending_now = fabric_mask & ~acked_now;
  assign timeout_hit = (elapsed == fabric_timeout);

  // The result and the acknowledged set are data qualified by the done
  // level. They change only between handshakes and a reset leaves them as
  // they are, so the core side reads them stable whenever it sees done or
  // the reset.
  always_ff @(posedge fabric_clk) begin
    if (handshake_rst) begin
      fabric_state  <= F_IDLE;
      sd_valid      <= 1'b0;
      ack_window    <= 1'b0;
      elapsed       <= '0;
      done_fabric   <= 1'b0;
    end else begin
      ack_window <= sd_valid;
      case (fabric_state)
        F_IDLE: begin
          acked <= '0;
          if (load) begin
            fabric_state <= F_CHECK;
          end
        end

        F_CHECK: begin
          if (fabric_operation) begin
            result_code   <= RESULT_OK;
            result_agents <= owed & ~fabric_mask;
            done_fabric   <= 1'b1;
            fabric_state  <= F_DONE;
          end else if (|(owed & fabric_mask)) begin
            result_code   <= RESULT_OWED;
            result_agents <= owed & fabric_mask;
            done_fabric   <= 1'b1;
            fabric_state  <= F_DONE;
          end else begin
            sd_valid     <= 1'b1;
            elapsed      <= '0;
            fabric_state <= F_ACTIVE;
          end
        end

        F_ACTIVE: begin
          acked <= acked_now;
          if (all_acked) begin
            sd_valid      <= 1'b0;
            result_code   <= RESULT_OK;
            result_agents <= '0;
            done_fabric   <= 1'b1;
            fabric_state  <= F_DONE;
          end else if (timeout_hit) begin
            sd_valid      <= 1'b0;
            result_code   <= RESULT_TIMEOUT;
            result_agents <= pending_now;
            done_fabric   <= 1'b1;
            fabric_state  <= F_DONE;
          end else begin
            elapsed <= elapsed + 24'd1;
          end
        end

        default: begin
          if (!request_fabric) begin
            done_fabric  <= 1'b0;
            fabric_state <= F_IDLE;
          end
        end
      endcase
    end
  end

  // -------------------------------------------------------------------------
  // Owed acknowledgements
  // -------------------------------------------------------------------------
  // Agents left pending by a time-out or by a core reset owe a pulse, and
  // their next pulse pays it. A release clears the bits it names.
  assign owed_clear = ack_reg
                    | ({16{(fabric_state == F_CHECK) & fabric_operation & ~core_rst_fabric}} & fabric_mask);

  assign owed_new = {16{(fabric_state == F_ACTIVE) & (timeout_hit | core_rst_fabric)}} & pending_now;

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      owed <= '0;
    end else begin
      owed <= (owed & ~owed_clear) | owed_new;
    end
  end

endmodule
