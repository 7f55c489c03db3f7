# ---------------------------------------------------------------------------
# equivalence.mk  RTL reference and eqcheck proof of a netlist
# ---------------------------------------------------------------------------

REFERENCE_TOOL   := gatesyn
EQUIVALENCE_TOOL := eqcheck

# Libraries at the slow corner, all three flavours the layout may use
EQUIVALENCE_LIBRARY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIVALENCE_MACROS      := fakeram_256x128 fakeram7_256x34 fakeregfile_64x64
EQUIVALENCE_LIBS        := $(foreach flavour,L R SL,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
                               $(wildcard $(EQUIVALENCE_LIBRARY_DIR)/asap7sc7p5t_$(group)_$(flavour)VT_SS_nldm_2*.lib*))) \
                           $(foreach macro,$(EQUIVALENCE_MACROS),$(EQUIVALENCE_LIBRARY_DIR)/$(macro).lib)

# Reference: output file, sources. The macros become black boxes compared at
# their pins, and scan_out goes, because the netlist copy has none.
write_reference = $(REFERENCE_TOOL) ref --top mopti_pse --threads $(SCRIPT_THREADS) \
    $(addprefix --lib ,$(EQUIVALENCE_LIBS)) $(addprefix --blackbox ,$(EQUIVALENCE_MACROS)) \
    --remove-port scan_out --findings $(1).findings -o $(1) $(2)

# Proof in a working folder whose inputs lie in its in/ folder, with the
# synthesis stages in in/stages as hints and SCRIPT_THREADS threads. The tool
# refuses a path through a link, so it runs in the folder's real path.
copy_hints = rm -rf $(2)/stages && cp -r $(1) $(2)/stages
prove_equivalence = { cat $(CURDIR)/tools/equivalence.yaml; \
    printf "threads: %s\n" $(SCRIPT_THREADS); \
    printf "liberty_files: [%s]\n" "$$(printf "'%s', " $(EQUIVALENCE_LIBS) | sed 's/, $$//')"; } > $(1)/job.yaml \
    && cd "$$(realpath $(1))" && $(EQUIVALENCE_TOOL) --config job.yaml
