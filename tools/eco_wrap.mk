# ------------------------------------------------------------------------------
# eco_wrap.mk  age wrap bench and age rule proof of rseq_eco1
# ------------------------------------------------------------------------------

.PHONY: eco-wrap eco-proof eco-proof-test

# ==============================================================================
# Forced wrap on both RTLs
# ==============================================================================

WRAP_DIR    = build/eco1/wrap
WRAP_TESTS  = hold stamp
WRAP_BENCH  = rseq_tb_pkg rseq_tb_sender rseq_tb_sink rseq_tb_apb rseq_tb_scoreboard
WRAP_MACROS = macros/fakeram7_128x64.sv macros/fakeram_256x128.sv macros/fakeram7_256x32.sv
WRAP_CELLS  = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)

# RTL, macro models and bench packages of one tree, given its root ($(1),
# empty or ending in a slash). The list is read when the recipe runs, after
# the patched copy is made.
wrap_sources = $(addprefix $(1),$(filter-out macros/%,$(shell sed -e 's://.*$$::' -e 's:#.*$$::' $(1)rtl/files.f))) \
               $(addprefix $(1),$(WRAP_MACROS)) $(addprefix -v ,$(WRAP_CELLS)) \
               $(patsubst %,$(1)tb/%.sv,$(WRAP_BENCH)) eco/tb/rseq_wrap_tb.sv

# One run: tree root, stamp width, run name, output folder
wrap_run = { $(SIM_TOOL) sim $(call wrap_sources,$(1)) --top rseq_wrap_tb -G STAMP_BITS=$(2) \
               --seed 1 --threads 2 +test=$(3) > $(4)/sim.log 2>&1; echo $$? > $(4)/status; }

# Release 1.2 must fail every run on a late release and on nothing else, and
# rseq_eco1 must pass every run.
eco-wrap: $(ECO_TREE)/design.json
	@rm -rf $(WRAP_DIR)/release_* $(WRAP_DIR)/eco1_*
	@for test in $(WRAP_TESTS); do \
	    mkdir -p $(WRAP_DIR)/release_$$test $(WRAP_DIR)/eco1_$$test; \
	    $(call wrap_run,,10,$$test,$(WRAP_DIR)/release_$$test) & \
	    $(call wrap_run,$(ECO_TREE)/,12,$$test,$(WRAP_DIR)/eco1_$$test) & \
	    wait; \
	done
	@failed=0; \
	for test in $(WRAP_TESTS); do \
	    log=$(WRAP_DIR)/release_$$test/sim.log; \
	    grep '^wrap: .* released ' $$log | sed "s/^/release 1.2 $$test: /"; \
	    if [ "$$(cat $(WRAP_DIR)/release_$$test/status)" != 0 ] || ! grep -q '^run .* ended at cycle' $$log \
	       || ! grep -q '^BENCH FAIL cycle .* released late' $$log \
	       || grep '^BENCH FAIL' $$log | grep -v -q -e 'released late' -e '^BENCH FAIL: '; then \
	        echo "eco-wrap: release 1.2, run $$test: no late release, or another failure (see $$log)"; failed=1; \
	    fi; \
	    log=$(WRAP_DIR)/eco1_$$test/sim.log; \
	    grep '^wrap: .* released ' $$log | sed "s/^/rseq_eco1 $$test: /"; \
	    if [ "$$(cat $(WRAP_DIR)/eco1_$$test/status)" != 0 ] || ! grep -q '^BENCH PASS' $$log || grep -q 'BENCH FAIL' $$log; then \
	        echo "eco-wrap: rseq_eco1, run $$test: failed (see $$log)"; failed=1; \
	    fi; \
	done; \
	if [ $$failed = 0 ]; then echo "eco-wrap: release 1.2 releases late in every run, rseq_eco1 within the bound"; fi; \
	exit $$failed

# ==============================================================================
# Age rule of the compare
# ==============================================================================

PROOF_DIR = build/eco1/proof

eco-proof: $(ECO_TREE)/design.json
	@mkdir -p $(PROOF_DIR)
	sby -f -j 2 --prefix $(PROOF_DIR)/age eco/formal/rseq_age_rule.sby prove cover > $(PROOF_DIR)/age.log 2>&1 \
	    || { grep -e 'summary' -e 'DONE' $(PROOF_DIR)/age.log; echo "eco-proof: failed"; exit 1; }
	@test -f $(PROOF_DIR)/age_prove/PASS && test -f $(PROOF_DIR)/age_cover/PASS
	@grep -e 'successful proof' -e 'reached cover' -e 'DONE' $(PROOF_DIR)/age.log

# The proof must fail on a compare whose overdue test takes the upper stamp
# bits without the borrow of the lower ones.
eco-proof-test: $(ECO_TREE)/design.json
	@mkdir -p $(PROOF_DIR)/mutant
	sed -e "s/(full_age\[11:10\] != 2'd0)/(tick[11:10] != stamp[11:10])/" $(ECO_TREE)/rtl/rseq_ctx_compare.sv \
	    > $(PROOF_DIR)/mutant/rseq_ctx_compare.sv
	! cmp -s $(ECO_TREE)/rtl/rseq_ctx_compare.sv $(PROOF_DIR)/mutant/rseq_ctx_compare.sv
	sby -f -d $(PROOF_DIR)/mutant_prove eco/formal/rseq_age_rule.sby mutant > $(PROOF_DIR)/mutant.log 2>&1; \
	status=$$?; grep -e 'Assert failed' -e 'DONE' $(PROOF_DIR)/mutant.log; \
	if [ $$status = 2 ] && [ -f $(PROOF_DIR)/mutant_prove/FAIL ]; then \
	    echo "eco-proof-test: the compare without the borrow was found"; \
	else \
	    echo "eco-proof-test: the compare without the borrow was not found (status $$status)"; exit 1; \
	fi
