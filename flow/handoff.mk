# ------------------------------------------------------------------------------
# handoff.mk  hand-off set of the routed block and its checks
# ------------------------------------------------------------------------------

.PHONY: handoff handoff-views handoff-publish view-checks check-view-lef check-view-liberty check-view-gds \
        check-view-netlist check-view-outline

# The layout folder is a setting, so that a set can be made from a copy of a
# final layout while the flow goes on. HANDOFF_RUN_ID names the layout run,
# and HANDOFF_COMMIT the commit that it was built from.
HANDOFF_LAYOUT   ?= $(FLOW_BUILD)/final
HANDOFF_CHAINS   ?= $(FLOW_BUILD)/place/scan_chains.txt
HANDOFF_SCHEDULE ?= $(TIMING_VIEWS)/$(DESIGN)_skew_schedule.rpt
HANDOFF_DIR      ?= $(FLOW_BUILD)/handoff
HANDOFF_RUN_ID   ?=
HANDOFF_COMMIT   ?= HEAD
HANDOFF_PUBLISH  ?= handoff

HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES   = func shift capture
HANDOFF         = $(HANDOFF_DIR)/$(DESIGN)
HANDOFF_LOGS    = $(HANDOFF_DIR)/work
HANDOFF_LEFS    = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)

# ==============================================================================
# Timing models and parasitics
# ==============================================================================

# The models and their parasitics come from the sessions of the model check
# in flow/handoff_timing.mk, so the set carries the models that were checked.
$(HANDOFF)_%.lib: $(TIMING_VIEWS)/$(DESIGN)_%.lib
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF)_%.spef: $(TIMING_VIEWS)/$(DESIGN)_func_%.lib
	@mkdir -p $(HANDOFF_DIR)
	cp $(MODEL_WORK)/$(DESIGN)_$*.spef $@

# ==============================================================================
# Constraints by mode, abstract and netlists
# ==============================================================================

$(HANDOFF)_%.sdc: constraints/%.sdc $(HANDOFF_LAYOUT)/$(DESIGN).odb $(HANDOFF)_slow.spef flow/views_mode.tcl \
        flow/common.tcl
	@mkdir -p $(HANDOFF_LOGS)
	VIEW_MODE=$* VIEW_MODE_SDC=constraints/$*.sdc VIEW_SPEF=$(HANDOFF)_slow.spef VIEW_LAYOUT=$(HANDOFF_LAYOUT) \
	    VIEW_DIR=$(HANDOFF_DIR) $(LAYOUT_RUN) flow/views_mode.tcl > $(HANDOFF_LOGS)/mode_$*.log 2>&1 \
	    || (tail -n 20 $(HANDOFF_LOGS)/mode_$*.log; exit 1)

$(HANDOFF).lef $(HANDOFF).v $(HANDOFF)_physical.v: $(HANDOFF)_func.sdc
	@test -f $@

# ==============================================================================
# Layout, schedule and scan chains
# ==============================================================================

$(HANDOFF).gds: $(HANDOFF_LAYOUT)/$(DESIGN).gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF)_skew_schedule.rpt: schedule-report
	@mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_SCHEDULE) $@

$(HANDOFF)_spare_cells.txt: $(HANDOFF_LAYOUT)/$(DESIGN).def flow/spare_list.py
	@mkdir -p $(HANDOFF_DIR)
	python3 flow/spare_list.py --def $(HANDOFF_LAYOUT)/$(DESIGN).def --out $@

$(HANDOFF)_scan_chains.txt: $(HANDOFF_CHAINS) $(HANDOFF).v flow/scan_chains.py
	python3 flow/scan_chains.py --chains $(HANDOFF_CHAINS) --netlist $(HANDOFF).v \
	    $(foreach lef,$(HANDOFF_LEFS),--lef $(lef)) --out $@

# ==============================================================================
# Manifest
# ==============================================================================

# Name, then the script that wrote it. The text views are kept in the
# repository, and the rest is known there by its checksum.
HANDOFF_LIBS    = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(mode)_$(corner).lib))
HANDOFF_FILES   = $(DESIGN).gds=flow/gds.py \
                  $(DESIGN).lef=flow/views_mode.tcl \
                  $(foreach lib,$(HANDOFF_LIBS),$(lib)=flow/handoff_timing/model.tcl) \
                  $(DESIGN).v=flow/views_mode.tcl \
                  $(DESIGN)_physical.v=flow/views_mode.tcl \
                  $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(corner).spef=flow/handoff_timing/model.tcl) \
                  $(foreach mode,$(HANDOFF_MODES),$(DESIGN)_$(mode).sdc=flow/views_mode.tcl) \
                  $(DESIGN)_skew_schedule.rpt=scripts/skew_schedule_report.py \
                  $(DESIGN)_scan_chains.txt=flow/scan_chains.py \
                  $(DESIGN)_spare_cells.txt=flow/spare_list.py
