# ------------------------------------------------------------------------------
# views_mode.tcl  constraints of one mode, abstract and final netlists
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

# One session for each mode, since constraints read into a session stay.
set mode   $::env(VIEW_MODE)
set layout $::env(VIEW_LAYOUT)
set views  $::env(VIEW_DIR)
file mkdir $views

read_timing_views slow
read_db $layout/$design.odb
set_layers
set ::clock_tree_built 1

# ==============================================================================
# Abstract and netlists
# ==============================================================================

# They are the same in every mode, so the functional session writes them,
# the netlist once with the physical cells and their supplies and once
# without.
if {$mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    set physical_only [concat $::env(FILL_CELLS) $::env(TAP_CELL)]
    write_verilog -include_pwr_gnd $views/${design}_physical.v
    write_verilog -remove_cells $physical_only $views/$design.v
}

# ==============================================================================
# Constraints
# ==============================================================================

# The port budgets follow the mean clock arrival, so the mode's file is read
# with the slow corner's parasitics, and written with each reference pin
# resolved.
read_spef $::env(VIEW_SPEF)

read_sdc $::env(VIEW_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc $views/${design}_$mode.sdc
