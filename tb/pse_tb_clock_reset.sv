// ---------------------------------------------------------------------------
// pse_tb_clock_reset.sv  Core and fabric clocks and their resets
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module pse_tb_clock_reset (
  output logic core_clk,
  output logic fabric_clk,
  output logic core_rst_n,
  output logic fabric_rst_n
);

  import pse_tb_pkg::*;

  realtime fabric_phase;
  realtime fabric_slip = 0.0;

  initial begin
    realtime period;
    int      seed;
    int      phase_ps;
    core_clk     = 1'b0;
    fabric_clk   = 1'b0;
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period_ns = period;
    end
    if ($value$plusargs("fabric_period_ns=%f", period)) begin
      fabric_period_ns = period;
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    phase_ps     = (seed * 7919 + 271) % 1000;
    fabric_phase = phase_ps / 1000.0 * fabric_period_ns;
  end

  // Clocks, asynchronous, with a random phase between them
  initial begin
    #0.001;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #0.001;
    #(fabric_phase);
    forever begin
      #(fabric_period_ns / 2.0);
      fabric_clk = ~fabric_clk;
      if (!fabric_clk && fabric_slip > 0.0) begin
        #(fabric_slip);
        fabric_slip = 0.0;
      end
    end
  end

  // One longer low phase moves the fabric clock against the core clock
  task automatic slip_fabric(realtime delay);
    fabric_slip = delay;
  endtask

  // -------------------------------------------------------------------------
  // Reset control
  // -------------------------------------------------------------------------
  task automatic assert_core();
    core_rst_n      = 1'b0;
    core_in_reset   = 1'b1;
    core_reset_fall = $realtime;
  endtask

  task automatic release_core();
    core_rst_n      = 1'b1;
    core_in_reset   = 1'b0;
    core_reset_rise = $realtime;
  endtask

  task automatic assert_fabric();
    fabric_rst_n      = 1'b0;
    fabric_in_reset   = 1'b1;
    fabric_reset_fall = $realtime;
  endtask

  task automatic release_fabric();
    fabric_rst_n      = 1'b1;
    fabric_in_reset   = 1'b0;
    fabric_reset_rise = $realtime;
  endtask

  task automatic pulse_core(realtime length);
    assert_core();
    #(length);
    release_core();
  endtask

  task automatic pulse_fabric(realtime length);
    assert_fabric();
    #(length);
    release_fabric();
  endtask

  // Both resets, asserted together; a positive skew releases the fabric
  // later, a negative one the core.
  task automatic pulse_both(realtime length, realtime skew);
    assert_core();
    assert_fabric();
    if (skew >= 0) begin
      #(length);
      release_core();
      #(skew);
      release_fabric();
    end
    else begin
      #(length);
      release_fabric();
      #(-skew);
      release_core();
    end
  endtask

  // Power-on: both from time zero, released at the minimum length
  task automatic power_on(realtime length, realtime skew);
    core_reset_fall   = 0;
    fabric_reset_fall = 0;
    if (skew >= 0) begin
      #(length);
      release_core();
      #(skew);
      release_fabric();
    end
    else begin
      #(length);
      release_fabric();
      #(-skew);
      release_core();
    end
  endtask

endmodule
