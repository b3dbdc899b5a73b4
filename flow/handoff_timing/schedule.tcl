# ------------------------------------------------------------------------------
# schedule.tcl  SRAM clock groups: arrivals and their paths, one corner
# ------------------------------------------------------------------------------

source [file dirname [info script]]/session.tcl

set work $views/schedule
file mkdir $work
set spef $views/model/${design}_$corner.spef
require_file $layout/$design.odb
require_file $spef

read_corner_libraries $corner
read_db $layout/$design.odb
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# ==============================================================================
# Groups
# ==============================================================================

# The scheduled groups come from the schedule, and the groups aimed at the
# mean register arrival from TIMING_ZERO_GROUPS (name:pattern,pattern).
set groups {}
set stream [open $::env(SKEW_SCHEDULE)]
while {[gets $stream line] >= 0} {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line \t] group patterns
    if {$group eq "group"} continue
    dict set groups $group [string map {/ .} $patterns]
}
close $stream
foreach entry $::env(TIMING_ZERO_GROUPS) {
    lassign [split $entry :] group patterns
    dict set groups $group [string map {/ . , " "} $patterns]
}

set block [ord::get_db_block]
set group_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    dict for {group patterns} $groups {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                dict lappend group_macros $group $inst
                break
            }
        }
    }
}
dict for {group patterns} $groups {
    if {![dict exists $group_macros $group]} {
        error "schedule: group $group matches no macro"
    }
}

# ==============================================================================
# Arrivals
# ==============================================================================

proc latest {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || [string match "*INF*" $arrival]} { return "" }
    return $arrival
}

proc mean_of {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

proc clock_pin_of {inst} { get_pins "[$inst getName]/clk" }

proc register_mean {} {
    set arrivals {}
    foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        set arrival [latest $pin]
        if {$arrival ne ""} { lappend arrivals $arrival }
    }
    mean_of $arrivals
}

proc group_offset {group} {
    global group_macros
    set arrivals [lmap inst [dict get $group_macros $group] { latest [clock_pin_of $inst] }]
    expr {[mean_of $arrivals] - [register_mean]}
}

# Clock gates between the root and a sink, walked up through repeaters: the
# count, and the gate nearest the sink
proc sink_gates {pin} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    set count 0
    set nearest "-"
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master]} {
            set net [[$cell findITerm A] getNet]
        } elseif {[regexp {^ICG} $master]} {
            if {$count == 0} { set nearest [$cell getName] }
            incr count
            set net [[$cell findITerm CLK] getNet]
        } else {
            break
        }
    }
    list $count $nearest
}

# Every sink of core_clk, in the table format of the clock report
set stream [open $work/arrivals_$corner.tsv w]
puts $stream "# clock core_clk, latest rise arrival, extracted parasitics, corner $corner"
puts $stream "instance\tpin\tkind\tmaster\tarrival_ps\tgates\tnearest_gate"
foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    set kind [expr {[get_property $cell is_macro] ? "macro" : "register"}]
    set arrival [latest $pin]
    set value [expr {$arrival eq "" ? "NA" : [format %.2f $arrival]}]
    lassign [sink_gates $pin] gates nearest
    puts $stream "[get_full_name $cell]\t[get_property $pin lib_pin_name]\t$kind\t[get_property $cell ref_name]\t$value\t$gates\t$nearest"
}
close $stream

# ==============================================================================
# Paths beside each group
# ==============================================================================

proc worst {options delay} {
    set ends [find_timing_paths {*}$options -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} { return [list NA - -] }
    set end [lindex $ends 0]
    list [format %.2f [get_property $end slack]] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]
}

proc group_paths {variant} {
    global group_macros
    set rows {}
    dict for {group insts} $group_macros {
        set cells [get_cells [lmap inst $insts { $inst getName }]]
        foreach {side option} {read -from write -to} {
            foreach {check delay} {setup max hold min} {
                lappend rows [list $group $side $check $variant {*}[worst [list $option $cells] $delay]]
            }
        }
    }
    return $rows
}

set rows [group_paths scheduled]

# ==============================================================================
# Offsets removed
# ==============================================================================

# Each group's own trunk buffer, the highest repeater that clocks all of the
# group's macros and nothing else, gets a delay derate that brings the group's
# mean arrival onto the mean register arrival. Every net keeps its extracted
# parasitics, so the two timings differ only by the group's clock arrival.
proc is_repeater {inst} { regexp {^(BUF|HB)} [[$inst getMaster] getName] }

proc sinks_below {inst} {
    set found {}
    set nets [list [[$inst findITerm Y] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[is_repeater $load]} {
                lappend nets [[$load findITerm Y] getNet]
            } else {
                lappend found $load
            }
        }
    }
    return $found
}

proc group_trunk {insts} {
    set driver [[[[lindex $insts 0] findITerm clk] getNet] getFirstOutput]
    set trunk ""
    while {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
        set candidate [$driver getInst]
        set sinks [lsort -unique [sinks_below $candidate]]
        set outside 0
        foreach sink $sinks {
            if {$sink ni $insts} { set outside 1 }
        }
        if {$outside} break
        if {[llength $sinks] == [llength $insts]} { set trunk $candidate }
        set driver [[[$candidate findITerm A] getNet] getFirstOutput]
    }
    if {$trunk eq ""} { error "schedule: no repeater clocks only [[lindex $insts 0] getName] and its group" }
    return $trunk
}

# An instance derate replaces the constraints' cell derates, which the two
# factors keep.
set cell_derates {0.95 1.05}
set removal {}
dict for {group insts} $group_macros {
    set trunk [group_trunk $insts]
    set name [$trunk getName]
    set scale 1.0
    set before [group_offset $group]
    for {set step 0} {$step < 6} {incr step} {
        set offset [group_offset $group]
        if {abs($offset) < 0.1} break
        set delay [expr {[latest [get_pins $name/Y]] - [latest [get_pins $name/A]]}]
        set scale [expr {$scale * ($delay - $offset) / $delay}]
        if {$scale <= 0} { error "schedule: the trunk $name of $group is too short to take back [format %.1f $offset] ps" }
        lassign $cell_derates early late
        set_timing_derate -early -cell_delay [expr {$early * $scale}] [get_cells $name]
        set_timing_derate -late  -cell_delay [expr {$late * $scale}] [get_cells $name]
    }
    dict set removal $group [list $name $before [group_offset $group] $scale]
}

set rows [concat $rows [group_paths removed]]

set stream [open $work/paths_$corner.tsv w]
puts $stream "# worst paths from (read) and into (write) each SRAM group, corner $corner"
puts $stream "group\tside\tcheck\tvariant\tslack_ps\tstartpoint\tendpoint"
foreach row $rows {
    puts $stream [join $row \t]
}
close $stream

set stream [open $work/removal_$corner.tsv w]
puts $stream "# trunk derate that puts each group on the mean register arrival, corner $corner"
puts $stream "group\ttrunk\toffset_ps\tremoved_ps\tscale"
dict for {group entry} $removal {
    lassign $entry name before after scale
    puts $stream [format "%s\t%s\t%.2f\t%.2f\t%.3f" $group $name $before $after $scale]
}
close $stream
puts "schedule: wrote $work/arrivals_$corner.tsv, paths_$corner.tsv and removal_$corner.tsv"
