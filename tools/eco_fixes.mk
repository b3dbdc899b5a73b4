# ------------------------------------------------------------------------------
# eco_fixes.mk  new bench runs of rseq_eco1 before and after its repair
# ------------------------------------------------------------------------------

.PHONY: eco-fixes-test eco-fixes-gates

FIXES_DIR   = $(BUILD_ROOT)/fixes
FIXES_TESTS = buffer_wait egress_refill count_reset
FIXES_BENCH = rseq_tb_pkg rseq_tb_sender rseq_tb_sink rseq_tb_apb rseq_tb_scoreboard rseq_tb

# ==============================================================================
# RTL with and without the repair
# ==============================================================================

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

# ==============================================================================
# Gate netlists before and after the repair
# ==============================================================================

# FLOW_BUILD is set after this file is read, so the level's netlist is named
# from BUILD_ROOT.
FIXES_GATES_DIR      = $(BUILD_ROOT)/fixes_gates
FIXES_START_NETLIST  = $(ECO_START_NETLIST)
FIXES_FINAL_NETLIST  = $(BUILD_ROOT)/flow/final/$(DESIGN).v
FIXES_GATES_JOBS     = 6
FIXES_GATES_SECONDS  = 1800

# The netlist holds cells of every Vt, while the kit models RVT alone. The
# models are renamed for each Vt, with 1 ps on flop outputs against races
# between clock branches and empty modules for the tap and fill cells.
$(FIXES_GATES_DIR)/cells.v: tools/sim/kit_models.py
	@mkdir -p $(FIXES_GATES_DIR)
	python3 -c 'import sys, pathlib; sys.path.insert(0, "tools/sim"); import kit_models; \
	    kit_models.write_cell_models(pathlib.Path(sys.argv[1]))' $@

fixes_gates_sources = $(1) $(addprefix $(ECO_TREE)/,$(WRAP_MACROS)) $(FIXES_GATES_DIR)/cells.v \
                      $(patsubst %,$(ECO_TREE)/tb/%.sv,$(FIXES_BENCH))

# One zero-delay run: netlist, run name, output folder. A run that passes
# its time limit ends with status 124.
fixes_gates_run = { start=$$(date +%s); \
                    timeout $(FIXES_GATES_SECONDS) $(SIM_TOOL) sim $(call fixes_gates_sources,$(1)) -nospecify \
                    --timescale 1ns/1ps --top rseq_tb --seed 1 --threads 2 +test=$(2) > $(3)/sim.log 2>&1; \
                    echo $$? > $(3)/status; echo $$(( $$(date +%s) - start )) > $(3)/seconds; }

# Each new run must fail on the start layout's netlist and pass on the
# level's own final netlist, with the patched bench on both. A failing run
# may end with status 1 after a failed assertion, but it must still reach the
# bench's closing verdict, so a run cut off by the time limit never counts.
eco-fixes-gates: $(ECO_TREE)/design.json $(FIXES_GATES_DIR)/cells.v $(FIXES_START_NETLIST) $(FIXES_FINAL_NETLIST)
	@rm -rf $(FIXES_GATES_DIR)/start_* $(FIXES_GATES_DIR)/final_*
	@batch_start=$$(date +%s); running=0; \
	for run in $(foreach test,$(FIXES_TESTS),start:$(test) final:$(test)); do \
	    side=$${run%%:*}; test=$${run#*:}; \
	    if [ $$side = start ]; then netlist=$(FIXES_START_NETLIST); else netlist=$(FIXES_FINAL_NETLIST); fi; \
	    mkdir -p $(FIXES_GATES_DIR)/$${side}_$$test; \
	    $(call fixes_gates_run,$$netlist,$$test,$(FIXES_GATES_DIR)/$${side}_$$test) & \
	    running=$$((running + 1)); \
	    if [ $$running -ge $(FIXES_GATES_JOBS) ]; then wait; running=0; fi; \
	done; wait; \
	echo "eco-fixes-gates: $(FIXES_START_NETLIST) and $(FIXES_FINAL_NETLIST) in $$(( $$(date +%s) - batch_start )) s"
	@failed=0; \
	for test in $(FIXES_TESTS); do \
	    folder=$(FIXES_GATES_DIR)/start_$$test; log=$$folder/sim.log; \
	    if [ "$$(cat $$folder/status)" -le 1 ] && grep -q '^BENCH FAIL: ' $$log && ! grep -q '^BENCH PASS' $$log; then \
	        echo "eco-fixes-gates: start netlist, run $$test fails ($$(cat $$folder/seconds) s):"; \
	        grep -m 3 '^BENCH FAIL' $$log | sed 's/^/  /'; \
	    else \
	        echo "eco-fixes-gates: start netlist, run $$test did not fail or did not end, status $$(cat $$folder/status) (see $$log)"; \
	        failed=1; \
	    fi; \
	    folder=$(FIXES_GATES_DIR)/final_$$test; log=$$folder/sim.log; \
	    if [ "$$(cat $$folder/status)" = 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "eco-fixes-gates: final netlist, run $$test passes ($$(cat $$folder/seconds) s)"; \
	    else \
	        echo "eco-fixes-gates: final netlist, run $$test failed, status $$(cat $$folder/status) (see $$log)"; \
	        failed=1; \
	    fi; \
	done; \
	exit $$failed
