# ------------------------------------------------------------------------------
# skew_trim.tcl  SRAM group offsets trimmed on the extracted routes
# ------------------------------------------------------------------------------

# The tree step aims each scheduled group with estimated clock wires, and the
# routed group lands up to 9 ps away from that aim at SS. Here each group's
# trunk buffer is chosen again, with or without the delay cell ahead of it,
# from the extracted parasitics of the slow corner. The swapped cells and
# their nets are placed and routed again with the repairs.

proc trim_plain {name} { string map {\\ {}} $name }

proc trim_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || [string match "*INF*" $arrival]} { error "skew trim: no arrival at [get_full_name $pin]" }
    return $arrival
}

proc trim_mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Schedule
set trim_groups {}
set stream [open $::env(SKEW_SCHEDULE)]
while {[gets $stream line] >= 0} {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line \t] group patterns offset
    if {$group eq "group"} continue
    if {![string is double -strict $offset]} { error "skew trim: unparsed schedule line: $line" }
    dict set trim_groups $group patterns [string map {/ .} $patterns]
    dict set trim_groups $group offset $offset
}
close $stream

# Mean arrival over the registers of core_clk, which the trunks do not move
set arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    lappend arrivals [trim_arrival $pin]
}
set register_mean [trim_mean $arrivals]

set block [ord::get_db_block]
set trim_report {}
dict for {group entry} $trim_groups {
    set pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pattern [dict get $entry patterns] {
            if {[string match $pattern [trim_plain [$inst getName]]]} {
                lappend pins [get_pins "[$inst getName]/clk"]
                break
            }
        }
    }
    if {![llength $pins]} { error "skew trim: group $group matches no SRAM" }

    # The trunk is the skew_trunk buffer above the group's first clock pin.
    set db_pin [sta::sta_to_db_pin [lindex $pins 0]]
    set net [$db_pin getNet]
    set trunk ""
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {[string match skew_trunk_* [$cell getName]]} {
            set trunk $cell
            break
        }
        if {![regexp {^(BUF|HB)} [[$cell getMaster] getName]]} break
        set net [[$cell findITerm A] getNet]
    }
    if {$trunk eq ""} { error "skew trim: no trunk buffer above [get_full_name [lindex $pins 0]]" }

    # A delay cell with the trunk as its only load may go.
    set input [$trunk findITerm A]
    set delay ""
    set driver [[$input getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match skew_delay_* [[$driver getInst] getName]] \
            && [llength [[$input getNet] getITerms]] == 2} {
        set delay [$driver getInst]
    }

    set target [dict get $entry offset]
    proc group_offset {} {
        upvar pins pins register_mean register_mean
        expr {[trim_mean [lmap pin $pins { trim_arrival $pin }]] - $register_mean}
    }
    set before [group_offset]
    set original [[$trunk getMaster] getName]
    set best [list [expr {abs($before - $target)}] $original 0]
    foreach drop [expr {$delay eq "" ? {0} : {0 1}}] {
        if {$drop} {
            set source [[$delay findITerm A] getNet]
            $input disconnect
            $input connect $source
        }
        foreach name $::env(SKEW_TRIM_TRUNKS) {
            $trunk swapMaster [[ord::get_db] findMaster $name]
            set error [expr {abs([group_offset] - $target)}]
            if {$error < [lindex $best 0] - 0.5} { set best [list $error $name $drop] }
        }
    }
    lassign $best error name drop
    $trunk swapMaster [[ord::get_db] findMaster $name]
    if {$delay ne ""} {
        if {$drop} {
            set output [[$delay findITerm Y] getNet]
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $output
        } else {
            $input disconnect
            $input connect [[$delay findITerm Y] getNet]
        }
    }
    set after [group_offset]
    lappend trim_report [format "skew trim: %-12s intent %6.1f ps, routed %6.1f ps, trunk %s to %s%s, now %6.1f ps" \
        $group $target $before $original $name [expr {$drop ? ", delay cell removed" : ""}] $after]
}
puts [join $trim_report \n]
