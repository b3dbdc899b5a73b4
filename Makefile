# ------------------------------------------------------------------------------
# Makefile  build of the resequencer from RTL to layout
# ------------------------------------------------------------------------------

export FLOW_HOME ?= /opt/orfs/flow

# VARIANT names a derivative of the block: flow/config_$(VARIANT).mk changes
# the outline, pins and layout settings, and the build goes to a folder of its
# own. Without it, the flow builds rseq.
VARIANT ?=
include flow/config.mk
ifneq ($(VARIANT),)
include flow/config_$(VARIANT).mk
endif
include tools/tools.mk
include tools/equiv.mk
include tools/equiv_ports.mk
include tests/tests.mk
include model/model.mk
include eco/eco.mk
include tools/eco_wrap.mk
include tools/eco_fixes.mk
include tools/latency.mk

export FLOW_DIR   = flow
export FLOW_BUILD = $(BUILD_ROOT)/flow
STAMP = python3 flow/stamp.py

.DELETE_ON_ERROR:
.PHONY: all synth floorplan grid place cts repair grt route eco final views signoff signoff-level signoff-quick picture \
        check check-test early-wide bench-eco1 eco-wrap-ci \
        check-wide check-wide-test check-release check-release-test early ci clean-flow FORCE

all: final views

# ==============================================================================
# Sources
# ==============================================================================

# The macros are black boxes from their Liberty, so their models stay out.
export RTL_FILES = $(addprefix $(RTL_ROOT),$(filter-out macros/%,$(shell sed -e 's://.*$$::' -e 's:#.*$$::' $(RTL_LIST) 2>/dev/null)))
export SYNTH_NETLIST = $(FLOW_BUILD)/synth/$(DESIGN).v

# A stage is redone when the content of its inputs or settings changes.
define run_stage
	@echo "== $(1)"
	@mkdir -p $(FLOW_BUILD)/$(1)
	@start=$$(date +%s); \
	if ! $(2) > $(FLOW_BUILD)/$(1)/$(1).log 2>&1; then \
	    tail -n 30 $(FLOW_BUILD)/$(1)/$(1).log; echo "$(1) failed, see $(FLOW_BUILD)/$(1)/$(1).log"; exit 1; \
	fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(FLOW_BUILD)/$(1)/runtime.txt
endef

# ==============================================================================
# Synthesis
# ==============================================================================

SYNTH_VARS = DESIGN VT_LIST MACRO_NAMES SYNTH_EFFORT SYNTH_MEMORY_MAX_BITS SYNTH_RESETS SYNTH_FIGURES SYNTH_DONT_USE \
             SYNTH_KEEP_INSTANCES

synth: $(SYNTH_NETLIST)

$(FLOW_BUILD)/synth/inputs.stamp: FORCE
	@$(STAMP) $@ $(RTL_LIST) $(RTL_FILES) tools/synth.tcl $(SDC_FILE) --vars $(SYNTH_VARS)

$(SYNTH_NETLIST): $(FLOW_BUILD)/synth/inputs.stamp
	$(call run_stage,synth,SYNTH_DIR=$(FLOW_BUILD)/synth SYNTH_THREADS=$(THREADS) $(SYNTH_RUN))
	@python3 tools/synth_summary.py $(FLOW_BUILD)/synth

# ==============================================================================
# Floorplan, grid and placement
# ==============================================================================

FLOORPLAN_VARS = DESIGN VT_LIST MACRO_NAMES CORE_UTILIZATION CORE_ASPECT_RATIO CELL_AREA_GROWTH \
                 CORE_SPACE PLACE_SITE MACRO_HALO MACRO_STACK_GAP MIN_TAP_ROW LANE_WEST_STRIP LANE_CHANNEL \
                 PAYLOAD_CHANNEL PAYLOAD_NORTH_CHANNEL TAP_CELL TAP_DISTANCE MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                 PIN_LAYER_H PIN_LAYER_V PIN_ORDER SCAN_EXCLUDE SCAN_EN_PORT CLOCK_ROUTING_LAYERS MACRO_SCRIPT PIN_SCRIPT \
                 $(VARIANT_FLOORPLAN_VARS)
