// ---------------------------------------------------------------------------
// hit_latency_top.sv  Validate hit latency from queue read to queue write
// ---------------------------------------------------------------------------
// A lone command is one read from the command queue while no other command
// is between the two queues. Only lone hits whose completion is written
// before the next queue read are judged, counting both end cycles.

`timescale 1ns / 1ps

module hit_latency_top;

  mopti_pse_tb u_tb ();

  wire core_clk  = u_tb.dut.core_clk;
  wire core_rst  = u_tb.dut.core_half_rst;
  wire queue_pop = u_tb.dut.cmdq_pop;
  wire cpl_push  = u_tb.dut.cplq_push;
  wire hit       = u_tb.dut.count_hit;

  int     limit      = 8;
  longint cycle      = 0;
  int     in_flight  = 0;
  bit     watching   = 1'b0;
  bit     saw_hit    = 1'b0;
  longint read_cycle = 0;
  int     hits       = 0;
  int     others     = 0;
  int     worst      = 0;
  int     over       = 0;

  initial begin
    void'($value$plusargs("hit_limit=%d", limit));
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (core_rst !== 1'b0) begin
      in_flight <= 0;
      watching  <= 1'b0;
    end
    else begin
      in_flight <= in_flight + int'(queue_pop === 1'b1) - int'(cpl_push === 1'b1);
      if (watching && cpl_push === 1'b1) begin
        watching <= 1'b0;
        if (saw_hit || hit === 1'b1) begin
          hits <= hits + 1;
          if (int'(cycle - read_cycle + 1) > worst) begin
            worst <= int'(cycle - read_cycle + 1);
          end
          if (int'(cycle - read_cycle + 1) > limit) begin
            over <= over + 1;
          end
          $display("HIT_LATENCY hit read at core cycle %0d, completion written %0d cycles later counting both",
                   read_cycle, cycle - read_cycle + 1);
        end
        else begin
          others <= others + 1;
        end
      end
      else if (watching && queue_pop === 1'b1) begin
        watching <= 1'b0;
      end
      else if (watching && hit === 1'b1) begin
        saw_hit <= 1'b1;
      end
      if (queue_pop === 1'b1 && in_flight == 0) begin
        watching   <= 1'b1;
        saw_hit    <= 1'b0;
        read_cycle <= cycle;
      end
    end
  end

  final begin
    if (hits == 0) begin
      $display("HIT_LATENCY FAIL no lone validate hit was seen (%0d other lone commands)", others);
    end
    else if (over > 0) begin
      $display("HIT_LATENCY FAIL worst %0d core cycles over %0d lone hits, %0d over the limit of %0d",
               worst, hits, over, limit);
    end
    else begin
      $display("HIT_LATENCY PASS worst %0d core cycles over %0d lone hits, limit %0d", worst, hits, limit);
    end
  end

endmodule
