# ---------------------------------------------------------------------------
# ci.mk  Checks of every landing on the placed design
# ---------------------------------------------------------------------------

include tools/equivalence.mk

CI_BUILD    := $(CURDIR)/build/ci$(GRADE_SUFFIX)
PLACED_DB   := $(RESULTS)/3_place.odb
PLACED_DEF  := $(BUILD)/mopti_pse.place.def
EQUIVALENCE := $(CI_BUILD)/equivalence

.PHONY: ci check-placed test-placed-check equivalence early

ci:
	scripts/ci.sh

# ---------------------------------------------------------------------------
# Placed design
# ---------------------------------------------------------------------------

check-placed: $(STAMPS)/place.done
	DATABASE=$(PLACED_DB) REPORTS=$(CI_BUILD)/placed \
	    $(call run_layout_script,$(CURDIR)/scripts/check_placed.tcl)

test-placed-check: $(STAMPS)/place.done
	tests/cases/placed_check_bad_inputs.sh $(PLACED_DB) $(CI_BUILD)/tests $(call run_layout_script,)

# ---------------------------------------------------------------------------
# Placed netlist against the RTL
# ---------------------------------------------------------------------------

equivalence: $(STAMPS)/place.done
	rm -rf $(EQUIVALENCE)
	mkdir -p $(EQUIVALENCE)/in
	DATABASE=$(PLACED_DB) NETLIST=$(EQUIVALENCE)/in/mopti_pse.place.v \
	    $(call run_layout_script,$(CURDIR)/scripts/write_netlist.tcl)
	$(call write_reference,$(EQUIVALENCE)/in/mopti_pse.ref.v,$(SOURCES))
	$(call copy_hints,$(BUILD)/synth/stages,$(EQUIVALENCE)/in)
	@start=$$(date +%s); \
	( $(call prove_equivalence,$(EQUIVALENCE)) ); status=$$?; \
	echo "equivalence: exit $$status after $$(( $$(date +%s) - start )) s" | tee $(EQUIVALENCE)/result.txt; \
	exit $$status

# ---------------------------------------------------------------------------
# Early sign-off on the placed DEF
# ---------------------------------------------------------------------------

early: $(STAMPS)/place.done
	signoff run $(BASE_CONFIG) -j $(SCRIPT_THREADS) --early $(PLACED_DEF)

# The Makefile includes this file ahead of its own rules, so its first rule
# stays the default goal.
.DEFAULT_GOAL :=
