# ------------------------------------------------------------------------------
# grt.tcl  global routing and repair on its estimates
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

load_stage repair $::env(CORNERS)
set_layers
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $::env(LAYOUT_DONT_USE)
set reports $::env(FLOW_BUILD)/grt
file mkdir $reports
source $::env(FLOW_DIR)/report.tcl

# ==============================================================================
# Global routing
# ==============================================================================

foreach {layers adjustment} $::env(GRT_LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
file mkdir $reports/before
write_reports $reports/before

# ==============================================================================
# Repair on the routes
# ==============================================================================

unset_case_analysis [get_ports $::env(SCAN_EN_PORT)]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$::env(SETUP_REPAIR_OPTIONS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR_OPTIONS) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PCT)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$::env(SETUP_REPAIR_OPTIONS)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
set_case_analysis 0 [get_ports $::env(SCAN_EN_PORT)]
check_placement
global_connect

estimate_parasitics -global_routing
write_reports $reports

save_stage grt
