# ------------------------------------------------------------------------------
# repair.tcl  setup and hold repair after the tree, at both corners
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

load_stage cts $::env(CORNERS)
set_layers
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $::env(LAYOUT_DONT_USE)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set reports $::env(FLOW_BUILD)/repair
file mkdir $reports

# The scan enable is left free here, so that the shift paths from each flop
# to the next one's scan input get hold repair as well.
unset_case_analysis [get_ports $::env(SCAN_EN_PORT)]

# ==============================================================================
# Repair
# ==============================================================================

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$::env(SETUP_REPAIR_OPTIONS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR_OPTIONS) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PCT)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$::env(SETUP_REPAIR_OPTIONS)
detailed_placement
check_placement
global_connect

# ==============================================================================
# Reports
# ==============================================================================

set_case_analysis 0 [get_ports $::env(SCAN_EN_PORT)]
estimate_parasitics -placement
source $::env(FLOW_DIR)/report.tcl
write_reports $reports

save_stage repair
