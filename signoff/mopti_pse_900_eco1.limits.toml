# Mopti-PSE 900 MHz speed grade with ECO 1: limits of the specification, as the grade

kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells; this is a ceiling at twice that
cells = 100000

[limits]
# 3% per rail at 1.25 times the virus power; static drop scales with current,
# so the bar at the virus power itself is 3% / 1.25
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for IR analysis with an access every cycle: the 800 MHz figures
# scaled by 900/800
[power.macro_mw]
fakeram_256x128 = 3.375
fakeram7_256x34 = 1.35
fakeregfile_64x64 = 0.9

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Command and completion, fabric clock, from the fabric stop
[[timing.port]]
name = ["cmd_*", "cpl_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Shootdown and acknowledge, fabric clock, farther agents
[[timing.port]]
name = ["sd_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# AXI4 and flush-by-key, core clock, the adjacent scheduler
[[timing.port]]
name = ["axi_*", "fk_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Every port in scan shift, tester timing at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# ---------------------------------------------------------------------------
# Throughput, from the testbench's FIGURE lines
# ---------------------------------------------------------------------------

# Validates that hit retire one every 2 core cycles
[[goal]]
figure = "bench_hit_interval_cycles"
max = 2.0

# Misses retire one every 160/N cycles at a 160-cycle memory round trip: the
# bench memory answers 160 cycles after axi_arvalid rises
[[goal]]
figure = "miss_interval_times_depth"
value = "bench_miss_interval_at_port_cycles * bench_tracker_depth"
max = 160.0

# ---------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ---------------------------------------------------------------------------

# The outline and pins of the 800 MHz grade, 139.968 x 209.952 um
[[goal]]
figure = "die_area_um2"
max = 29387.0