HANDOFF_TEXT    = $(DESIGN).lef $(HANDOFF_LIBS) $(foreach mode,$(HANDOFF_MODES),$(DESIGN)_$(mode).sdc) \
                  $(DESIGN)_skew_schedule.rpt $(DESIGN)_scan_chains.txt $(DESIGN)_spare_cells.txt
HANDOFF_SCRIPTS = flow/views_mode.tcl flow/common.tcl flow/scan_chains.py flow/spare_list.py flow/manifest.py flow/handoff.mk \
                  flow/handoff_timing.mk flow/handoff_timing scripts/skew_schedule_report.py \
                  $(foreach mode,$(HANDOFF_MODES),constraints/$(mode).sdc)

$(HANDOFF_DIR)/manifest.txt: $(foreach entry,$(HANDOFF_FILES),$(HANDOFF_DIR)/$(firstword $(subst =, ,$(entry)))) FORCE
	python3 flow/manifest.py --dir $(HANDOFF_DIR) --run "$(HANDOFF_RUN_ID)" --layout $(HANDOFF_LAYOUT) \
	    --layout-commit $(HANDOFF_COMMIT) --threads $(THREADS) $(foreach script,$(HANDOFF_SCRIPTS),--script $(script)) \
	    $(foreach entry,$(HANDOFF_FILES),--file $(entry)) \
	    $(foreach name,$(HANDOFF_TEXT),--committed $(name)) --out $@

handoff: $(HANDOFF_DIR)/manifest.txt

# The text views that the sign-off run compares with handoff/
handoff-views: $(HANDOFF).lef $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)_$(mode).sdc) $(HANDOFF)_skew_schedule.rpt \
               $(HANDOFF)_scan_chains.txt $(HANDOFF)_spare_cells.txt

# The Liberty models are kept compressed, without a name or date in the
# stream; the manifest gives the checksums of the plain files.
handoff-publish: handoff
	@mkdir -p $(HANDOFF_PUBLISH)
	rm -f $(HANDOFF_PUBLISH)/*.lib $(HANDOFF_PUBLISH)/*.lib.gz
	cp $(foreach name,$(filter-out %.lib,$(HANDOFF_TEXT)) manifest.txt,$(HANDOFF_DIR)/$(name)) $(HANDOFF_PUBLISH)/
	$(foreach lib,$(filter %.lib,$(HANDOFF_TEXT)),gzip -n -9 -c $(HANDOFF_DIR)/$(lib) > $(HANDOFF_PUBLISH)/$(lib).gz &&) true

# ==============================================================================
# Checks of the set
# ==============================================================================

VIEW_CHECK = python3 scripts/check_views.py

# Run with -k to see every figure in one pass.
view-checks: check-view-lef check-view-liberty check-view-gds check-view-netlist check-view-outline

check-view-lef: $(HANDOFF).lef
	$(VIEW_CHECK) lef --lef $(HANDOFF).lef --def $(HANDOFF_LAYOUT)/$(DESIGN).def

check-view-liberty: $(foreach lib,$(HANDOFF_LIBS),$(HANDOFF_DIR)/$(lib)) $(HANDOFF).v
	$(VIEW_CHECK) liberty $(foreach lib,$(HANDOFF_LIBS),--lib $(HANDOFF_DIR)/$(lib)) --netlist $(HANDOFF).v

# The layout module lives in the Python that carries KLayout.
check-view-gds: $(HANDOFF).gds $(HANDOFF).lef
	$(or $(PYTHON_EXE),python3) scripts/check_views.py gds --gds $(HANDOFF).gds --lef $(HANDOFF).lef

check-view-netlist: $(HANDOFF).v $(HANDOFF)_physical.v
	$(VIEW_CHECK) netlist --def $(HANDOFF_LAYOUT)/$(DESIGN).def --netlist $(HANDOFF)_physical.v --logical $(HANDOFF).v

check-view-outline:
	$(VIEW_CHECK) outline --def $(HANDOFF_LAYOUT)/$(DESIGN).def --aspect $(CORE_ASPECT_RATIO)
