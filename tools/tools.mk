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
