# ---------------------------------------------------------------------------
# eco1.mk  Functional ECO 1 on both routed layouts
# ---------------------------------------------------------------------------

ECO1_BUILD   := $(CURDIR)/build/eco1
ECO1_SOURCE  := $(ECO1_BUILD)/source
ECO1_PATCHES := eco/rtl.patch eco/tb.patch
ECO1_DESIGN  := $(ECO1_BUILD)/design.json
ECO1_NETLIST := $(ECO1_BUILD)/synth/mopti_pse.v
ECO1_STAMPS  := $(ECO1_BUILD)/stamps
ECO1_FILES    = $(patsubst %,$(ECO1_SOURCE)/%,$(SOURCES))

.PHONY: eco1-source eco1-synth

# ---------------------------------------------------------------------------
# Patched copy of the sources
# ---------------------------------------------------------------------------

# rtl/ and tb/ stay as released. The patches apply to a copy, which is
# replaced file by file only where its content changes, so that the stages
# after it see content and not dates.
eco1-source: $(ECO1_DESIGN)

# Each make stages its own copy, since both grades' stages may run at once.
$(ECO1_DESIGN): FORCE
	mkdir -p $(ECO1_BUILD)
	staging=$$(mktemp -d $(ECO1_BUILD)/staging.XXXXXX) && \
	cp -r rtl tb $$staging/ && \
	for patch in $(ECO1_PATCHES); do \
	    patch -p1 -s -N -d $$staging < $$patch || { echo "eco1: FAIL $$patch does not apply"; rm -rf $$staging; exit 1; }; \
	done && \
	mkdir -p $(ECO1_SOURCE) && rsync -rc --delete $$staging/ $(ECO1_SOURCE)/ && rm -rf $$staging
	new=$$(mktemp $@.XXXXXX) && \
	python3 scripts/eco1_design.py design.json $(patsubst $(CURDIR)/%,%,$(ECO1_SOURCE)) $$new && \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# ---------------------------------------------------------------------------
# Synthesis of the patched copy
# ---------------------------------------------------------------------------

# With release 1.0's script, settings and constraints. Its netlist is what
# sign-off compares each ECO layout with. Without release 1.0's choices of
# how to build each operator, the small change of the text drew a build of
# another effort and 1,036 more cells, and the equivalence check left 276
# registers of the AXI master undecided.
ECO1_LIKE := $(SYNTH_BUILD)/synth/synth_choices.txt

eco1-synth: $(ECO1_STAMPS)/synth.done

$(eval $(call content_hash,synth,$(ECO1_DESIGN) $(ECO1_FILES) tools/synth.tcl tools/tools.mk $(FLOW_SDC) $(SYNTH_STAMPS)/synth.done $(ECO1_LIKE),$(ECO1_STAMPS)))

# The copy is written before its content is hashed.
$(ECO1_STAMPS)/synth.hash: $(ECO1_DESIGN)

$(ECO1_STAMPS)/synth.done: $(ECO1_STAMPS)/synth.hash $(SYNTH_STAMPS)/synth.done
	mkdir -p $(ECO1_BUILD)/synth
	SYNTH_LIKE=$(ECO1_LIKE) $(call run_synthesis,$(ECO1_NETLIST),$(ECO1_BUILD)/synth,$(FLOW_SDC),$(ECO1_FILES)) > $(ECO1_BUILD)/synth/synth.log 2>&1 \
	    || { tail -20 $(ECO1_BUILD)/synth/synth.log; exit 1; }
	grep -E "FLOW-04[0127]|FLOW-063" $(ECO1_BUILD)/synth/synth.log || true
	cp $< $@

# ---------------------------------------------------------------------------
# ECO stage on a grade's routed database
# ---------------------------------------------------------------------------

