# ------------------------------------------------------------------------------
# eco_fixes.mk  new bench runs of rseq_eco1 before and after its repair
# ------------------------------------------------------------------------------

.PHONY: eco-fixes-test

FIXES_DIR   = build/eco1/fixes
FIXES_TESTS = buffer_wait egress_refill count_reset
FIXES_BENCH = rseq_tb_pkg rseq_tb_sender rseq_tb_sink rseq_tb_apb rseq_tb_scoreboard rseq_tb

# RTL, macro models and the whole bench of one tree, given its root ending in
# a slash. The list is read when the recipe runs, after the copy is made.
fixes_sources = $(addprefix $(1),$(filter-out macros/%,$(shell sed -e 's://.*$$::' -e 's:#.*$$::' $(1)rtl/files.f))) \
                $(addprefix $(1),$(WRAP_MACROS)) $(addprefix -v ,$(WRAP_CELLS)) \
                $(patsubst %,$(1)tb/%.sv,$(FIXES_BENCH))

# One run: tree root, run name, output folder
fixes_run = { $(SIM_TOOL) sim $(call fixes_sources,$(1)) --top rseq_tb --seed 1 --threads 2 \
                +test=$(2) > $(3)/sim.log 2>&1; echo $$? > $(3)/status; }

# Each new run must fail on the copy without eco/fixes.patch and pass on the
# patched copy; the sign-off's bench check runs the patched copy again.
eco-fixes-test: $(ECO_TREE)/design.json $(ECO_BEFORE_TREE)/design.json
	@rm -rf $(FIXES_DIR)
	@for test in $(FIXES_TESTS); do \
	    mkdir -p $(FIXES_DIR)/before_$$test $(FIXES_DIR)/after_$$test; \
	    $(call fixes_run,$(ECO_BEFORE_TREE)/,$$test,$(FIXES_DIR)/before_$$test) & \
	    $(call fixes_run,$(ECO_TREE)/,$$test,$(FIXES_DIR)/after_$$test) & \
	done; wait
	@failed=0; \
	for test in $(FIXES_TESTS); do \
	    log=$(FIXES_DIR)/before_$$test/sim.log; \
	    if grep -q '^BENCH FAIL' $$log && ! grep -q '^BENCH PASS' $$log; then \
	        echo "eco-fixes-test: without the repair, run $$test fails:"; grep -m 3 -i 'fail' $$log | sed 's/^/  /'; \
	    else \
	        echo "eco-fixes-test: without the repair, run $$test did not fail (see $$log)"; failed=1; \
	    fi; \
	    log=$(FIXES_DIR)/after_$$test/sim.log; \
	    if [ "$$(cat $(FIXES_DIR)/after_$$test/status)" = 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "eco-fixes-test: with the repair, run $$test passes"; \
	    else \
	        echo "eco-fixes-test: with the repair, run $$test failed (see $$log)"; failed=1; \
	    fi; \
	done; \
	exit $$failed
