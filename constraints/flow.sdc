# ---------------------------------------------------------------------------
# flow.sdc  Functional clocks and budgets, test inputs left free
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# A speed grade's constraints set core_period before reading this file.
if {![info exists core_period]} {
    set core_period 1250
}
create_clock -name core_clk   -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period 1000 [get_ports fabric_clk]

set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks fabric_clk]
set_clock_uncertainty -hold  10 [get_clocks {core_clk fabric_clk}]

# ---------------------------------------------------------------------------
# Drivers, loads and derates
# ---------------------------------------------------------------------------

# The hand-off timing views set ports_undriven before reading this file, since
# a timing model would count the driver's delay into every arc.
if {![info exists ports_undriven]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% both ways.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34 */fakeregfile_64x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34 */fakeregfile_64x64}]

# ---------------------------------------------------------------------------
# Port groups
# ---------------------------------------------------------------------------

set command_inputs     [get_ports {cmd_valid cmd_data[*] cpl_ready}]
set command_outputs    [get_ports {cmd_ready cpl_valid cpl_data[*]}]
set shootdown_inputs   [get_ports {sd_ack[*]}]
set shootdown_outputs  [get_ports {sd_valid sd_asid[*] sd_page[*] sd_size[*]}]
set scheduler_inputs   [get_ports {axi_awready axi_wready axi_arready axi_bvalid axi_bid[*] axi_bresp[*] axi_rvalid axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast fk_ready fk_done}]
set scheduler_outputs  [get_ports {axi_awvalid axi_wvalid axi_arvalid axi_aw*[*] axi_ar*[*] axi_wdata[*] axi_wstrb[*] axi_wlast axi_bready axi_rready fk_valid fk_asid[*] fk_page[*] fk_size[*]}]

# Chains 0 to 14 hold core flops, chain 15 the fabric flops.
set fabric_scan_inputs  [get_ports {scan_in[15]}]
set fabric_scan_outputs [get_ports {scan_out[15]}]
set core_scan_inputs    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set test_controls       [get_ports {scan_en test_mode}]

# ---------------------------------------------------------------------------
# fabric_clk interfaces
# ---------------------------------------------------------------------------

set fabric_edge [at_mean_arrival fabric_clk]

# Command and completion
set_input_delay  {*}$fabric_edge -max 450 $command_inputs
set_input_delay  {*}$fabric_edge -min 0   $command_inputs
set_output_delay {*}$fabric_edge -max 450 $command_outputs
set_output_delay {*}$fabric_edge -min 0   $command_outputs

# Shootdown and acknowledge
set_input_delay  {*}$fabric_edge -max 500 $shootdown_inputs
set_input_delay  {*}$fabric_edge -min 0   $shootdown_inputs
set_output_delay {*}$fabric_edge -max 500 $shootdown_outputs
set_output_delay {*}$fabric_edge -min 0   $shootdown_outputs

# Scan chains
set_input_delay  {*}$fabric_edge -max 500 $fabric_scan_inputs
set_input_delay  {*}$fabric_edge -min 0   $fabric_scan_inputs
set_output_delay {*}$fabric_edge -max 500 $fabric_scan_outputs
set_output_delay {*}$fabric_edge -min 0   $fabric_scan_outputs

# ---------------------------------------------------------------------------
# core_clk interfaces
# ---------------------------------------------------------------------------

set core_edge [at_mean_arrival core_clk]

# AXI4 and flush-by-key
set_input_delay  {*}$core_edge -max 500 $scheduler_inputs
set_input_delay  {*}$core_edge -min 0   $scheduler_inputs
set_output_delay {*}$core_edge -max 500 $scheduler_outputs
set_output_delay {*}$core_edge -min 0   $scheduler_outputs

# Scan chains
set_input_delay  {*}$core_edge -max 500 $core_scan_inputs
set_input_delay  {*}$core_edge -min 0   $core_scan_inputs
set_output_delay {*}$core_edge -max 500 $core_scan_outputs
set_output_delay {*}$core_edge -min 0   $core_scan_outputs

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

set resets [get_ports {core_rst_n fabric_rst_n}]

# The reset ports are asynchronous. In functional modes they reach only the
# first stages of the reset synchronizers, under a bound of one fabric period.
set_max_delay 1000 -ignore_clock_latency -from $resets

# Those first stages take the release on either edge, so no hold applies.
# In test mode the synchronizers ignore the ports, so no other path exists.
set_false_path -hold -from $resets -to [get_pins {u_*rst*_sync.stage1*/D}]

# An input delay on each clock gives the ports an arrival, so that the bound
# above reaches the first stages of both domains.
set_input_delay  {*}$core_edge   -max 0 $resets
set_input_delay  {*}$core_edge   -min 0 $resets
set_input_delay  {*}$fabric_edge -max 0 $resets -add_delay
set_input_delay  {*}$fabric_edge -min 0 $resets -add_delay

# ---------------------------------------------------------------------------
# Crossings between core_clk and fabric_clk
# ---------------------------------------------------------------------------

# The clocks are asynchronous. Crossings go through synchronizers, Gray-coded
# pointers and held handshake words, whose bits must land within one period of
# the faster clock so that a Gray code never skews by a step.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk]   -to [get_clocks fabric_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Hold between unrelated clocks has no meaning once the bound above applies.
set_false_path -hold -from [get_clocks core_clk]   -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# ---------------------------------------------------------------------------
# Test ports, in the layout only
# ---------------------------------------------------------------------------

# The functional and BIST modes hold scan_en and test_mode by case analysis
# and set test_ports_held before reading this file. The layout leaves them
# free, so that shift and capture paths get their hold repaired there.
if {![info exists test_ports_held]} {

    # Test controls, both clocks
    set_input_delay  {*}$core_edge   -max 500 $test_controls
    set_input_delay  {*}$core_edge   -min 0   $test_controls
    set_input_delay  {*}$fabric_edge -max 500 $test_controls -add_delay
    set_input_delay  {*}$fabric_edge -min 0   $test_controls -add_delay

    # The tester times each domain's registers by that domain's clock, so a
    # test control launched against one clock need only reach the other
    # clock's registers within one shift period.
    set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk]   -through $test_controls -to [get_clocks fabric_clk]
    set_max_delay 10000 -ignore_clock_latency -from [get_clocks fabric_clk] -through $test_controls -to [get_clocks core_clk]
}
