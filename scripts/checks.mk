# ------------------------------------------------------------------------------
# checks.mk  project sign-off scripts beside the sign-off command
# ------------------------------------------------------------------------------

CHECK_DIR      ?= build/checks
CHECK_DEF      ?= $(FLOW_BUILD)/final/$(DESIGN).def
CHECK_NETLIST  ?= $(FLOW_BUILD)/final/$(DESIGN).v
CHECK_SPEF     ?=
CHECK_CHAINS   ?= $(FLOW_BUILD)/place/scan_chains.txt
CHECK_SCHEDULE ?= flow/skew_schedule.tsv
CHECK_SDC      ?= constraints/func.sdc
CHECK_PERIOD   ?= $(shell awk '/^set core_period / {print $$3}' $(CHECK_SDC))
CHECK_CELL_LEF  = $(foreach vt,R L SL,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_RUN       = python3

.PHONY: checks check-vt check-hold check-clock check-offsets check-sync check-fourstate \
        check-fourstate-gate check-scan check-port-cones

# Run with -k to see every figure in one pass.
checks: check-vt check-hold check-clock check-offsets check-sync check-fourstate check-fourstate-gate check-scan \
        check-port-cones

# ==============================================================================
# Cells
# ==============================================================================

check-vt:
	$(CHECK_RUN) scripts/check_vt_share.py $(CHECK_DEF)

check-hold:
	$(CHECK_RUN) scripts/check_hold_buffers.py $(CHECK_DEF) $(CHECK_CELL_LEF)

# eg_ready and the fabric valids reach their registers through buffers and one
# select, and no clock gate's enable.
check-port-cones:
	$(CHECK_RUN) scripts/check_port_cones.py $(CHECK_NETLIST) --port eg_ready --port 'fab*_valid'

check-sync:
	$(CHECK_RUN) scripts/check_sync_adjacent.py $(CHECK_DEF) $(CHECK_CELL_LEF)

# ==============================================================================
# Clock tree and schedule
# ==============================================================================

$(CHECK_DIR)/clock/arrivals.tsv: $(CHECK_DEF) $(CHECK_SPEF) $(CHECK_SDC) scripts/clock_report.tcl
	$(CHECK_RUN) scripts/check_clock_tree.py --report-only --period $(CHECK_PERIOD) --layout $(CHECK_DEF) --sdc $(CHECK_SDC) \
	    $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) --out $(CHECK_DIR)/clock

check-clock: $(CHECK_DIR)/clock/arrivals.tsv
	$(CHECK_RUN) scripts/check_clock_tree.py --arrivals $< --period $(CHECK_PERIOD) \
	    --port-registers $(CHECK_DIR)/clock/port_registers.tsv --schedule $(CHECK_SCHEDULE)

check-offsets: $(CHECK_DIR)/clock/arrivals.tsv
	$(CHECK_RUN) scripts/check_offsets.py --arrivals $< --schedule $(CHECK_SCHEDULE) --tolerance $(SCHEDULE_TOLERANCE)

# ==============================================================================
# Simulation
# ==============================================================================

# A level built from a patched copy of the tree runs that copy's RTL.
check-fourstate:
	$(CHECK_RUN) tools/sim/fourstate.py --build $(CHECK_DIR)/fourstate \
	    $(if $(RTL_ROOT),--rtl-list $(RTL_LIST) --root $(RTL_ROOT))

check-fourstate-gate:
	$(CHECK_RUN) tools/sim/fourstate.py --netlist $(CHECK_NETLIST) --build $(CHECK_DIR)/fourstate

check-scan:
	$(CHECK_RUN) scripts/scan_shift_sim.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	    --build $(CHECK_DIR)/scan
