# ------------------------------------------------------------------------------
# Makefile  build of the resequencer from RTL to layout
# ------------------------------------------------------------------------------

export FLOW_HOME ?= /opt/orfs/flow
include flow/config.mk
include tools/tools.mk

export FLOW_DIR   = flow
export FLOW_BUILD = build/flow
STAMP = python3 flow/stamp.py

.DELETE_ON_ERROR:
.PHONY: all synth floorplan grid place picture check check-test early ci clean-flow FORCE

all: place picture

# ==============================================================================
# Sources
# ==============================================================================

# The macros are black boxes from their Liberty, so their models stay out.
export RTL_FILES = $(filter-out macros/%,$(shell sed -e 's://.*$$::' -e 's:#.*$$::' $(RTL_LIST)))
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
                 CORE_SPACE PLACE_SITE MACRO_HALO MIN_TAP_ROW LANE_WEST_STRIP LANE_CHANNEL \
                 PAYLOAD_CHANNEL TAP_CELL TAP_DISTANCE MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                 PIN_LAYER_H PIN_LAYER_V SCAN_EXCLUDE SCAN_EN_PORT
GRID_VARS      = GRID_M5_PITCH GRID_M6_PITCH GRID_M7_PITCH GRID_TOP_PITCH GRID_MACRO_M5_PITCH
PLACE_VARS     = SCAN_CHAINS SCAN_JOINT_CELL PLACE_DENSITY LAYOUT_DONT_USE PLACE_WNS_TARGET MIN_ROUTING_LAYER MAX_ROUTING_LAYER

floorplan: $(FLOW_BUILD)/floorplan/$(DESIGN).odb
grid:      $(FLOW_BUILD)/grid/$(DESIGN).odb
place:     $(FLOW_BUILD)/place/$(DESIGN).odb

$(FLOW_BUILD)/floorplan/inputs.stamp: $(SYNTH_NETLIST) FORCE
	@$(STAMP) $@ $(SYNTH_NETLIST) $(SDC_FILE) flow/common.tcl flow/floorplan.tcl flow/macros.tcl \
	    flow/pins.tcl flow/scan_swap.tcl --vars $(FLOORPLAN_VARS)

$(FLOW_BUILD)/floorplan/$(DESIGN).odb: $(FLOW_BUILD)/floorplan/inputs.stamp
	$(call run_stage,floorplan,$(LAYOUT_RUN) flow/floorplan.tcl)

$(FLOW_BUILD)/grid/inputs.stamp: $(FLOW_BUILD)/floorplan/$(DESIGN).odb FORCE
	@$(STAMP) $@ $(FLOW_BUILD)/floorplan/$(DESIGN).def flow/common.tcl flow/grid.tcl --vars $(GRID_VARS)

$(FLOW_BUILD)/grid/$(DESIGN).odb: $(FLOW_BUILD)/grid/inputs.stamp
	$(call run_stage,grid,$(LAYOUT_RUN) flow/grid.tcl)

$(FLOW_BUILD)/place/inputs.stamp: $(FLOW_BUILD)/grid/$(DESIGN).odb FORCE
	@$(STAMP) $@ $(FLOW_BUILD)/grid/$(DESIGN).def $(SDC_FILE) flow/common.tcl flow/place.tcl \
	    flow/scan_stitch.tcl --vars $(PLACE_VARS)

$(FLOW_BUILD)/place/$(DESIGN).odb: $(FLOW_BUILD)/place/inputs.stamp
	$(call run_stage,place,$(LAYOUT_RUN) flow/place.tcl)

# ==============================================================================
# Picture and checks
# ==============================================================================

picture: $(FLOW_BUILD)/place/$(DESIGN).png

$(FLOW_BUILD)/place/$(DESIGN).png: $(FLOW_BUILD)/place/$(DESIGN).odb flow/picture.tcl
	PICTURE_DEF=$(FLOW_BUILD)/place/$(DESIGN).def PICTURE_FILE=$(abspath $@) $(PICTURE_RUN) flow/picture.tcl \
	    > $(FLOW_BUILD)/place/picture.log 2>&1 || (tail -n 20 $(FLOW_BUILD)/place/picture.log; exit 1)

check: $(FLOW_BUILD)/place/$(DESIGN).odb
	python3 flow/check_floorplan.py $(FLOW_BUILD)/place/$(DESIGN).def --chains $(FLOW_BUILD)/place/scan_chains.txt

# The check must fail on a floorplan that misses its targets.
check-test:
	@mkdir -p $(FLOW_BUILD)
	@if python3 flow/check_floorplan.py tests/cases/floorplan_bad.def \
	    --chains tests/cases/floorplan_bad_chains.txt > $(FLOW_BUILD)/check_test.log 2>&1; then \
	    echo "check_floorplan.py passed a bad floorplan"; exit 1; \
	else echo "check_floorplan.py fails on the bad floorplan, as it must"; fi

early: $(FLOW_BUILD)/place/$(DESIGN).odb
	signoff run signoff/$(DESIGN).toml --early $(FLOW_BUILD)/place/$(DESIGN).def --out $(FLOW_BUILD)/early -j $(THREADS)

ci: place check check-test early

FORCE:

clean-flow:
	rm -rf $(FLOW_BUILD)/synth $(FLOW_BUILD)/floorplan $(FLOW_BUILD)/grid $(FLOW_BUILD)/place
