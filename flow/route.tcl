# ------------------------------------------------------------------------------
# route.tcl  detailed routing, extraction and routed timing
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

load_stage grt $::env(CORNERS)
set_layers
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $::env(LAYOUT_DONT_USE)
set reports $::env(FLOW_BUILD)/route
file mkdir $reports
source $::env(FLOW_DIR)/report.tcl

# ==============================================================================
# Detailed routing
# ==============================================================================

# Every row is filled before the wires are drawn, so that the router keeps
# clear of the decaps' M1.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

detailed_route -output_drc $reports/drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1

# ASAP7 has no antenna rules, so the check passes by construction.
check_antennas -report_file $reports/antenna.rpt

save_stage route

# ==============================================================================
# Routed timing
# ==============================================================================

extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# The port budgets count from the register nearest the mean arrival, which
# moves once the clock wires are extracted.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_spef $reports/$design.spef
write_reports $reports
