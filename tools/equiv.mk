# ------------------------------------------------------------------------------
# equiv.mk  equivalence of the placed netlist to the RTL
# ------------------------------------------------------------------------------

.PHONY: equiv equiv-inputs equiv-test

EQUIV_TOOL         = eqcheck
EQUIV_BUILD        ?= build/equiv
EQUIV_THREADS      = 4
EQUIV_SCAN_OUTPUTS = scan_out
# Layout stage whose netlist is proved; a functional ECO proves its final one.
EQUIV_STAGE       ?= place

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real build folder with its inputs one level down.
EQUIV_REAL         = $$(realpath $(EQUIV_BUILD))
EQUIV_INPUTS       = $(EQUIV_BUILD)/inputs

# Liberty of synthesis: every Vt at SS, then the fakeram views
EQUIV_LIB_DIR      = $(PLATFORM_DIR)/lib/NLDM
EQUIV_LIBS         = $(foreach vt,$(VT_LIST), \
                         $(foreach group,INVBUF SIMPLE AO OA, \
                             $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)) \
                         $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                     $(foreach macro,$(MACRO_NAMES),$(EQUIV_LIB_DIR)/$(macro).lib)
EQUIV_EMPTY        :=
EQUIV_SPACE        := $(EQUIV_EMPTY) $(EQUIV_EMPTY)
EQUIV_COMMA        := ,
EQUIV_LIB_LIST     = $(subst $(EQUIV_SPACE),$(EQUIV_COMMA)$(EQUIV_SPACE),$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))

# The bad input changes the first AND2 of the netlist into an OR2.
EQUIV_BAD_CELL     = AND2x2_ASAP7_75t_R
EQUIV_BAD_TO       = OR2x2_ASAP7_75t_R

# ==============================================================================
# Inputs
# ==============================================================================

# Reference from the RTL, without the scan outputs, which the RTL ties low and
# the flow drives from the stitched chains.
equiv-inputs: $(EQUIV_STAGE)
	@test -d $(FLOW_BUILD)/synth/stages || (echo "equiv: no synthesis stages in $(FLOW_BUILD)/synth"; exit 1)
	@rm -rf $(EQUIV_INPUTS)
	@mkdir -p $(EQUIV_INPUTS)
	$(SYNTH_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) \
	    $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) --threads $(EQUIV_THREADS) \
	    --findings $(EQUIV_BUILD)/ref_findings.txt -o $(EQUIV_INPUTS)/ref.v $(RTL_FILES) \
	    > $(EQUIV_BUILD)/ref.log 2>&1 || (tail -n 20 $(EQUIV_BUILD)/ref.log; exit 1)
	EQUIV_DB=$(FLOW_BUILD)/$(EQUIV_STAGE)/$(DESIGN).odb EQUIV_NETLIST=$(EQUIV_BUILD)/placed.v \
	    $(LAYOUT_TOOL) -threads $(EQUIV_THREADS) -no_init -no_splash -exit tools/equiv/write_netlist.tcl \
	    > $(EQUIV_BUILD)/netlist.log 2>&1 || (tail -n 20 $(EQUIV_BUILD)/netlist.log; exit 1)
	python3 tools/equiv/remove_ports.py $(EQUIV_BUILD)/placed.v $(EQUIV_INPUTS)/netlist.v \
	    --top $(DESIGN) $(addprefix --port ,$(EQUIV_SCAN_OUTPUTS))
	cp -r $(FLOW_BUILD)/synth/stages $(EQUIV_INPUTS)/stages
# A functional ECO keeps the routed name of a register whose reset changed
# (count_value[0]$_SDFFE_PP0P_ for the $_DFFE_PP_ of synthesis), so a ladder
# entry that names a missing instance takes the netlist's instance of the same
# register. Without this, eqcheck found no relation between the registers.
ifeq ($(EQUIV_STAGE),final)
	@rm -f $(EQUIV_BUILD)/ladder_names.txt
	awk -F'\t' -v OFS='\t' -v names=$(EQUIV_BUILD)/ladder_names.txt \
	    'FNR == NR { split($$0, word, " "); name = word[2]; \
	                 if (name !~ /\$$_/ || word[3] !~ /^\(/) next; \
	                 sub(/^\\/, "", name); stem = name; sub(/\$$.*/, "", stem); \
	                 count[stem]++; instance[stem] = name; present[name] = 1; next } \
	     $$2 == "kept" && !($$3 in present) { stem = $$3; sub(/\$$.*/, "", stem); \
	                 if (count[stem] == 1) { print $$3, instance[stem] > names; $$3 = instance[stem] } } \
	     { print }' \
	    $(EQUIV_INPUTS)/netlist.v $(EQUIV_INPUTS)/stages/ladder.txt > $(EQUIV_BUILD)/ladder.txt
	mv $(EQUIV_BUILD)/ladder.txt $(EQUIV_INPUTS)/stages/ladder.txt
endif

# Job file from the template of the level: netlist, report name, log name
EQUIV_TEMPLATE ?= tools/equiv/rseq.yaml

define equiv_job
	sed -e "s|@NETLIST@|$(2)|" -e "s|@REPORT@|$(3).json|" -e "s|@LOG@|$(3).log|" \
	    -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@LIBERTY@|$(EQUIV_LIB_LIST)|" \
	    $(EQUIV_TEMPLATE) > $(EQUIV_BUILD)/$(1)
endef

# ==============================================================================
# Proof
# ==============================================================================

# Only exit 0 is a pass. Exit 2 is no answer and fails like a difference.
equiv: equiv-inputs
	$(call equiv_job,rseq.yaml,inputs/netlist.v,eqcheck)
	@cd $(EQUIV_REAL) || exit 1; start=$$(date +%s); \
	$(EQUIV_TOOL) --config rseq.yaml > equiv.log 2>&1; status=$$?; \
	echo "equivalence exit $$status in $$(( $$(date +%s) - start )) s" | tee result.txt; \
	grep -h "Verdict" equiv.log | cut -c1-400; \
	test $$status -eq 0

# ==============================================================================
# Bad input
# ==============================================================================

# The check must find the changed gate: exit 1, not a pass and not no answer.
equiv-test: equiv-inputs
	python3 tools/equiv/mutate.py $(EQUIV_INPUTS)/netlist.v $(EQUIV_INPUTS)/netlist_bad.v \
	    --cell $(EQUIV_BAD_CELL) --to $(EQUIV_BAD_TO)
	$(call equiv_job,rseq_bad.yaml,inputs/netlist_bad.v,eqcheck_bad)
	@cd $(EQUIV_REAL) || exit 1; start=$$(date +%s); \
	$(EQUIV_TOOL) --config rseq_bad.yaml > equiv_bad.log 2>&1; status=$$?; \
	echo "bad netlist exit $$status in $$(( $$(date +%s) - start )) s" | tee result_bad.txt; \
	grep -h "Verdict" equiv_bad.log | cut -c1-400; \
	if [ $$status -eq 1 ]; then echo "the check finds the changed gate, as it must"; \
	else echo "the check did not find the changed gate"; exit 1; fi