GRID_VARS      = GRID_M5_PITCH GRID_M6_PITCH GRID_M7_PITCH GRID_TOP_PITCH GRID_MACRO_M5_PITCH
PLACE_VARS     = CLOCK_MUX_REACH SCAN_CHAINS SCAN_CLUSTER_MAX SCAN_JOINT_CELL SCAN_OUT_GATE_CELL SPARE_AREA_PCT SPARE_MAX_PITCH SPARE_MIN_TILE_CELLS MACRO_HALO PLACE_DENSITY LAYOUT_DONT_USE PLACE_WNS_TARGET PORT_BUFFER_REACH MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                 CLOCK_ROUTING_LAYERS

floorplan: $(FLOW_BUILD)/floorplan/$(DESIGN).odb
grid:      $(FLOW_BUILD)/grid/$(DESIGN).odb
place:     $(FLOW_BUILD)/place/$(DESIGN).odb

$(FLOW_BUILD)/floorplan/inputs.stamp: $(SYNTH_NETLIST) FORCE
	@$(STAMP) $@ $(SYNTH_NETLIST) $(SDC_FILE) flow/common.tcl flow/floorplan.tcl $(MACRO_SCRIPT) \
	    $(PIN_SCRIPT) $(PIN_ORDER) flow/scan_swap.tcl --vars $(FLOORPLAN_VARS)

$(FLOW_BUILD)/floorplan/$(DESIGN).odb: $(FLOW_BUILD)/floorplan/inputs.stamp
	$(call run_stage,floorplan,$(LAYOUT_RUN) flow/floorplan.tcl)

$(FLOW_BUILD)/grid/inputs.stamp: $(FLOW_BUILD)/floorplan/$(DESIGN).odb FORCE
	@$(STAMP) $@ $(FLOW_BUILD)/floorplan/$(DESIGN).def flow/common.tcl flow/grid.tcl --vars $(GRID_VARS)

$(FLOW_BUILD)/grid/$(DESIGN).odb: $(FLOW_BUILD)/grid/inputs.stamp
	$(call run_stage,grid,$(LAYOUT_RUN) flow/grid.tcl)

$(FLOW_BUILD)/place/inputs.stamp: $(FLOW_BUILD)/grid/$(DESIGN).odb FORCE
	@$(STAMP) $@ $(FLOW_BUILD)/grid/$(DESIGN).def $(SDC_FILE) flow/common.tcl flow/place.tcl \
	    flow/scan_stitch.tcl flow/spare_cells.tcl flow/sync_pairs.tcl flow/port_buffers.tcl flow/clock_mux_place.tcl \
	    --vars $(PLACE_VARS)

$(FLOW_BUILD)/place/$(DESIGN).odb: $(FLOW_BUILD)/place/inputs.stamp
	$(call run_stage,place,$(LAYOUT_RUN) flow/place.tcl)

# ==============================================================================
# Clock tree
# ==============================================================================

CTS_VARS = CORNERS VT_LIST MACRO_NAMES LAYOUT_DONT_USE MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_ROUTING_LAYERS CTS_WIRE_LAYER \
           CTS_BUFFERS CTS_ROOT_BUFFER CTS_PORTS CTS_PORT_BUFFER CTS_MAX_SKEW CTS_MAX_SLEW SKEW_SCHEDULE \
           SKEW_TRUNK_BUFFER SKEW_BUFFER SKEW_TAP_BUFFER SKEW_TAP_DELAY SKEW_CLUSTER_SPAN SKEW_GROUP_SPANS SKEW_DELAY_BUFFER SKEW_TRIM_TRUNKS SKEW_TRIM_BUFFERS SKEW_TOLERANCE SKEW_MAX_DELAYS SKEW_MAX_OFFSET \
           BALANCE_CLOCKS BALANCE_ROOT_NET BALANCE_MAX_DELAYS

