# ---------------------------------------------------------------------------
# config_900.mk  Layout settings of the 900 MHz speed grade
# ---------------------------------------------------------------------------

# The grade lays out release 1.0's synthesized netlist in release 1.0's
# floorplan: outline, keep-out, macros, pins, grid and bumps come from
# config.mk unchanged, and this file sets only what the grade may change.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# core_clk at 1.111 ns
export SDC_FILE = $(PROJECT_DIR)/constraints/grade_900/flow.sdc
