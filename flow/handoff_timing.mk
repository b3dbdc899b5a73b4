# ------------------------------------------------------------------------------
# handoff_timing.mk  timing model check and skew schedule report
# ------------------------------------------------------------------------------

# HANDOFF_LAYOUT may point at a copy of a final layout, which is then only
# read. The default is the flow's own final stage.
HANDOFF_LAYOUT   ?= $(FLOW_BUILD)/final
TIMING_VIEWS     ?= $(FLOW_BUILD)/views
MODEL_CORNERS     = slow typical fast
MODEL_MODES       = func shift capture
MODEL_WORK        = $(TIMING_VIEWS)/model
MODEL_TOLERANCE   = 5
# Scan outputs are gated low outside scan mode, so the functional mode times
# no path to them.
MODEL_CONSTANT    = func:scan_out[15] func:scan_out[3]
SCHEDULE_WORK     = $(TIMING_VIEWS)/schedule

# SRAM groups without an offset, held at the mean register arrival
SCHEDULE_ZERO_GROUPS = descriptor:u_qm/u_desc_ram/u_ram

TIMING_RUN = TIMING_LAYOUT=$(HANDOFF_LAYOUT) TIMING_VIEWS=$(TIMING_VIEWS) TIMING_ZERO_GROUPS="$(SCHEDULE_ZERO_GROUPS)" \
             $(LAYOUT_RUN)
TIMING_TCL = flow/handoff_timing/session.tcl

.PHONY: models model-check schedule-report

# ==============================================================================
# Liberty models, one session for each mode and corner
# ==============================================================================

# The port drivers stay out of the model's constraints, or they count into
# every arc.
$(TIMING_VIEWS)/model_%.sdc: constraints/%.sdc
	@mkdir -p $(TIMING_VIEWS)
	grep -v set_driving_cell $< > $@

# Named here, the models and their constraints are results of their own and
# stay after a run.
MODEL_SDCS = $(foreach mode,$(MODEL_MODES),$(TIMING_VIEWS)/model_$(mode).sdc)
MODEL_LIBS = $(foreach mode,$(MODEL_MODES),$(foreach corner,$(MODEL_CORNERS),$(TIMING_VIEWS)/$(DESIGN)_$(mode)_$(corner).lib))

models: $(MODEL_SDCS) $(MODEL_LIBS)

# The functional session extracts the corner's parasitics for every later one.
$(TIMING_VIEWS)/$(DESIGN)_func_%.lib: $(HANDOFF_LAYOUT)/$(DESIGN).odb $(TIMING_VIEWS)/model_func.sdc \
        flow/handoff_timing/model.tcl $(TIMING_TCL)
	TIMING_CORNER=$* TIMING_MODE=func TIMING_SDC=$(TIMING_VIEWS)/model_func.sdc \
	    $(TIMING_RUN) flow/handoff_timing/model.tcl > $(TIMING_VIEWS)/model_func_$*.log 2>&1 \
	    || (tail -n 20 $(TIMING_VIEWS)/model_func_$*.log; exit 1)

$(TIMING_VIEWS)/$(DESIGN)_shift_%.lib: $(TIMING_VIEWS)/$(DESIGN)_func_%.lib $(TIMING_VIEWS)/model_shift.sdc \
        flow/handoff_timing/model.tcl $(TIMING_TCL)
	TIMING_CORNER=$* TIMING_MODE=shift TIMING_SDC=$(TIMING_VIEWS)/model_shift.sdc \
	    $(TIMING_RUN) flow/handoff_timing/model.tcl > $(TIMING_VIEWS)/model_shift_$*.log 2>&1 \
	    || (tail -n 20 $(TIMING_VIEWS)/model_shift_$*.log; exit 1)

$(TIMING_VIEWS)/$(DESIGN)_capture_%.lib: $(TIMING_VIEWS)/$(DESIGN)_func_%.lib $(TIMING_VIEWS)/model_capture.sdc \
        flow/handoff_timing/model.tcl $(TIMING_TCL)
	TIMING_CORNER=$* TIMING_MODE=capture TIMING_SDC=$(TIMING_VIEWS)/model_capture.sdc \
	    $(TIMING_RUN) flow/handoff_timing/model.tcl > $(TIMING_VIEWS)/model_capture_$*.log 2>&1 \
	    || (tail -n 20 $(TIMING_VIEWS)/model_capture_$*.log; exit 1)

