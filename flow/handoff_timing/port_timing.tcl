# ------------------------------------------------------------------------------
# port_timing.tcl  port path slacks of the test top, model or flat
# ------------------------------------------------------------------------------

source [file dirname [info script]]/session.tcl

set mode    $::env(TIMING_MODE)
set variant $::env(TIMING_VARIANT)
set here    [file dirname [info script]]
set work    $views/model
set spef    $work/${design}_$corner.spef
set result  $work/ports_${mode}_${corner}_$variant.tsv
file delete $result

read_corner_libraries $corner

# ==============================================================================
# Block as its model, or flat with its parasitics
# ==============================================================================

if {$variant eq "model"} {
    set model [expr {[info exists ::env(TIMING_MODEL)] ? $::env(TIMING_MODEL) : "$views/${design}_${mode}_$corner.lib"}]
    require_file $model
    read_liberty $model
    read_verilog $here/rseq_port_top.v
    link_design rseq_port_top
} elseif {$variant eq "flat"} {
    require_file $layout/$design.v
    require_file $spef
    read_verilog $layout/$design.v
    read_verilog $here/rseq_port_top.v
    link_design rseq_port_top
    read_spef -path u_rseq $spef
} else {
    error "port_timing: unknown variant $variant"
}

# The top's derates scale the model's delays like any cell's and leave its
# checks alone. That is right here, because the model's setup and hold arcs
# already hold the block's derates and its clock-to-output arcs do not.
read_sdc $here/port_top_$mode.sdc
report_parasitic_annotation

# ==============================================================================
# Port paths
# ==============================================================================

# Only the scan ports have a clock in shift mode.
set pattern [expr {$mode eq "shift" ? {launch_scan_* capture_scan_*} : {launch_* capture_*}}]

proc worst_path {delay options} {
    set ends [find_timing_paths {*}$options -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return [list NA -]
    }
    set end [lindex $ends 0]
    list [format %.2f [get_property $end slack]] [get_full_name [get_property $end endpoint]]
}

set stream [open $result w]
puts $stream "# port paths of rseq_port_top, mode $mode, corner $corner, block as $variant"
puts $stream "port\tdirection\tcheck\tslack_ps\tendpoint"
foreach cell [get_cells $pattern] {
    set name [get_full_name $cell]
    if {[string match launch_* $name]} {
        set port [get_full_name [get_nets -of_objects [get_pins [string map {launch_ drive_} $name]/Y]]]
        set direction input
        set options [list -from [get_pins $name/CLK]]
    } else {
        set port [get_full_name [get_nets -of_objects [get_pins $name/D]]]
        set direction output
        set options [list -to [get_pins $name/D]]
    }
    foreach {check delay} {setup max hold min} {
        lassign [worst_path $delay $options] slack endpoint
        puts $stream "$port\t$direction\t$check\t$slack\t$endpoint"
    }
}
close $stream
puts "port_timing: wrote $result"
