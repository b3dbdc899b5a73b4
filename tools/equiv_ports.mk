# ------------------------------------------------------------------------------
# equiv_ports.mk  port register units against release 1.1
# ------------------------------------------------------------------------------

.PHONY: equiv-ports equiv-ports-inputs equiv-ports-test

EQUIV_PORTS_REFERENCE = ef5f968
EQUIV_PORTS_BUILD     = build/equiv_ports
EQUIV_PORTS_REAL      = $$(realpath $(EQUIV_PORTS_BUILD))
EQUIV_PORTS_INPUTS    = $(EQUIV_PORTS_BUILD)/inputs
EQUIV_PORTS_RELEASE   = $(EQUIV_PORTS_BUILD)/release
EQUIV_PORTS_THREADS   = 4
EQUIV_PORTS_PLANES    = 0 3
EQUIV_PORTS_UNITS     = egress $(addprefix plane_rx,$(EQUIV_PORTS_PLANES))
EQUIV_PORTS_SOURCES   = rseq_pkg rseq_clock_gate rseq_egress rseq_plane_rx

# RVT at SS: the clock gate cell, and the inverter and NAND2 without which
# synthesis does not start
EQUIV_PORTS_LIB_DIR   = $(PLATFORM_DIR)/lib/NLDM
EQUIV_PORTS_LIBS      = $(EQUIV_PORTS_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
                        $(EQUIV_PORTS_LIB_DIR)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
                        $(EQUIV_PORTS_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
EQUIV_PORTS_LIB_LIST  = $(subst $(EQUIV_SPACE),$(EQUIV_COMMA)$(EQUIV_SPACE),$(strip $(foreach lib,$(EQUIV_PORTS_LIBS),'$(lib)')))
EQUIV_PORTS_READ      = $(addprefix --lib ,$(EQUIV_PORTS_LIBS)) --ignore-assertions --threads $(EQUIV_PORTS_THREADS)

# Revised unit in generic gates, before optimisation: top, gates file, sources
define equiv_ports_gates
	$(SYNTH_TOOL) --top $(1) $(EQUIV_PORTS_READ) --dump blast=$(2) --stop-after blast $(3) \
	    > $(EQUIV_PORTS_BUILD)/$(basename $(notdir $(2))).log 2>&1 || (tail -n 20 $(EQUIV_PORTS_BUILD)/$(basename $(notdir $(2))).log; exit 1)
endef

# Job file from the template: unit, revised design, job name
define equiv_ports_job
	sed -e "s|@GOLDEN@|inputs/$(1)_ref.v|g" -e "s|@REVISED@|$(2)|" \
	    -e "s|@TOP@|$(if $(filter egress,$(1)),rseq_egress,rseq_plane_rx_root)|" \
	    -e "s|@REPORT@|$(3).json|" -e "s|@LOG@|$(3).log|" \
	    -e "s|@THREADS@|$(EQUIV_PORTS_THREADS)|" -e "s|@LIBERTY@|$(EQUIV_PORTS_LIB_LIST)|" \
	    tools/equiv/ports.yaml > $(EQUIV_PORTS_BUILD)/$(3).yaml

endef

# ==============================================================================
# Inputs
# ==============================================================================

# The receivers are compared with both clock pins on one root, since the unit
# of release 1.1 has a single clock pin.
equiv-ports-inputs:
	@rm -rf $(EQUIV_PORTS_INPUTS) $(EQUIV_PORTS_RELEASE)
	@mkdir -p $(EQUIV_PORTS_INPUTS) $(EQUIV_PORTS_RELEASE)
	for source in $(EQUIV_PORTS_SOURCES); do \
	    git show $(EQUIV_PORTS_REFERENCE):rtl/$$source.sv > $(EQUIV_PORTS_RELEASE)/$$source.sv || exit 1; \
	done

	$(SYNTH_TOOL) ref --top rseq_egress $(EQUIV_PORTS_READ) --findings $(EQUIV_PORTS_BUILD)/egress_findings.txt \
	    -o $(EQUIV_PORTS_INPUTS)/egress_ref.v $(addprefix $(EQUIV_PORTS_RELEASE)/,rseq_pkg.sv rseq_clock_gate.sv rseq_egress.sv) \
	    > $(EQUIV_PORTS_BUILD)/egress_ref.log 2>&1 || (tail -n 20 $(EQUIV_PORTS_BUILD)/egress_ref.log; exit 1)
	$(call equiv_ports_gates,rseq_egress,$(EQUIV_PORTS_INPUTS)/egress.gates.v,rtl/rseq_pkg.sv rtl/rseq_clock_gate.sv rtl/rseq_egress.sv)

	for plane in $(EQUIV_PORTS_PLANES); do \
	    $(SYNTH_TOOL) ref --top rseq_plane_rx_root -G PLANE=$$plane $(EQUIV_PORTS_READ) \
	        --findings $(EQUIV_PORTS_BUILD)/plane_rx$${plane}_findings.txt -o $(EQUIV_PORTS_INPUTS)/plane_rx$${plane}_ref.v \
	        $(addprefix $(EQUIV_PORTS_RELEASE)/,rseq_pkg.sv rseq_clock_gate.sv rseq_plane_rx.sv) tools/equiv/plane_rx_root.sv \
	        > $(EQUIV_PORTS_BUILD)/plane_rx$${plane}_ref.log 2>&1 || { tail -n 20 $(EQUIV_PORTS_BUILD)/plane_rx$${plane}_ref.log; exit 1; }; \
	    $(SYNTH_TOOL) --top rseq_plane_rx_root -G PLANE=$$plane -D FREE_CLK $(EQUIV_PORTS_READ) \
	        --dump blast=$(EQUIV_PORTS_INPUTS)/plane_rx$$plane.gates.v --stop-after blast \
	        rtl/rseq_pkg.sv rtl/rseq_clock_gate.sv rtl/rseq_plane_rx.sv tools/equiv/plane_rx_root.sv \
	        > $(EQUIV_PORTS_BUILD)/plane_rx$$plane.gates.log 2>&1 || { tail -n 20 $(EQUIV_PORTS_BUILD)/plane_rx$$plane.gates.log; exit 1; }; \
	done

# ==============================================================================
# Proof
# ==============================================================================

# Every unit must end with exit 0. Exit 2 is no answer and fails like a
# difference.
equiv-ports: equiv-ports-inputs
	$(foreach unit,$(EQUIV_PORTS_UNITS),$(call equiv_ports_job,$(unit),inputs/$(unit).gates.v,$(unit)))
	@cd $(EQUIV_PORTS_REAL) || exit 1; rm -f result.txt; failed=0; \
	for unit in $(EQUIV_PORTS_UNITS); do \
	    start=$$(date +%s); \
	    $(EQUIV_TOOL) --config $$unit.yaml > $$unit.out 2>&1; status=$$?; \
	    echo "$$unit exit $$status in $$(( $$(date +%s) - start )) s" | tee -a result.txt; \
	    grep -h "Verdict" $$unit.out | cut -c1-400; \
	    test $$status -eq 0 || failed=1; \
	done; \
	exit $$failed

# ==============================================================================
# Bad input
# ==============================================================================

# An egress unit that ends a cell one beat early must be found: exit 1, not
# a pass and not no answer.
equiv-ports-test: equiv-ports-inputs
	@mkdir -p $(EQUIV_PORTS_BUILD)/broken
	sed 's/eop_next\[ready\]  = head_eop \&\& beat;/eop_next[ready]  = head_eop \&\& !beat;/' rtl/rseq_egress.sv \
	    > $(EQUIV_PORTS_BUILD)/broken/rseq_egress.sv
	! cmp -s rtl/rseq_egress.sv $(EQUIV_PORTS_BUILD)/broken/rseq_egress.sv
	$(call equiv_ports_gates,rseq_egress,$(EQUIV_PORTS_INPUTS)/egress_broken.gates.v,rtl/rseq_pkg.sv rtl/rseq_clock_gate.sv $(EQUIV_PORTS_BUILD)/broken/rseq_egress.sv)
	$(call equiv_ports_job,egress,inputs/egress_broken.gates.v,egress_broken)
	@cd $(EQUIV_PORTS_REAL) || exit 1; start=$$(date +%s); \
	$(EQUIV_TOOL) --config egress_broken.yaml > egress_broken.out 2>&1; status=$$?; \
	echo "broken egress exit $$status in $$(( $$(date +%s) - start )) s" | tee result_broken.txt; \
	grep -h "Verdict" egress_broken.out | cut -c1-400; \
	if [ $$status -eq 1 ]; then echo "the check finds the broken egress unit, as it must"; \
	else echo "the check did not find the broken egress unit"; exit 1; fi
