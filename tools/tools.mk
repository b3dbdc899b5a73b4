# ------------------------------------------------------------------------------
# tools.mk  commands of the synthesis, layout and picture tools
# ------------------------------------------------------------------------------

SYNTH_TOOL   = gatesyn
LAYOUT_TOOL  = laypnr
PICTURE_TOOL = openroad

# Synthesis reads its settings from the environment.
SYNTH_RUN    = $(SYNTH_TOOL) tools/synth.tcl

# Layout stages: one script each, run to the end, with pinned threads.
LAYOUT_RUN   = $(LAYOUT_TOOL) -threads $(THREADS) -no_init -no_splash -exit

# Pictures come from the open tool, drawn without a display.
PICTURE_RUN  = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_init -no_splash -exit

# The GDS merge runs in the Python that carries KLayout's module.
GDS_RUN      = $(or $(PYTHON_EXE),python3)

# Hold repair pads only the ends that miss the margin; without this option
# the layout tool pads every end within the margin and resizes setup paths
# to do it.
export HOLD_REPAIR_OPTIONS = -hold_missed_only

# ==============================================================================
# Simulation
# ==============================================================================

SIM_TOOL = poppy

# Enable duty and register load shares over the workload run of the unchanged
# bench, with counting modules bound into the top and into every clock gate.
# LOAD_SHARES_TREE may name an export of another commit, whose RTL and bench
# are then compiled.
LOAD_SHARES_TREE  ?= .
LOAD_SHARES_DIR   ?= build/power/load_shares
LOAD_SHARES_RTL    = $(filter-out macros/%,$(shell sed -e 's://.*$$::' -e 's:#.*$$::' $(LOAD_SHARES_TREE)/$(RTL_LIST)))
LOAD_SHARES_BENCH  = rseq_tb_pkg rseq_tb_sender rseq_tb_sink rseq_tb_apb rseq_tb_scoreboard rseq_tb
LOAD_SHARES_MACROS = macros/fakeram7_128x64.sv macros/fakeram_256x128.sv macros/fakeram7_256x32.sv
LOAD_SHARES_CELLS  = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)

.PHONY: load-shares
load-shares:
	@mkdir -p $(LOAD_SHARES_DIR)
	$(SIM_TOOL) sim $(addprefix $(LOAD_SHARES_TREE)/,$(LOAD_SHARES_RTL)) $(LOAD_SHARES_MACROS) \
	    $(addprefix -v ,$(LOAD_SHARES_CELLS)) $(patsubst %,$(LOAD_SHARES_TREE)/tb/%.sv,$(LOAD_SHARES_BENCH)) \
	    scripts/load_shares.sv scripts/gate_duty.sv --top rseq_tb --seed 1 --threads 2 +test=workload \
	    > $(LOAD_SHARES_DIR)/sim.log 2>&1 || { tail -n 20 $(LOAD_SHARES_DIR)/sim.log; exit 1; }
	@grep -q '^BENCH PASS' $(LOAD_SHARES_DIR)/sim.log || { echo "load-shares: the bench did not pass"; exit 1; }
	@grep '^LOADSHARE' $(LOAD_SHARES_DIR)/sim.log
