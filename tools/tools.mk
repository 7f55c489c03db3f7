# ---------------------------------------------------------------------------
# tools.mk  Tool commands behind the make targets
# ---------------------------------------------------------------------------

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL    := /usr/local/bin/laypnr
PICTURE_TOOL   := openroad

# Synthesis: netlist, report folder, constraints, sources
run_synthesis = $(SYNTHESIS_TOOL) --run-record $(2)/synth.run.json $(CURDIR)/tools/synth.tcl $(1) $(2) $(3) $(4)

# The stock flow runs the layout tool in place of OpenROAD.
FLOW_TOOLS := OPENROAD_EXE=$(LAYOUT_TOOL)

# Scripts and checks on a saved design take SCRIPT_THREADS, which CI lowers
# beside other work. It is kept apart from NUM_CORES, which the flow's content
# hashes include.
SCRIPT_THREADS ?= $(NUM_CORES)

# A layout script on a saved database: script, then its words as variables
run_layout_script = $(LAYOUT_TOOL) -no_init -threads $(SCRIPT_THREADS) -exit $(1)

# Pictures and the floorplan check run in OpenROAD, which reads DEF only.
run_picture_script = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_init -threads $(SCRIPT_THREADS) -exit $(1)
run_check_script   = $(PICTURE_TOOL) -no_init -threads $(SCRIPT_THREADS) -exit $(1)

# The layout tool's own repair options for the ECO: no cell moves and no new
# placement behind the tree, so that the routed database changes only where
# a repair puts a cell
ECO_REPAIR_OPTIONS := -skip_cell_moves -skip_placing_again
