# ------------------------------------------------------------------------------
# model.tcl  Liberty model of the routed block, one mode and corner
# ------------------------------------------------------------------------------

source [file dirname [info script]]/session.tcl

set mode $::env(TIMING_MODE)
set work $views/model
file mkdir $work
require_file $layout/$design.odb
require_file $::env(TIMING_SDC)

read_corner_libraries $corner
read_db $layout/$design.odb

# ==============================================================================
# Parasitics
# ==============================================================================

# The functional session extracts, and the shift and capture sessions of the
# same corner read its file, so every model and the flat check share one
# extraction.
set spef $work/${design}_$corner.spef
if {$mode eq "func"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
}
require_file $spef
read_spef $spef

# ==============================================================================
# Constraints and model
# ==============================================================================

# The mode's constraints without the port drivers, which would otherwise
# count into every arc.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

report_clock_latency -digits 1

# ==============================================================================
# Ports that the model must time
# ==============================================================================

# A port with a late or early path in the block's own timing needs the
# matching arcs in the model.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set stream [open $work/arcs_${mode}_$corner.tsv w]
puts $stream "# ports of $design timed in mode $mode at corner $corner"
puts $stream "port\tdirection\tlate\tearly"
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports} {
        puts $stream "$name\tclock\t1\t1"
        continue
    }
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set late  [llength [find_timing_paths $side $port -path_delay max -group_path_count 1]]
    set early [llength [find_timing_paths $side $port -path_delay min -group_path_count 1]]
    puts $stream "$name\t$direction\t[expr {$late > 0}]\t[expr {$early > 0}]"
}
close $stream

# ==============================================================================
# Model
# ==============================================================================

write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $views/${design}_${mode}_$corner.lib