# The stage starts from the database that release 1.1 signed off, the result
# of the repair stage, and writes a variant of its own that the final report
# and the GDS merge finish as they do the base.
ECO1_RESULTS  := $(BUILD)/results/asap7/mopti_pse/eco1
ECO1_REPORTS  := $(BUILD)/reports/asap7/mopti_pse/eco1
ECO1_PLAN     := $(BUILD)/eco1_plan
ECO1_LIBERTY   = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_2*.lib*) \
                 $(foreach macro,fakeram_256x128 fakeram7_256x34 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
ECO1_SETTINGS  = BASE_RESULTS=$(ECO_RESULTS) CONSTRAINTS=$(CONSTRAINTS) PLAN=$(ECO1_PLAN)/plan.tcl \
                 PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 ECO1_RESULTS=$(ECO1_RESULTS) ECO1_REPORTS=$(ECO1_REPORTS)

.PHONY: eco1-plan eco1

$(eval $(call content_hash,eco1_plan,$(STAMPS)/eco.done scripts/eco1_plan.py flow/eco1.tcl flow/corner_libraries.tcl flow/setrc.tcl))
$(eval $(call content_hash,eco1,$(STAMPS)/eco1_plan.done $(ECO1_STAMPS)/synth.done))

# The dry run: the gates, driver moves and nets from the routed netlist, and
# the slots and displaced fill cells from the database, with nothing written
eco1-plan: $(STAMPS)/eco1_plan.done

$(STAMPS)/eco1_plan.done: $(STAMPS)/eco1_plan.hash $(STAMPS)/eco.done
	rm -rf $(ECO1_PLAN)
	mkdir -p $(ECO1_PLAN)
	python3 scripts/eco1_plan.py $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.def --liberty $(ECO1_LIBERTY) \
	    --plan $(ECO1_PLAN)/plan.json > $(ECO1_PLAN)/plan.log 2>&1 || { tail -20 $(ECO1_PLAN)/plan.log; exit 1; }
	$(ECO1_SETTINGS) DRY_RUN=1 $(call run_layout_script,$(CURDIR)/flow/eco1.tcl) > $(ECO1_PLAN)/dry_run.log 2>&1 \
	    || { tail -20 $(ECO1_PLAN)/dry_run.log; exit 1; }
	grep -E '^eco1_plan: [0-9]+ cells' $(ECO1_PLAN)/plan.log
	grep -E '^ECO1 (displaced fill|nets touched|refill)' $(ECO1_PLAN)/dry_run.log
	cp $< $@

eco1: $(STAMPS)/eco1.done

$(STAMPS)/eco1.done: $(STAMPS)/eco1.hash $(STAMPS)/eco1_plan.done $(ECO1_STAMPS)/synth.done
	rm -rf $(ECO1_RESULTS) $(ECO1_REPORTS)
	mkdir -p $(ECO1_RESULTS) $(ECO1_REPORTS)
	$(ECO1_SETTINGS) $(call run_layout_script,$(CURDIR)/flow/eco1.tcl) > $(ECO1_REPORTS)/eco1.log 2>&1 \
	    || { tail -20 $(ECO1_REPORTS)/eco1.log; exit 1; }
	grep -E '^ECO1 (before|after)' $(ECO1_REPORTS)/eco1.log
	cp $(ECO1_NETLIST) $(ECO1_RESULTS)/1_2_yosys.v
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/5_route.sdc $(ECO1_RESULTS)/
	$(FLOW) FLOW_VARIANT=eco1 do-6_final.sdc do-6_report
	$(FLOW) FLOW_VARIANT=eco1 do-gds
	test -s $(ECO1_RESULTS)/6_final.def && test -s $(ECO1_RESULTS)/6_final.gds
	cp $< $@

# The plan on netlists that it must refuse
.PHONY: test-eco1-plan
test-eco1-plan: $(STAMPS)/eco.done
	tests/cases/eco1_plan_bad_inputs.sh $(ECO_RESULTS) $(BUILD)/tests/eco1_plan $(ECO1_LIBERTY)

# ---------------------------------------------------------------------------
# Own equivalence proof of the ECO 1 layout
# ---------------------------------------------------------------------------

# Sign-off's equiv check leaves the next states behind the entry cache's tag
# parity undecided, and its rtl check leaves the same points to random runs
# (signoff/pending, mopti_pse*_eco1:equiv:registers). This proof stands in:
# the routed netlist of the ECO 1 layout against the patched RTL, with the
# stages of the patched synthesis as hints. Only an exit status of 0 passes.
ECO1_EQUIVALENCE := $(BUILD)/eco1_equivalence

.PHONY: eco1-equivalence test-eco1-equivalence

eco1-equivalence: $(STAMPS)/eco1.done $(ECO1_STAMPS)/synth.done
	$(call eco1_prove,$(ECO1_EQUIVALENCE),$(ECO1_FILES))

# The same proof against release 1.1's RTL, which the ECO changes, must end
# with a difference (exit status 1), not with no answer (2) or a failed step
test-eco1-equivalence: $(STAMPS)/eco1.done $(ECO1_STAMPS)/synth.done
	$(call eco1_prove,$(ECO1_EQUIVALENCE)_release_rtl,$(SOURCES)); status=$$?; \
	if [ $$status -eq 1 ] && [ -f $(ECO1_EQUIVALENCE)_release_rtl/result.txt ]; then \
	    echo "test-eco1-equivalence: PASS the proof against release 1.1's RTL found a difference"; \
	else \
	    echo "test-eco1-equivalence: FAIL the proof against release 1.1's RTL ended with status $$status, not with a difference"; exit 1; \
	fi

# Working folder, sources of the reference. The proof's exit status is the
# macro's; a failed step before it fails with no result.txt.
eco1_prove = rm -rf $(1) && mkdir -p $(1)/in && \
	DATABASE=$(ECO1_RESULTS)/6_final.odb NETLIST=$(1)/in/mopti_pse.place.v \
	    $(call run_layout_script,$(CURDIR)/scripts/write_netlist.tcl) > $(1)/netlist.log 2>&1 && \
	$(call write_reference,$(1)/in/mopti_pse.ref.v,$(2)) > $(1)/reference.log 2>&1 && \
	$(call copy_hints,$(ECO1_BUILD)/synth/stages,$(1)/in) && \
	start=$$(date +%s) && \
	{ ( $(call prove_equivalence,$(1)) ) > $(1)/prove.log 2>&1; status=$$?; \
	  echo "eco1-equivalence: exit $$status after $$(( $$(date +%s) - start )) s, $(1)" | tee $(1)/result.txt; \
	  (exit $$status); }