cts: $(FLOW_BUILD)/cts/$(DESIGN).odb

$(FLOW_BUILD)/cts/inputs.stamp: $(FLOW_BUILD)/place/$(DESIGN).odb FORCE
	@$(STAMP) $@ $(FLOW_BUILD)/place/$(DESIGN).def $(SDC_FILE) flow/common.tcl flow/cts.tcl flow/skew.tcl \
	    flow/balance.tcl $(SKEW_SCHEDULE) --vars $(CTS_VARS)

$(FLOW_BUILD)/cts/$(DESIGN).odb: $(FLOW_BUILD)/cts/inputs.stamp
	$(call run_stage,cts,$(LAYOUT_RUN) flow/cts.tcl)

# ==============================================================================
# Repair after the tree
# ==============================================================================

REPAIR_VARS = CORNERS VT_LIST MACRO_NAMES LAYOUT_DONT_USE MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_ROUTING_LAYERS \
              CTS_WIRE_LAYER SCAN_EN_PORT SETUP_MARGIN HOLD_MARGIN HOLD_MAX_BUFFER_PCT HOLD_REPAIR_OPTIONS SETUP_REPAIR_OPTIONS

repair: $(FLOW_BUILD)/repair/$(DESIGN).odb

$(FLOW_BUILD)/repair/inputs.stamp: $(FLOW_BUILD)/cts/$(DESIGN).odb FORCE
	@$(STAMP) $@ $(FLOW_BUILD)/cts/$(DESIGN).def $(SDC_FILE) $(SHIFT_SDC_FILE) flow/common.tcl flow/repair.tcl \
	    flow/repair_shift.tcl flow/report.tcl --vars $(REPAIR_VARS)

$(FLOW_BUILD)/repair/$(DESIGN).odb: $(FLOW_BUILD)/repair/inputs.stamp
	$(call run_stage,repair,sh -c '$(LAYOUT_RUN) flow/repair.tcl && $(LAYOUT_RUN) flow/repair_shift.tcl')

# ==============================================================================
# Routing
# ==============================================================================

GRT_VARS   = $(REPAIR_VARS) GRT_LAYER_ADJUSTMENT
ROUTE_VARS = CORNERS VT_LIST MACRO_NAMES LAYOUT_DONT_USE MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_ROUTING_LAYERS \
             DROUTE_END_ITER FILL_CELLS

grt:   $(FLOW_BUILD)/grt/$(DESIGN).odb
route: $(FLOW_BUILD)/route/$(DESIGN).odb

$(FLOW_BUILD)/grt/inputs.stamp: $(FLOW_BUILD)/repair/$(DESIGN).odb FORCE
	@$(STAMP) $@ $(FLOW_BUILD)/repair/$(DESIGN).def $(SDC_FILE) flow/common.tcl flow/grt.tcl flow/report.tcl \
	    --vars $(GRT_VARS)

$(FLOW_BUILD)/grt/$(DESIGN).odb: $(FLOW_BUILD)/grt/inputs.stamp
	$(call run_stage,grt,$(LAYOUT_RUN) flow/grt.tcl)

$(FLOW_BUILD)/route/inputs.stamp: $(FLOW_BUILD)/grt/$(DESIGN).odb FORCE
	@$(STAMP) $@ $(FLOW_BUILD)/grt/$(DESIGN).def $(SDC_FILE) flow/common.tcl flow/route.tcl flow/report.tcl \
	    --vars $(ROUTE_VARS)

$(FLOW_BUILD)/route/$(DESIGN).odb: $(FLOW_BUILD)/route/inputs.stamp
	$(call run_stage,route,$(LAYOUT_RUN) flow/route.tcl)

# ==============================================================================
# Functional ECO on a final layout
# ==============================================================================

