# ------------------------------------------------------------------------------
# latency.mk  port latency bench on both RTL copies
# ------------------------------------------------------------------------------

.PHONY: latency latency-test

LATENCY_DIR     = build/latency
LATENCY_BENCH   = tests/cases/latency_tb.sv
LATENCY_SECONDS = 240

# RTL, macro models and the bench of one tree, given its root (empty or
# ending in a slash). The list is read when the recipe runs, after the
# patched copy is made.
latency_sources = $(addprefix $(1),$(filter-out macros/%,$(shell sed -e 's://.*$$::' -e 's:#.*$$::' $(1)rtl/files.f))) \
                  $(addprefix $(1),$(WRAP_MACROS)) $(addprefix -v ,$(WRAP_CELLS)) $(LATENCY_BENCH)

# One run: tree root, plusargs, output folder. A run cut off by the time
# limit ends with status 124.
latency_run = { timeout $(LATENCY_SECONDS) $(SIM_TOOL) sim $(call latency_sources,$(1)) --top latency_tb --seed 1 \
                  --threads 2 $(2) > $(3)/sim.log 2>&1; echo $$? > $(3)/status; }

# ==============================================================================
# Figures of the interface specification
# ==============================================================================

# Both copies must end with the bench's pass line, status 0 and no failure.
latency: $(ECO_TREE)/design.json
	@rm -rf $(LATENCY_DIR)/rtl $(LATENCY_DIR)/eco1
	@mkdir -p $(LATENCY_DIR)/rtl $(LATENCY_DIR)/eco1
	@$(call latency_run,,,$(LATENCY_DIR)/rtl) & \
	$(call latency_run,$(ECO_TREE)/,,$(LATENCY_DIR)/eco1) & \
	wait
	@failed=0; \
	for tree in rtl eco1; do \
	    folder=$(LATENCY_DIR)/$$tree; log=$$folder/sim.log; \
	    grep '^FIGURE ' $$log | sed "s/^FIGURE /latency: $$tree: /"; \
	    if [ "$$(cat $$folder/status)" = 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "latency: $$tree: every figure within the interface specification's sets"; \
	    else \
	        echo "latency: $$tree: failed, status $$(cat $$folder/status) (see $$log)"; \
	        grep -m 5 -e 'BENCH FAIL' -e 'rror' $$log | sed 's/^/  /'; failed=1; \
	    fi; \
	done; \
	exit $$failed

# ==============================================================================
# Shifted figures
# ==============================================================================

# With +figures=shifted the bench expects 17 or 18 cycles for an own-header
# release, 15 or 16 for a slide release and the kept cell's pulse at the edge
# of its beat 0. Both copies must reach the bench's closing verdict and fail
# on each of the three figures.
LATENCY_SHIFTED = 'own-header release, header to beat 0: .*expected 17 to 18' \
                  'slide release, header to beat 0: .*expected 15 to 16' \
                  'kept cell, beat 0 to credit pulse: .*expected 0 to 0'

latency-test: $(ECO_TREE)/design.json
	@rm -rf $(LATENCY_DIR)/shifted_rtl $(LATENCY_DIR)/shifted_eco1
	@mkdir -p $(LATENCY_DIR)/shifted_rtl $(LATENCY_DIR)/shifted_eco1
	@$(call latency_run,,+figures=shifted,$(LATENCY_DIR)/shifted_rtl) & \
	$(call latency_run,$(ECO_TREE)/,+figures=shifted,$(LATENCY_DIR)/shifted_eco1) & \
	wait
	@failed=0; \
	for tree in rtl eco1; do \
	    folder=$(LATENCY_DIR)/shifted_$$tree; log=$$folder/sim.log; \
	    if [ "$$(cat $$folder/status)" -gt 1 ] || ! grep -q '^BENCH FAIL: [0-9]* errors' $$log \
	       || grep -q -e '^BENCH PASS' -e 'watchdog' $$log; then \
	        echo "latency-test: $$tree: the bench did not reach a failing verdict, status $$(cat $$folder/status) (see $$log)"; \
	        failed=1; continue; \
	    fi; \
	    for pattern in $(LATENCY_SHIFTED); do \
	        count=$$(grep -c "^BENCH FAIL edge [0-9]*: $$pattern" $$log); \
	        if [ $$count = 0 ]; then \
	            echo "latency-test: $$tree: no failure on '$$pattern' (see $$log)"; failed=1; \
	        else \
	            echo "latency-test: $$tree: $$count failures on '$$pattern', as there must be"; \
	        fi; \
	    done; \
	done; \
	exit $$failed
