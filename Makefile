# ---------------------------------------------------------------------------
# Makefile  Synthesis, layout, views and sign-off of mopti_pse
# ---------------------------------------------------------------------------

NUM_CORES   := 8

# Speed grade: empty for release 1.0 (core_clk at 1.25 ns), 900 for the
# 900 MHz grade. A grade has its own layout settings, constraints, sign-off
# configuration and build folder, and starts from release 1.0's synthesized
# netlist, so that the default build stays release 1.0's.
GRADE        ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
GRADE_NAME   := mopti_pse$(GRADE_SUFFIX)
GRADE_CONFIG := $(CURDIR)/flow/config$(GRADE_SUFFIX).mk
CONSTRAINTS  := $(CURDIR)/constraints$(if $(GRADE),/grade_$(GRADE))
LAYOUT_SDC_FILE := $(CONSTRAINTS)/flow.sdc
GRADE_INPUTS := $(if $(GRADE),$(GRADE_CONFIG) $(wildcard $(CONSTRAINTS)/*.sdc))

BUILD       := $(CURDIR)/build/flow$(GRADE_SUFFIX)
BUILD_LINK  := build/flow$(GRADE_SUFFIX)
STAMPS      := $(BUILD)/stamps
RESULTS     := $(BUILD)/results/asap7/mopti_pse/base
REPORTS     := $(BUILD)/reports/asap7/mopti_pse/base
SYNTH_BUILD := $(CURDIR)/build/flow
SYNTH_STAMPS := $(SYNTH_BUILD)/stamps
RELEASE_PINS := $(SYNTH_BUILD)/mopti_pse.place.def
GRADE_PINS   := $(if $(GRADE),$(SYNTH_STAMPS)/place.done $(RELEASE_PINS) flow/pins_release.tcl)
NETLIST     := $(SYNTH_BUILD)/synth/mopti_pse.v
ECO_RESULTS := $(BUILD)/results/asap7/mopti_pse/eco
ECO_REPORTS := $(BUILD)/reports/asap7/mopti_pse/eco

# The layout that the views, pictures, own checks and sign-off take: the
# routed database as the repair stage left it
LAYOUT         := eco
LAYOUT_RESULTS := $(BUILD)/results/asap7/mopti_pse/$(LAYOUT)
LAYOUT_DONE    := $(STAMPS)/$(LAYOUT).done
CONFIG_NAME    := $(GRADE_NAME)
BASE_CONFIG    := signoff/$(GRADE_NAME).toml
SIGNOFF_CONFIG := $(BASE_CONFIG)
SIGNOFF_OUT ?= $(CURDIR)/build/signoff/$(CONFIG_NAME)
SIGNOFF_FLAGS ?=
OWN_CHECKS_OUT ?= $(CURDIR)/build/own_checks$(GRADE_SUFFIX)
LAYOUT_BENCH   := BENCH=tb
SOURCES     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC    := $(CURDIR)/constraints/flow.sdc
DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

include tools/tools.mk
include ci.mk
include model/model.mk

FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
        DESIGN_CONFIG=$(GRADE_CONFIG) WORK_HOME=$(BUILD) NUM_CORES=$(NUM_CORES) \
        SYNTH_NETLIST_FILES=$(NETLIST) DONT_USE_CELLS='$(DONT_USE)' $(FLOW_TOOLS)

.PHONY: synth floorplan place cts grt route gds eco views drc-windows worst-paths test-worst-paths views-readback test-views-checks signoff signoff-grade own-checks picture \
        check-floorplan test-floorplan-check clean FORCE

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, not their dates. Each
# .hash file is rewritten only when its content differs, and each stage's
# .done file carries the hash that it was built from into the next stage. A
# hash waits for the stages that it reads, so that it sees their new results.
# Each make writes its own temporary file, since CI runs several at once.
define content_hash
$(or $(3),$(STAMPS))/$(1).hash: FORCE $(filter %.done,$(2))
	@mkdir -p $(or $(3),$(STAMPS))
	@new=$$$$(mktemp $$@.XXXXXX) && { echo '$(DONT_USE) $(NUM_CORES)'; cat $(2); } | sha256sum > $$$$new && \
	    if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

$(eval $(call content_hash,synth,design.json $(SOURCES) tools/synth.tcl tools/tools.mk $(FLOW_SDC),$(SYNTH_STAMPS)))
$(eval $(call content_hash,floorplan,$(SYNTH_STAMPS)/synth.done $(NETLIST) flow/config.mk $(GRADE_INPUTS) flow/outline.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/bumps.tcl flow/setrc.tcl))
$(eval $(call content_hash,place,$(STAMPS)/floorplan.done flow/pins.tcl flow/place_pre.tcl flow/place_post.tcl flow/port_buffers.tcl flow/scan_stitch.tcl $(GRADE_PINS)))
$(eval $(call content_hash,cts,$(STAMPS)/place.done flow/cts_pre.tcl flow/cts_post.tcl flow/port_buffers.tcl flow/sram_clocks.tcl flow/scan_reorder.tcl))
$(eval $(call content_hash,grt,$(STAMPS)/cts.done))
$(eval $(call content_hash,route,$(STAMPS)/grt.done))
$(eval $(call content_hash,gds,$(STAMPS)/route.done))
$(eval $(call content_hash,eco,$(STAMPS)/gds.done flow/eco.tcl flow/sram_clocks.tcl flow/corner_libraries.tcl flow/setrc.tcl))

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# Every grade lays out the netlist of this one synthesis at 1.25 ns.
synth: $(SYNTH_STAMPS)/synth.done

$(SYNTH_STAMPS)/synth.done: $(SYNTH_STAMPS)/synth.hash
	@test -n "$(SOURCES)" || { echo "synth: design.json lists no sources"; exit 1; }
	mkdir -p $(SYNTH_BUILD)/synth
	$(call run_synthesis,$(NETLIST),$(SYNTH_BUILD)/synth,$(FLOW_SDC),$(SOURCES)) > $(SYNTH_BUILD)/synth/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_BUILD)/synth/synth.log; exit 1; }
	grep -E "FLOW-04[012]" $(SYNTH_BUILD)/synth/synth.log || true
	cp $< $@

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------

floorplan: $(STAMPS)/floorplan.done

# A grade takes its pins from release 1.0's placement, which is built first.
ifneq ($(GRADE),)
$(SYNTH_STAMPS)/place.done: FORCE
	$(MAKE) --no-print-directory GRADE= $@
endif

# A grade's constraints source release 1.0's by their own path, so its copy
# here sources them rather than repeating them.
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash $(SYNTH_STAMPS)/synth.done
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	$(if $(GRADE),echo "source $(LAYOUT_SDC_FILE)" >,cp $(FLOW_SDC)) $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth do-floorplan
	cp $< $@

# The floorplan check runs on its own (make check-floorplan), so that a
# target it fails does not hide the placement that it judges.
place: $(STAMPS)/place.done

$(STAMPS)/place.done: $(STAMPS)/place.hash $(STAMPS)/floorplan.done
	$(FLOW) do-place
	RESULTS=$(RESULTS) ODB=3_place.odb DEF=$(BUILD)/mopti_pse.place.def \
	    $(call run_layout_script,$(CURDIR)/scripts/write_def.tcl)
	cp $< $@

cts: $(STAMPS)/cts.done

$(STAMPS)/cts.done: $(STAMPS)/cts.hash $(STAMPS)/place.done
	$(FLOW) do-cts
	cp $< $@

grt: $(STAMPS)/grt.done

$(STAMPS)/grt.done: $(STAMPS)/grt.hash $(STAMPS)/cts.done
	$(FLOW) do-5_1_grt
	RESULTS=$(RESULTS) ODB=5_1_grt.odb DEF=$(BUILD)/mopti_pse.grt.def \
	    $(call run_layout_script,$(CURDIR)/scripts/write_def.tcl)
	cp $< $@

route: $(STAMPS)/route.done

$(STAMPS)/route.done: $(STAMPS)/route.hash $(STAMPS)/grt.done
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $< $@

# The final report writes 6_final.def before extraction, so the DEF that
# sign-off reads keeps the router's patches. The fakeregfile has no layout.
gds: $(STAMPS)/gds.done

$(STAMPS)/gds.done: $(STAMPS)/gds.hash $(STAMPS)/route.done
	$(FLOW) do-finish
	$(FLOW) do-gds
	test -s $(RESULTS)/6_final.def && test -s $(RESULTS)/6_final.gds
	cp $< $@

# ---------------------------------------------------------------------------
# ECO
# ---------------------------------------------------------------------------

# The ECO repairs what the extraction of the routed database still shows. Its
# result is a variant of its own that the final report and the GDS merge
# finish as they do the base, and that sign-off reads with
# -D layout=build/flow/results/asap7/mopti_pse/eco (a grade's in its own folder).
eco: $(STAMPS)/eco.done

$(STAMPS)/eco.done: $(STAMPS)/eco.hash $(STAMPS)/gds.done
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	PROJECT=$(CURDIR) CONSTRAINTS=$(CONSTRAINTS) RESULTS=$(RESULTS) ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 DONT_USE='$(DONT_USE)' HOLD_MARGIN=5 ECO_REPAIR_OPTIONS='$(ECO_REPAIR_OPTIONS)' \
	    $(call run_layout_script,$(CURDIR)/flow/eco.tcl) > $(ECO_REPORTS)/eco.log 2>&1 \
	    || { tail -20 $(ECO_REPORTS)/eco.log; exit 1; }
	grep '^ECO' $(ECO_REPORTS)/eco.log
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/6_1_fill.sdc $(RESULTS)/5_route.sdc $(ECO_RESULTS)/
	$(FLOW) FLOW_VARIANT=eco do-6_final.sdc do-6_report
	$(FLOW) FLOW_VARIANT=eco do-gds
	test -s $(ECO_RESULTS)/6_final.def && test -s $(ECO_RESULTS)/6_final.gds
	cp $< $@

# ---------------------------------------------------------------------------
# Checks and pictures
# ---------------------------------------------------------------------------

check-floorplan: $(STAMPS)/place.done
	DEF=$(BUILD)/mopti_pse.place.def CONFIG=$(CURDIR)/flow/config.mk \
	    $(call run_check_script,$(CURDIR)/scripts/check_floorplan.tcl)

test-floorplan-check: $(STAMPS)/place.done
	tests/cases/floorplan_check_bad_inputs.sh $(BUILD)/mopti_pse.place.def $(BUILD)/tests \
	    env CONFIG=$(CURDIR)/flow/config.mk $(call run_check_script,$(CURDIR)/scripts/check_floorplan.tcl)

# The README's picture, written from the routed design at 0.75 um a pixel
picture: $(LAYOUT_DONE)
	DEF=$(LAYOUT_RESULTS)/6_final.def PICTURE=$(CURDIR)/runs/layout$(GRADE_SUFFIX).png RESOLUTION=0.75 \
	    $(call run_picture_script,$(CURDIR)/scripts/picture.tcl)
	test $$(stat -c %s runs/layout$(GRADE_SUFFIX).png) -lt 100000

# The five worst setup and hold endpoints of each mode and corner, from a
# routed layout and sign-off's parasitics of it. Nothing is built here, so
# both must be in place.
WORST_PATHS_LAYOUT     ?= $(LAYOUT_RESULTS)
WORST_PATHS_PARASITICS ?= $(SIGNOFF_OUT)/parasitics
WORST_PATHS_OUT        ?= $(CURDIR)/build/worst_paths$(GRADE_SUFFIX)

# In OpenROAD's timer, whose slacks on the release layout equal sign-off's.
# The layout tool's read one bist path 42 ps slower, arc by arc.
worst-paths:
	CONSTRAINTS=$(CONSTRAINTS) LAYOUT_NETLIST=$(WORST_PATHS_LAYOUT)/6_final.v LAYOUT_DEF=$(WORST_PATHS_LAYOUT)/6_final.def \
	    PARASITICS=$(WORST_PATHS_PARASITICS) REPORTS=$(WORST_PATHS_OUT) \
	    $(call run_check_script,$(CURDIR)/scripts/worst_paths.tcl)

test-worst-paths:
	tests/cases/worst_paths_bad_inputs.sh $(WORST_PATHS_LAYOUT) $(WORST_PATHS_PARASITICS) $(BUILD)/tests/worst_paths \
	    $(call run_check_script,)

# ---------------------------------------------------------------------------
# Hand-off views and sign-off
# ---------------------------------------------------------------------------

# The hand-off set that the integration notes list, in one place. The check
# fails on a missing, empty, unlisted or malformed file, and writes the
# manifest of exactly these files.
VIEWS        := $(BUILD)/views
VIEWS_WORK   := $(BUILD)/views_work
VIEW_CORNERS := ss tt ff
VIEW_MODES   := func shift bist
VIEW_FILES   := mopti_pse.gds mopti_pse.lef $(foreach corner,$(VIEW_CORNERS),mopti_pse_$(corner).lib) \
                mopti_pse.v mopti_pse.spef $(foreach mode,$(VIEW_MODES),mopti_pse_$(mode).sdc) \
                mopti_pse_virus.vcd.gz mopti_pse_virus.txt mopti_pse_ir.csv mopti_pse_ir.png

# The views and their read-back keep to four processors, whatever NUM_CORES
# gives the layout steps.
VIEWS_THREADS := 4
ifndef VIEWS_CPUS
VIEWS_CPUS    := $(shell python3 -c 'import os; print(",".join(map(str, sorted(os.sched_getaffinity(0))[:4])))')
endif
VIEWS_PINNED  := taskset -c $(VIEWS_CPUS)
GRADE_LIMITS   = LIMITS=signoff/$(CONFIG_NAME).limits.toml CONSTRAINTS=$(CONSTRAINTS)
VIEWS_SETTINGS = PROJECT=$(CURDIR) CONSTRAINTS=$(CONSTRAINTS) RESULTS=$(LAYOUT_RESULTS) VIEWS=$(VIEWS) WORK=$(VIEWS_WORK) SPEF=$(VIEWS)/mopti_pse.spef \
                 THREADS=$(VIEWS_THREADS)
VIEWS_KEEPOUT_UM := $(shell sed -n 's/^export PLAN_KEEPOUT_SIZE *= *//p' flow/config.mk)

# From the database that the ECO left: each corner's Liberty and each mode's
# constraints in a session of its own, the parasitics of the extraction
# rules' only corner, and the virus run on the final netlist with the drop
# map of its power. A grade's abstract must fit release 1.0's slot, so
# release 1.0's views are built first.
views: $(LAYOUT_DONE)
	rm -rf $(VIEWS) $(VIEWS_WORK)
	mkdir -p $(VIEWS) $(VIEWS_WORK)
	cp $(LAYOUT_RESULTS)/6_final.gds $(VIEWS)/mopti_pse.gds
	cp $(LAYOUT_RESULTS)/6_final.v $(VIEWS)/mopti_pse.v
	cp $(LAYOUT_RESULTS)/6_final.spef $(VIEWS)/mopti_pse.spef
	$(VIEWS_SETTINGS) $(VIEWS_PINNED) $(call run_layout_script,$(CURDIR)/flow/views_abstract.tcl) \
	    > $(VIEWS_WORK)/abstract.log 2>&1 || { tail -20 $(VIEWS_WORK)/abstract.log; exit 1; }
	for corner in $(VIEW_CORNERS); do \
	    $(VIEWS_SETTINGS) CORNER=$$corner $(VIEWS_PINNED) $(call run_layout_script,$(CURDIR)/flow/views_timing.tcl) \
	        > $(VIEWS_WORK)/timing_$$corner.log 2>&1 || { tail -20 $(VIEWS_WORK)/timing_$$corner.log; exit 1; }; \
	done
	for mode in $(VIEW_MODES); do \
	    $(VIEWS_SETTINGS) MODE=$$mode $(VIEWS_PINNED) $(call run_layout_script,$(CURDIR)/flow/views_sdc.tcl) \
	        > $(VIEWS_WORK)/sdc_$$mode.log 2>&1 || { tail -20 $(VIEWS_WORK)/sdc_$$mode.log; exit 1; }; \
	done
	$(GRADE_LIMITS) $(LAYOUT_BENCH) ACTIVITY_VCD=$(VIEWS)/mopti_pse_virus.vcd.gz $(VIEWS_PINNED) scripts/activity_power.sh \
	    $(VIEWS)/mopti_pse.v $(VIEWS)/mopti_pse.spef virus $(VIEWS_WORK)/virus/virus
	{ echo "stimulus mopti_pse_virus.vcd.gz"; echo "netlist mopti_pse.v"; echo "scope mopti_pse_tb/dut"; \
	  sed -n 's/^TEST /test /p; s/^FIGURE virus_\(from\|to\)_ns /window_\1_ns /p' $(VIEWS_WORK)/virus/virus.sim.log; } \
	    | awk '{ name = $$1; sub(/^[^ ]+ /, ""); printf "%-16s %s\n", name, $$0 }' > $(VIEWS)/mopti_pse_virus.txt
	$(GRADE_LIMITS) $(VIEWS_PINNED) scripts/ir_map.py $(LAYOUT_RESULTS)/6_final.def $(VIEWS_WORK)/virus/virus.instances.rpt \
	    --map $(VIEWS)/mopti_pse_ir.png --csv $(VIEWS)/mopti_pse_ir.csv --work $(VIEWS_WORK)/ir_map
	$(GRADE_LIMITS) scripts/check_views.py $(VIEWS) $(VIEW_FILES) --platform $(FLOW_HOME)/platforms/asap7 \
	    --rules $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules --keepout-um $(VIEWS_KEEPOUT_UM)
	scripts/check_lef.py $(VIEWS)/mopti_pse.lef $(LAYOUT_RESULTS)/6_final.def $(if $(GRADE),--same-as $(SYNTH_BUILD)/views/mopti_pse.lef)

# Each Liberty view in a wrapper at the port budgets, against flat timing of
# the final netlist at the same corner. Run after make views.
VIEWS_READBACK := $(BUILD)/views_readback

views-readback:
	test -s $(VIEWS)/MANIFEST.txt || { echo "views_readback: FAIL no checked views in $(VIEWS)"; exit 1; }
	$(GRADE_LIMITS) $(VIEWS_PINNED) scripts/views_readback.py $(VIEWS) $(VIEWS_READBACK) --threads $(VIEWS_THREADS) -- \
	    $(call run_layout_script,)

# The checks of the views on inputs that they must refuse
test-views-checks:
	$(GRADE_LIMITS) $(VIEWS_PINNED) tests/cases/views_bad_inputs.sh $(VIEWS) $(LAYOUT_RESULTS) $(BUILD)/tests/views \
	    $(FLOW_HOME)/platforms/asap7 $(VIEWS_KEEPOUT_UM) $(call run_layout_script,)

# One configuration: its own checks beside its sign-off run, on three
# processors of their own, and neither stops the other. The target fails on
# either verdict, and passes own checks that are open only on items listed
# in signoff/pending.
signoff-grade: $(LAYOUT_DONE)
	rm -f $(OWN_CHECKS_OUT)/summary.txt
	mkdir -p $(OWN_CHECKS_OUT)
	$(MAKE) --no-print-directory own-checks > $(OWN_CHECKS_OUT)/own_checks.log 2>&1 & own=$$!; \
	signoff run $(SIGNOFF_CONFIG) -D layout=$(BUILD_LINK)/results/asap7/mopti_pse/$(LAYOUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); status=$$?; \
	wait $$own; cat $(OWN_CHECKS_OUT)/own_checks.log; \
	grep -qE '^own_checks: (PASS|OPEN)' $(OWN_CHECKS_OUT)/summary.txt && exit $$status

# Release 1.0 and then the grade, one sign-off run at a time, after both
# layouts are built. Each DRC window check needs its grade's passing run.
# Both then run side by side on their own processors, since the check gives
# each processor a fixed share of the windows, and one started beside the
# grade's run on four processors ran for two hours after all else had ended.
# A failing step stops none of the later ones.
SIGNOFF_JOBS    ?= 8
DRC_CPUS        := $(shell python3 -c 'import os; print(",".join(map(str, sorted(os.sched_getaffinity(0))[:7])))')
DRC_GRADE_CPUS  := $(shell python3 -c 'import os; print(",".join(map(str, sorted(os.sched_getaffinity(0))[7:])))')

ifeq ($(GRADE),)
signoff: $(STAMPS)/eco.done
	@test -n "$(DRC_GRADE_CPUS)" || { echo "signoff: FAIL fewer than eight processors for the DRC window checks"; exit 1; }
	$(MAKE) --no-print-directory GRADE=900 eco
	$(MAKE) --no-print-directory signoff-grade; release=$$?; \
	$(MAKE) --no-print-directory GRADE=900 signoff-grade; grade=$$?; \
	taskset -c $(DRC_CPUS) $(MAKE) --no-print-directory drc-windows > $(BUILD)/drc_windows_$(LAYOUT).log 2>&1 & drc=$$!; \
	taskset -c $(DRC_GRADE_CPUS) $(MAKE) --no-print-directory GRADE=900 drc-windows; grade_drc=$$?; \
	wait $$drc; release_drc=$$?; tail -3 $(BUILD)/drc_windows_$(LAYOUT).log; \
	echo "signoff: exit status of release 1.0 $$release, its DRC windows $$release_drc," \
	    "grade 900 $$grade, its DRC windows $$grade_drc"; \
	test $$release -eq 0 && test $$release_drc -eq 0 && test $$grade -eq 0 && test $$grade_drc -eq 0
else
signoff: signoff-grade
	$(MAKE) --no-print-directory drc-windows
endif

# The kit's deck on every window of 10 um, since sign-off draws 59 of the 294
# windows in a run. The rules that the passing sign-off run lists among the
# stock blocks' markers are not judged.
drc-windows: $(LAYOUT_DONE)
	python3 scripts/drc_windows.py $(LAYOUT_RESULTS)/6_final.gds $(SIGNOFF_OUT) --work $(BUILD)/drc_windows_$(LAYOUT)

# Own checks of the layout after the ECO, with the placed design and the scan
# chain report of its build
own-checks: $(LAYOUT_DONE)
	OWN_CHECKS_OUT=$(OWN_CHECKS_OUT) $(GRADE_LIMITS) $(LAYOUT_BENCH) GRADE=$(GRADE) \
	    GRT_LOG=$(BUILD)/logs/asap7/mopti_pse/base/5_1_grt.log scripts/own_checks.sh $(LAYOUT_RESULTS)/6_final.def $(LAYOUT_RESULTS)/6_final.v \
	    $(LAYOUT_RESULTS)/6_final.spef $(BUILD)/mopti_pse.place.def $(wildcard $(REPORTS)/scan_chains.rpt)

clean:
	rm -rf $(BUILD)

# ---------------------------------------------------------------------------
# Default
# ---------------------------------------------------------------------------

# A plain make rebuilds the layout, the hand-off views and the picture of
# release 1.0 and then of each grade.
.DEFAULT_GOAL := all

.PHONY: all
all: views picture
ifeq ($(GRADE),)
	$(MAKE) --no-print-directory GRADE=900 views picture
endif