# ==============================================================================
# Port paths of the test top, with the model and flat
# ==============================================================================

PORT_TOP = flow/handoff_timing/rseq_port_top.v $(foreach mode,$(MODEL_MODES),flow/handoff_timing/port_top_$(mode).sdc) \
           flow/handoff_timing/port_timing.tcl $(TIMING_TCL)

# The stem is MODE_CORNER.
port_mode   = $(word 1,$(subst _, ,$(1)))
port_corner = $(word 2,$(subst _, ,$(1)))

$(MODEL_WORK)/ports_%_model.tsv: $(TIMING_VIEWS)/$(DESIGN)_%.lib $(PORT_TOP)
	@mkdir -p $(MODEL_WORK)
	TIMING_CORNER=$(call port_corner,$*) TIMING_MODE=$(call port_mode,$*) TIMING_VARIANT=model \
	    $(TIMING_RUN) flow/handoff_timing/port_timing.tcl > $(MODEL_WORK)/ports_$*_model.log 2>&1 \
	    || (tail -n 20 $(MODEL_WORK)/ports_$*_model.log; exit 1)

$(MODEL_WORK)/ports_%_flat.tsv: $(TIMING_VIEWS)/$(DESIGN)_%.lib $(HANDOFF_LAYOUT)/$(DESIGN).v $(PORT_TOP)
	@mkdir -p $(MODEL_WORK)
	TIMING_CORNER=$(call port_corner,$*) TIMING_MODE=$(call port_mode,$*) TIMING_VARIANT=flat \
	    $(TIMING_RUN) flow/handoff_timing/port_timing.tcl > $(MODEL_WORK)/ports_$*_flat.log 2>&1 \
	    || (tail -n 20 $(MODEL_WORK)/ports_$*_flat.log; exit 1)

PORT_TABLES = $(foreach mode,$(MODEL_MODES),$(foreach corner,$(MODEL_CORNERS), \
                  $(MODEL_WORK)/ports_$(mode)_$(corner)_model.tsv $(MODEL_WORK)/ports_$(mode)_$(corner)_flat.tsv))

model-check: models $(PORT_TABLES) scripts/check_model.py
	@status=0; python3 scripts/check_model.py --views $(TIMING_VIEWS) --modes $(MODEL_MODES) \
	    --corners $(MODEL_CORNERS) --tolerance $(MODEL_TOLERANCE) $(foreach port,$(MODEL_CONSTANT),--constant '$(port)') \
	    > $(MODEL_WORK)/check_model.rpt || status=$$?; \
	    cat $(MODEL_WORK)/check_model.rpt; exit $$status

# ==============================================================================
# Skew schedule, intended against achieved
# ==============================================================================

$(SCHEDULE_WORK)/paths_%.tsv: $(TIMING_VIEWS)/$(DESIGN)_func_%.lib $(SDC_FILE) $(SKEW_SCHEDULE) \
        flow/handoff_timing/schedule.tcl $(TIMING_TCL)
	@mkdir -p $(SCHEDULE_WORK)
	TIMING_CORNER=$* TIMING_SDC=$(SDC_FILE) $(TIMING_RUN) flow/handoff_timing/schedule.tcl \
	    > $(SCHEDULE_WORK)/schedule_$*.log 2>&1 || (tail -n 20 $(SCHEDULE_WORK)/schedule_$*.log; exit 1)

schedule-report: $(foreach corner,$(MODEL_CORNERS),$(SCHEDULE_WORK)/paths_$(corner).tsv) scripts/skew_schedule_report.py
	python3 scripts/skew_schedule_report.py --schedule $(SKEW_SCHEDULE) --tolerance $(SCHEDULE_TOLERANCE) \
	    $(foreach group,$(SCHEDULE_ZERO_GROUPS),--zero-group '$(group)') --work $(SCHEDULE_WORK) \
	    --corners $(MODEL_CORNERS) --layout $(HANDOFF_LAYOUT) --out $(TIMING_VIEWS)/$(DESIGN)_skew_schedule.rpt
