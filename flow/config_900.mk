# ---------------------------------------------------------------------------
# config_900.mk  Layout settings of the 900 MHz speed grade
# ---------------------------------------------------------------------------

# The grade lays out release 1.0's synthesized netlist in release 1.0's
# floorplan: outline, keep-out, macros, pins, grid and bumps come from
# config.mk unchanged, and this file sets only what the grade may change.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# core_clk at 1.111 ns
export SDC_FILE = $(PROJECT_DIR)/constraints/grade_900/flow.sdc

# Pins as release 1.0's placed DEF has them (flow/place_pre.tcl)
export RELEASE_PIN_DEF = $(PROJECT_DIR)/build/flow/mopti_pse.place.def

# Output ports get held buffers at their pins, as the inputs do, and so does
# an input whose loads include a held cell (fk_ready), which the stock port
# buffering skips and the repair then buffered 98 um from its pin.
export PORT_BUFFER_OUTPUTS         = 1
export PORT_BUFFER_OUTPUTS_AT_PINS = 1
export PORT_BUFFER_EVERY_INPUT     = 1

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# At 0.70 the grade's global route left crossings of the West data banks a
# track over their room on M6, and at 0.64 the cells spread into the data
# channel and crossed the banks more. 0.66 gave the fewest and the best
# setup at global route.
export PLACE_DENSITY = 0.66

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# Only the root level gets the wide clock rule, since upper clock nets that
# crossed a data bank took two of the six tracks that M6 has there.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 70 -apply_ndr root_only

# The buffer that feeds the copy of a leaf buffer at an SRAM clock pin is
# sized for the copy's load too (flow/sram_clocks.tcl). A BUFx2 above the
# leaf that clocks the first two tag banks drove both copies at 112 ps of
# slew at SS, and the two banks took their clock 25 ps after the latest
# register, 89 ps of skew against the limit of 80 ps.
export SRAM_CLOCK_PARENTS = 1
