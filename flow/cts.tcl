# ------------------------------------------------------------------------------
# cts.tcl  clock trees and the skew schedule
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

load_stage place $::env(CORNERS)
set_layers
read_constraints
set_dont_use $::env(LAYOUT_DONT_USE)
set reports $::env(FLOW_BUILD)/cts
file mkdir $reports

# ==============================================================================
# Tree
# ==============================================================================

# Clock wires are estimated on M5, where the router takes the trunks; the
# platform's default is the far more resistive M2.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# The SRAM clock pins come off before the tree is built and go back on
# after it. Left on, they get a macro tree of their own whose arrival
# strays from the registers' and costs hold buffers.
set block [ord::get_db_block]
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend macro_gates [$inst getName] [[[[$pin getNet] getFirstOutput] getInst] getName]
    $pin disconnect
}

# Each clock port gets one buffer beside it, and the builder leaves the short
# nets from the ports to the clock muxes alone; its own repeaters there cost
# two stages.
foreach port $::env(CTS_PORTS) {
    set buffer [insert_buffer -net [get_nets $port] -buffer_cell $::env(CTS_PORT_BUFFER) \
        -buffer_name ${port}_port_buffer -net_name ${port}_port]
    set output [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
    set_cts_config -skip_nets [list $port [$output getName]]
}

clock_tree_synthesis \
    -buf_list       $::env(CTS_BUFFERS) \
    -root_buf       $::env(CTS_ROOT_BUFFER) \
    -max_skew       $::env(CTS_MAX_SKEW) \
    -max_slew       $::env(CTS_MAX_SLEW) \
    -apply_ndr      none

# ==============================================================================
# Skew schedule
# ==============================================================================

source $::env(FLOW_DIR)/skew.tcl
source $::env(FLOW_DIR)/balance.tcl

set file [open $reports/offsets.rpt w]
puts $file [join $offsets_table \n]
close $file

# ==============================================================================
# Legal placement and reports
# ==============================================================================

detailed_placement
check_placement

# Port budgets now count from the mean arrival of the tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -clock core_clk > $reports/skew.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage cts