# A functional ECO (flow/config_eco1.mk) starts from another level's final
# database: the patch is found between its netlist and the resynthesized one,
# placed in free sites and routed, and the timing rounds follow.
ifneq ($(ECO_START_DB),)
ECO_PATCH_VARS = ECO_PREFIX ECO_SIBLINGS ECO_IGNORE_PORTS FILL_CELLS DROUTE_END_ITER MIN_ROUTING_LAYER LAYOUT_DONT_USE \
                 ECO_SLEW_MARGIN ECO_CAP_MARGIN ECO_ISOLATE_DISTANCE ECO_ISOLATE_BUFFER ECO_PATCH_SETUP_MARGIN ECO_SETUP_MARGIN \
                 ECO_PATCH_HELD_PORTS \
                 MAX_ROUTING_LAYER CLOCK_ROUTING_LAYERS VT_LIST MACRO_NAMES
ECO_PATCH      = $(FLOW_BUILD)/eco_patch
ECO_LIBERTY    = $(foreach vt,$(VT_LIST),$(foreach group,INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                     AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib, \
                     $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
                 $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

eco-patch: $(ECO_PATCH)/$(DESIGN).odb

$(ECO_START_DB):
	$(MAKE) VARIANT=$(ECO_START_VARIANT) final

# The patch is found once for a start layout and a netlist; the frozen list
# of the level's configuration is checked against it afterwards, so that
# renewing the list does not search the patch again.
ECO_NETLIST_VARS = ECO_PREFIX ECO_IGNORE_PORTS VT_LIST MACRO_NAMES

$(ECO_PATCH)/netlist.stamp: $(ECO_START_DB) $(SYNTH_NETLIST) FORCE
	@mkdir -p $(ECO_PATCH)
	@$(STAMP) $@ $(ECO_START_NETLIST) $(SYNTH_NETLIST) flow/eco_netlist.py --vars $(ECO_NETLIST_VARS)

$(ECO_PATCH)/patch.json: $(ECO_PATCH)/netlist.stamp
	python3 flow/eco_netlist.py --routed $(ECO_START_NETLIST) --patched $(SYNTH_NETLIST) \
	    $(addprefix --liberty ,$(ECO_LIBERTY)) $(addprefix --ignore ,$(ECO_IGNORE_PORTS)) --prefix $(ECO_PREFIX) \
	    --out $(ECO_PATCH)/patch.json > $(ECO_PATCH)/netlist.log

$(ECO_PATCH)/inputs.stamp: $(ECO_PATCH)/patch.json FORCE
	@$(STAMP) $@ $(ECO_PATCH)/patch.json $(ECO_START_DEF) $(ECO_START_CHAINS) flow/common.tcl flow/eco_chains.py \
	    flow/eco_frozen.py flow/tcl_data.py flow/eco_patch.tcl signoff/$(SIGNOFF_NAME).toml --vars $(ECO_PATCH_VARS)

$(ECO_PATCH)/$(DESIGN).odb: $(ECO_PATCH)/inputs.stamp
	cp $(ECO_PATCH)/netlist.log $(ECO_PATCH)/patch.log
	python3 flow/eco_frozen.py --patch $(ECO_PATCH)/patch.json --config signoff/$(SIGNOFF_NAME).toml >> $(ECO_PATCH)/patch.log
	python3 flow/eco_chains.py --patch $(ECO_PATCH)/patch.json --chains $(ECO_START_CHAINS) \
	    $(addprefix --sibling ,$(ECO_SIBLINGS)) --plan $(ECO_PATCH)/chain_plan.json --out $(ECO_PATCH)/scan_chains.txt \
	    >> $(ECO_PATCH)/patch.log
	python3 flow/tcl_data.py $(ECO_PATCH)/patch.json $(ECO_PATCH)/patch.tcl
	python3 flow/tcl_data.py $(ECO_PATCH)/chain_plan.json $(ECO_PATCH)/chain_plan.tcl
	$(call run_stage,eco_patch,ECO_PATCH_FILE=$(ECO_PATCH)/patch.tcl ECO_CHAIN_PLAN=$(ECO_PATCH)/chain_plan.tcl \
	    $(LAYOUT_RUN) flow/eco_patch.tcl)
endif

# ==============================================================================
# ECO on the routed database
# ==============================================================================

ECO_VARS = CORNERS VT_LIST MACRO_NAMES LAYOUT_DONT_USE MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_ROUTING_LAYERS SKEW_TRIM_TRUNKS \
           ECO_SETUP_MARGIN ECO_SLEW_MARGIN ECO_CAP_MARGIN ECO_HOLD_MARGIN ECO_WRITE_HOLD_PINS ECO_WRITE_HOLD_UNCERTAINTY ECO_PORT_HOLD_PINS ECO_PORT_HOLD_UNCERTAINTY \
           HOLD_MAX_BUFFER_PCT HOLD_REPAIR_OPTIONS DROUTE_END_ITER FILL_CELLS ECO_LONG_WIRE ECO_LONG_WIRE_BUFFER

eco: $(FLOW_BUILD)/$(ECO_LAST_STAGE)/$(DESIGN).odb

$(FLOW_BUILD)/eco_shift/inputs.stamp: $(FLOW_BUILD)/$(ECO_ROUTE_STAGE)/$(DESIGN).odb FORCE
	@$(STAMP) $@ $(FLOW_BUILD)/$(ECO_ROUTE_STAGE)/$(DESIGN).def $(SHIFT_SDC_FILE) flow/common.tcl flow/eco.tcl flow/report.tcl \
	    --vars $(ECO_VARS)

$(FLOW_BUILD)/eco_shift/$(DESIGN).odb: $(FLOW_BUILD)/eco_shift/inputs.stamp
	$(call run_stage,eco_shift,ECO_MODE=shift $(LAYOUT_RUN) flow/eco.tcl)

$(FLOW_BUILD)/eco/inputs.stamp: $(FLOW_BUILD)/eco_shift/$(DESIGN).odb FORCE
	@$(STAMP) $@ $(FLOW_BUILD)/eco_shift/$(DESIGN).def $(SDC_FILE) flow/common.tcl flow/eco.tcl flow/report.tcl \
	    flow/skew_trim.tcl $(SKEW_SCHEDULE) --vars $(ECO_VARS)

$(FLOW_BUILD)/eco/$(DESIGN).odb: $(FLOW_BUILD)/eco/inputs.stamp
	$(call run_stage,eco,ECO_MODE=func $(LAYOUT_RUN) flow/eco.tcl)

$(FLOW_BUILD)/eco_capture/inputs.stamp: $(FLOW_BUILD)/eco/$(DESIGN).odb FORCE
	@$(STAMP) $@ $(FLOW_BUILD)/eco/$(DESIGN).def $(CAPTURE_SDC_FILE) flow/common.tcl flow/eco.tcl flow/report.tcl \
	    --vars $(ECO_VARS)

$(FLOW_BUILD)/eco_capture/$(DESIGN).odb: $(FLOW_BUILD)/eco_capture/inputs.stamp
	$(call run_stage,eco_capture,ECO_MODE=capture $(LAYOUT_RUN) flow/eco.tcl)

# A last functional round for setup alone, where a layout's first rounds
# leave a few endpoints that the extracted routes show short
# A level's settings may name another last stage (ECO_FINAL_STAGE). The value
# is set here on every make, so that a level made from another level's make
# does not inherit that level's.
export ECO_LAST_STAGE = $(or $(ECO_FINAL_STAGE),$(if $(ECO_SETUP_ROUND),eco_setup,eco_capture))

$(FLOW_BUILD)/eco_setup/inputs.stamp: $(FLOW_BUILD)/eco_capture/$(DESIGN).odb FORCE
	@$(STAMP) $@ $(FLOW_BUILD)/eco_capture/$(DESIGN).def $(SDC_FILE) flow/common.tcl flow/eco.tcl flow/report.tcl \
	    --vars $(ECO_VARS)

$(FLOW_BUILD)/eco_setup/$(DESIGN).odb: $(FLOW_BUILD)/eco_setup/inputs.stamp
	$(call run_stage,eco_setup,ECO_MODE=setup $(LAYOUT_RUN) flow/eco.tcl)

# ==============================================================================
# Final layout, netlist and GDS
# ==============================================================================

FINAL       = $(FLOW_BUILD)/final
KIT_LEFS    = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
              $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
KIT_GDS     = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)

final: $(FINAL)/$(DESIGN).gds $(FINAL)/$(DESIGN).png

$(FINAL)/inputs.stamp: $(FLOW_BUILD)/$(ECO_LAST_STAGE)/$(DESIGN).odb FORCE
	@$(STAMP) $@ $(FLOW_BUILD)/$(ECO_LAST_STAGE)/$(DESIGN).def $(SDC_FILE) flow/common.tcl flow/final.tcl \
	    --vars FILL_CELLS SRAM_POWER_MW

$(FINAL)/$(DESIGN).odb: $(FINAL)/inputs.stamp
	$(call run_stage,final,$(LAYOUT_RUN) flow/final.tcl)

# The fakeram macros have no layout and stay as their LEF views.
$(FINAL)/$(DESIGN).gds: $(FINAL)/$(DESIGN).odb flow/gds.py
	$(GDS_RUN) flow/gds.py --def $(FINAL)/$(DESIGN).def --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(foreach lef,$(KIT_LEFS),--lef $(lef)) $(foreach gds,$(KIT_GDS),--gds $(gds)) \
	    --allow-empty 'fakeram.*' --out $@ > $(FINAL)/gds.log 2>&1 || (tail -n 20 $(FINAL)/gds.log; exit 1)

# The spare cell groups are marked on the routed picture.
$(FINAL)/$(DESIGN).png: $(FINAL)/$(DESIGN).odb flow/picture.tcl flow/picture_marks.py
	PICTURE_DEF=$(FINAL)/$(DESIGN).def PICTURE_FILE=$(abspath $@) PICTURE_WIDTH=$(FINAL_PICTURE_WIDTH) PICTURE_ROUTED=1 \
	    $(PICTURE_RUN) flow/picture.tcl > $(FINAL)/picture.log 2>&1 || (tail -n 20 $(FINAL)/picture.log; exit 1)
	$(GDS_RUN) flow/picture_marks.py --def $(FINAL)/$(DESIGN).def --picture $@ $(if $(PICTURE_CELLS),--cells $(PICTURE_CELLS)) \
	    >> $(FINAL)/picture.log 2>&1 \
	    || (tail -n 20 $(FINAL)/picture.log; exit 1)

# ==============================================================================
# Hand-off views
# ==============================================================================

VIEWS     = $(FLOW_BUILD)/views
VIEW_SDC  = $(VIEWS)/model.sdc

views: $(foreach corner,$(CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).v

$(VIEW_SDC): $(SDC_FILE)
	@mkdir -p $(VIEWS)
	grep -v set_driving_cell $(SDC_FILE) > $@

# Static patterns: the timing models by mode of flow/handoff_timing.mk share
# this folder and have rules of their own.
VIEW_LIBS  = $(foreach corner,$(CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib)
VIEW_SPEFS = $(foreach corner,$(CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef)

$(VIEW_LIBS): $(VIEWS)/$(DESIGN)_%.lib: $(FINAL)/$(DESIGN).odb $(VIEW_SDC) flow/views.tcl flow/common.tcl
	VIEW_CORNER=$* VIEW_SDC=$(VIEW_SDC) $(LAYOUT_RUN) flow/views.tcl > $(VIEWS)/views_$*.log 2>&1 \
	    || (tail -n 20 $(VIEWS)/views_$*.log; exit 1)

# Each corner's session writes its parasitics beside its model.
$(VIEW_SPEFS): $(VIEWS)/$(DESIGN)_%.spef: $(VIEWS)/$(DESIGN)_%.lib
	@test -f $@

$(VIEWS)/$(DESIGN).gds: $(FINAL)/$(DESIGN).gds
	cp $< $@

$(VIEWS)/$(DESIGN).v: $(FINAL)/$(DESIGN).odb
	cp $(FINAL)/$(DESIGN).v $@

# Timing model check and skew schedule report, ahead of the hand-off set
# whose rules name their folders
include flow/handoff_timing.mk

# The hand-off set, its manifest and its checks
include flow/handoff.mk

# ==============================================================================
# Sign-off
# ==============================================================================

CHECK_DEF      = $(FINAL)/$(DESIGN).def
CHECK_NETLIST  = $(FINAL)/$(DESIGN).v
CHECK_SPEF     = $(VIEWS)/$(DESIGN)_slow.spef
CHECK_CHAINS  ?= $(FLOW_BUILD)/place/scan_chains.txt
CHECK_SCHEDULE = $(SKEW_SCHEDULE)
CHECK_SDC      = $(SDC_FILE)
include scripts/checks.mk

# The project's own checks run whatever the sign-off verdict, and either
# failing fails the target. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
# The job count is pinned, since the mutant proofs' time-outs are CPU time,
# which grows when more of them share the memory.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS   = 8

# make signoff builds and signs off every level, one whole run at a time:
# rseq, then each variant of SIGNOFF_VARIANTS. With VARIANT set, it takes that
# level alone. A level's failure does not stop the next one.
SIGNOFF_VARIANTS = wide eco1 wide_eco1

signoff:
	@status=0; \
	for variant in $(if $(VARIANT),$(VARIANT),"" $(SIGNOFF_VARIANTS)); do \
	    echo "== sign-off of level $${variant:-rseq}"; \
	    $(MAKE) VARIANT=$$variant signoff-level || status=1; \
	done; \
	exit $$status

# A level's own checks beyond the common ones, and its own sign-off flags,
# from its settings
LEVEL_CHECKS        ?=
LEVEL_SIGNOFF_FLAGS ?=

signoff-level: final views handoff-views
	@status=0; \
	signoff run signoff/$(SIGNOFF_NAME).toml -j $(SIGNOFF_JOBS) --out build/signoff/$(SIGNOFF_NAME) $(SIGNOFF_FLAGS) \
	    $(LEVEL_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k checks view-checks check-release $(LEVEL_CHECKS) || status=1; \
	exit $$status

signoff-quick: final
	signoff run signoff/$(SIGNOFF_NAME).toml --only slack,electrical,clocks --out $(FLOW_BUILD)/signoff_quick

# ==============================================================================
# Picture and checks
# ==============================================================================

picture: $(FLOW_BUILD)/place/$(DESIGN).png

$(FLOW_BUILD)/place/$(DESIGN).png: $(FLOW_BUILD)/place/$(DESIGN).odb flow/picture.tcl
	PICTURE_DEF=$(FLOW_BUILD)/place/$(DESIGN).def PICTURE_FILE=$(abspath $@) $(PICTURE_RUN) flow/picture.tcl \
	    > $(FLOW_BUILD)/place/picture.log 2>&1 || (tail -n 20 $(FLOW_BUILD)/place/picture.log; exit 1)

FLOORPLAN_CONFIG = --config flow/config.mk $(if $(VARIANT),--config flow/config_$(VARIANT).mk)

check: $(FLOW_BUILD)/place/$(DESIGN).odb
	python3 flow/check_floorplan.py $(FLOW_BUILD)/place/$(DESIGN).def --chains $(FLOW_BUILD)/place/scan_chains.txt \
	    $(FLOORPLAN_CONFIG)

# The check must fail on a floorplan that misses its targets.
check-test:
	@mkdir -p $(FLOW_BUILD)
	@if python3 flow/check_floorplan.py tests/cases/floorplan_bad.def \
	    --chains tests/cases/floorplan_bad_chains.txt > $(FLOW_BUILD)/check_test.log 2>&1; then \
	    echo "check_floorplan.py passed a bad floorplan"; exit 1; \
	else echo "check_floorplan.py fails on the bad floorplan, as it must"; fi

# The derivative's placed layout against its own targets
check-wide:
	$(MAKE) VARIANT=wide check

# The derivative's placed layout must miss rseq's targets: outline, macro
# plan and pin edges.
check-wide-test:
	$(MAKE) VARIANT=wide place
	@mkdir -p build/wide/flow
	@if python3 flow/check_floorplan.py build/wide/flow/place/$(DESIGN).def \
	    --chains build/wide/flow/place/scan_chains.txt --config flow/config.mk > build/wide/flow/check_wide_test.log 2>&1; \
	then echo "check_floorplan.py passed rseq_wide against rseq's targets"; exit 1; \
	else grep -c '^miss:' build/wide/flow/check_wide_test.log | sed 's/$$/ misses against rseq'"'"'s targets, as there must be/'; fi

early: $(FLOW_BUILD)/place/$(DESIGN).odb
	signoff run signoff/$(SIGNOFF_NAME).toml --early $(FLOW_BUILD)/place/$(DESIGN).def --out $(FLOW_BUILD)/early -j $(THREADS)

# The final layout must equal the one of the committed hand-off set.
RELEASE_MANIFEST = $(HANDOFF_PUBLISH)/manifest.txt
RELEASE_TEST_DIR = $(BUILD_ROOT)/checks/release_test

check-release: $(FINAL)/$(DESIGN).gds
	python3 flow/check_release.py --manifest $(RELEASE_MANIFEST) --def $(FINAL)/$(DESIGN).def --gds $(FINAL)/$(DESIGN).gds

# A DEF with one cell moved must fail it.
check-release-test: $(FINAL)/$(DESIGN).gds
	@mkdir -p $(RELEASE_TEST_DIR)
	sed -E '0,/PLACED \( [0-9]+/s/PLACED \( ([0-9]+)/PLACED ( \10/' $(FINAL)/$(DESIGN).def > $(RELEASE_TEST_DIR)/$(DESIGN).def
	@python3 flow/check_release.py --manifest $(RELEASE_MANIFEST) --def $(RELEASE_TEST_DIR)/$(DESIGN).def \
	    --gds $(FINAL)/$(DESIGN).gds > $(RELEASE_TEST_DIR)/check.log 2>&1; status=$$?; cat $(RELEASE_TEST_DIR)/check.log; \
	if [ $$status -eq 1 ]; then echo "check_release.py finds the changed DEF, as it must"; \
	else echo "check_release.py did not find the changed DEF (exit $$status)"; exit 1; fi

# rseq_wide's early run reads its placed DEF, and the patched copy of the ECO
# levels goes through the lock, design and bench checks, the forced wrap, the
# new bench runs with and without the repair and the port latencies.
ci: test-scripts bench-signoff place check check-test check-wide check-wide-test early equiv early-wide \
    bench-eco1 eco-wrap-ci latency latency-test

early-wide:
	$(MAKE) VARIANT=wide early

bench-eco1:
	$(MAKE) VARIANT=eco1 eco-tree
	signoff run signoff/rseq_eco1.toml --only lock,design,bench --out build/signoff/bench_eco1 -j $(BENCH_JOBS)

eco-wrap-ci:
	$(MAKE) VARIANT=eco1 eco-wrap eco-proof eco-proof-test eco-fixes-test

FORCE:

clean-flow:
	rm -rf $(foreach stage,synth floorplan grid place cts repair grt route eco_shift eco eco_capture eco_setup final views,$(FLOW_BUILD)/$(stage))
