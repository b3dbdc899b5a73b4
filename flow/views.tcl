# ------------------------------------------------------------------------------
# views.tcl  hand-off views of the routed block
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

# One session for each corner: with several corners loaded, the fast model
# takes the slow clock-to-output delays.
set corner $::env(VIEW_CORNER)
set views  $::env(FLOW_BUILD)/views
file mkdir $views

load_stage final $corner
set_layers
set ::clock_tree_built 1

# ==============================================================================
# Abstract
# ==============================================================================

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}

# ==============================================================================
# Parasitics and timing model
# ==============================================================================

source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# The extraction reaches the timer only through a parasitics file, so the
# file is read back before any timing. Without it the arcs see no wire.
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# The model's constraints leave out the port drivers, which would otherwise
# count into every arc.
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# ==============================================================================
# Constraints
# ==============================================================================

# Read only after the model is written, since their port drivers stay set.
if {$corner eq "slow"} {
    read_constraints
    set_propagated_clock [all_clocks]
    write_sdc $views/$design.sdc
}
