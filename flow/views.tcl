# ------------------------------------------------------------------------------
# views.tcl  hand-off views of the routed block
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

# One session for each corner: with several corners loaded, the fast model
# takes the slow clock-to-output delays.
set corner $::env(VIEW_CORNER)
set layout [expr {[info exists ::env(VIEW_LAYOUT)] ? $::env(VIEW_LAYOUT) : "$::env(FLOW_BUILD)/final"}]
set views  [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$::env(FLOW_BUILD)/views"}]
file mkdir $views

# The flow itself times SS and FF only, so the typical views are read here.
if {$corner eq "typical"} {
    foreach vt $::env(VT_LIST) {
        foreach file [list INVBUF_${vt}_TT_nldm_220122.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz \
                           AO_${vt}_TT_nldm_211120.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
                           SEQ_${vt}_TT_nldm_220123.lib] {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
        }
    }
    foreach macro $::env(MACRO_NAMES) {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
} else {
    read_timing_views $corner
}
read_db $layout/$design.odb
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
