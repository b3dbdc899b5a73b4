# ------------------------------------------------------------------------------
# place.tcl  placement, scan chains, repair and placed timing
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

load_stage grid
set_layers
read_constraints
set_dont_use $::env(LAYOUT_DONT_USE)
set reports $::env(FLOW_BUILD)/place
set faults {}

# ==============================================================================
# Global placement and scan chains
# ==============================================================================

if {[info exists ::env(CLOCK_MUX_REACH)] && $::env(CLOCK_MUX_REACH) ne ""} {
    source $::env(FLOW_DIR)/clock_mux_place.tcl
}
global_placement -timing_driven -skip_io -density $::env(PLACE_DENSITY)
source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/spare_cells.tcl

# The chains and their joints change the timing graph, and now every
# constraint must find its objects.
sta::with_output_to_variable sdc_messages { read_sdc $::env(SDC_FILE) }
puts $sdc_messages
if {[regexp {WARNING|ERROR} $sdc_messages]} {
    lappend faults "constraints name objects that do not exist or do nothing"
}

# ==============================================================================
# Repair and legal placement
# ==============================================================================

estimate_parasitics -placement
buffer_ports
repair_design
global_placement -timing_driven -skip_io -incremental -density $::env(PLACE_DENSITY)
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
source $::env(FLOW_DIR)/port_buffers.tcl
detailed_placement
source $::env(FLOW_DIR)/sync_pairs.tcl
detailed_placement
optimize_mirroring
global_connect

# ==============================================================================
# Checks
# ==============================================================================

# The spare flops alone may be unclocked, since their clock pins are tied.
sta::with_output_to_variable setup_messages { check_setup -verbose }
puts $setup_messages
set setup_faults {}
foreach line [split $setup_messages \n] {
    set line [string trim $line]
    if {$line eq "" || "[string map {/CLK {}} $line]" in $spare_flops} continue
    if {[regexp {There are (\d+) unclocked register/latch pins} $line -> count] && $count == [llength $spare_flops]} continue
    lappend setup_faults $line
}
if {[llength $setup_faults]} {
    lappend faults "check_setup is not clean: [lindex $setup_faults 0]"
}

sta::with_output_to_variable placement_messages { check_placement -verbose }
puts $placement_messages
if {[catch {check_placement} message]} {
    lappend faults "illegal placement: $message"
}

# Macros stay fixed inside the core, on the manufacturing grid, apart.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro [$inst getName] leaves the core"
    }
    if {$x % $grid || $y % $grid} {
        lappend faults "macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend faults "macro [$inst getName] overlaps [$other getName]"
        }
    }
}

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend faults "supply $net: $message"
    }
}

# ==============================================================================
# Reports
# ==============================================================================

report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold.rpt
report_checks -path_delay max -group_path_count 50 -format end -digits 1 > $reports/setup_ends.rpt
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set lines {}
lappend lines [format "setup wns   %8.1f ps" [expr {[sta::time_sta_ui $wns]}]]
lappend lines [format "setup tns   %8.1f ps" [expr {[sta::time_sta_ui $tns]}]]
lappend lines [format "hold wns    %8.1f ps" [expr {[sta::time_sta_ui [sta::worst_slack_cmd min]]}]]
lappend lines [format "setup target %7.1f ps, %s" $::env(PLACE_WNS_TARGET) \
    [expr {[sta::time_sta_ui $wns] >= $::env(PLACE_WNS_TARGET) ? "met" : "missed"}]]
set file [open $reports/summary.rpt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
report_design_area
report_design_area > $reports/area.rpt

save_stage place

if {[llength $faults]} {
    foreach fault $faults { puts "Error: $fault" }
    error "placement checks failed"
}
