# ---------------------------------------------------------------------------
# config.mk  Layout settings for mopti_pse on asap7, by stage
# ---------------------------------------------------------------------------

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME     = mopti_pse
export DESIGN_NICKNAME = mopti_pse
export PLATFORM        = asap7

# ---------------------------------------------------------------------------
# Libraries and corners
# ---------------------------------------------------------------------------

# The first flavour listed gives the flow's tap, tie and hold-buffer cells.
# Fill comes in all three, and every other cell keeps the flavour that
# synthesis or a repair chose.
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export MACRO_MASTERS   = fakeram_256x128 fakeram7_256x34 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The SRAM views have no layout of their own.
export GDS_ALLOW_EMPTY = fake.*

# Estimates on every stage: clock wires on M5, resistance on M8 and M9
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/setrc.tcl

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/flow/synth/mopti_pse.v
export VERILOG_FILES       ?= $(SYNTH_NETLIST_FILES)
export SDC_FILE             = $(PROJECT_DIR)/constraints/flow.sdc

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Outline: 3:2 tall at 53% starting utilization, frozen with the RTL by
# PLAN_DIE_WIDTH
export PRE_FLOORPLAN_TCL    = $(FLOW_DIR)/outline.tcl
export PLAN_UTILIZATION     = 0.53
export PLAN_ASPECT          = 1.5
export PLAN_CORE_MARGIN     = 1.08
export PLAN_DIE_WIDTH      ?= 139.968

# Keep-out for the voltage and process monitor, then the scan swap
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan.tcl
export PLAN_KEEPOUT_SIZE    = 15
export PLAN_KEEPOUT_X_SHARE = 0.40

# Band around the keep-out left free at global placement
export PLAN_KEEPOUT_RING    = 4

# Macros
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macros.tcl
export PLAN_INGRESS_WIDTH   = 18
export PLAN_DATA_CHANNEL    = 30
export PLAN_DATA_GAP        = 8
export PLAN_MACRO_SPACING   = 18
# North tag pair: the channel between its banks, and its distance above the
# upper queue bank
export PLAN_TAG_NORTH_CHANNEL = 9.72
export PLAN_TAG_NORTH_GAP   = 10
export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2

# Bump budget: 3% static drop per rail at 1.25 times the virus power. The
# standard-cell figure is the virus estimate that the load check spreads.
export PLAN_BUMP_BUDGET_MW  = 8.6
export PLAN_CELL_POWER_MW   = 20.0

# Taps and power grid
export TAPCELL_TCL          = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL         = $(FLOW_DIR)/bumps.tcl
export PLAN_BUMP_PAD        = 16

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_post.tcl
export PORT_BUFFER_CELL     = BUFx3_ASAP7_75t_SL
export IO_PLACER_H          = M6
export IO_PLACER_V          = M5

# At 0.62 the cells spread over the data channel, and the nets between them
# and the tracker crossed the West data banks on M6, the only horizontal layer
# over a bank, where it overflowed at the banks' pin edge.
export PLACE_DENSITY        = 0.70

# Scan chains, stitched after the first global placement. The core domain
# holds about 13,000 flops and the fabric domain about 460, so chains 0 to 14
# take the core flops and chain 15 the fabric flops: of the splits that keep
# the domains apart, this gives the shortest longest chain.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CORE_CHAINS     = 15
export SCAN_FABRIC_CHAINS   = 1
export SCAN_FIRST_STAGES    = *_sync.stage1*
export SCAN_BAND            = 10

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The tree aims 10 ps under the 80 ps skew limit, to leave room for the SRAM
# clock pins that are hung on it afterwards.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export SCAN_REORDER_TCL       = $(FLOW_DIR)/scan_reorder.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LAYOUT_SDC             = $(SDC_FILE)
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_skew 70
export CLOCK_PORT_BUFFER_CELL = BUFx12f_ASAP7_75t_R

# ---------------------------------------------------------------------------
# Repair and routing
# ---------------------------------------------------------------------------

export HOLD_SLACK_MARGIN  = 15
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7
