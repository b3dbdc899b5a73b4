# ------------------------------------------------------------------------------
# repair_shift.tcl  hold repair in scan shift mode
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

# Shift mode has paths of its own: the reset pins are plain inputs on
# scan_clk, and the removal checks at the reset synchronizers need delay that
# the functional mode never asks for.
load_stage repair $::env(CORNERS)
set_layers
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(LAYOUT_DONT_USE)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set reports $::env(FLOW_BUILD)/repair/shift
file mkdir $reports
source $::env(FLOW_DIR)/report.tcl

estimate_parasitics -placement
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR_OPTIONS) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PCT)
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
write_reports $reports

save_stage repair
