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
