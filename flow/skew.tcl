# ------------------------------------------------------------------------------
# skew.tcl  SRAM clock pins back on the tree, at their offsets
# ------------------------------------------------------------------------------

# The SRAM clock pins were taken off before the tree was built; macro_gates
# holds the clock gate of each. Each group of SRAMs gets a trunk buffer at its
# gate's output, a branch buffer for each cluster of nearby clock pins and a
# leaf buffer beside each clock pin. A group that must be earlier than its
# gate allows moves the gate's clock input up the tree, and the gate's
# registers get the time back through delay buffers, so that they keep their
# arrival. A group that is too early gets delay buffers in its trunk.

set block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster $::env(SKEW_TRUNK_BUFFER)]
set leaf_master  [[ord::get_db] findMaster $::env(SKEW_BUFFER)]
set tap_master   [[ord::get_db] findMaster $::env(SKEW_TAP_BUFFER)]
set delay_master [[ord::get_db] findMaster $::env(SKEW_DELAY_BUFFER)]
set skew_tolerance $::env(SKEW_TOLERANCE)

# ==============================================================================
# Schedule
# ==============================================================================

set schedule {}
set stream [open $::env(SKEW_SCHEDULE)]
while {[gets $stream line] >= 0} {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line \t] group patterns offset reason
    if {$group eq "group"} continue
    if {![string is double -strict $offset] || $patterns eq ""} {
        error "skew: unparsed schedule line: $line"
    }
    if {abs($offset) > $::env(SKEW_MAX_OFFSET)} {
        error "skew: offset $offset of $group is beyond $::env(SKEW_MAX_OFFSET) ps"
    }
    lappend schedule [list $group [string map {/ .} $patterns] $offset]
}
close $stream

proc schedule_group {name} {
    foreach entry $::schedule {
        lassign $entry group patterns offset
        foreach pattern $patterns {
            if {[string match $pattern $name]} { return [list $group $offset] }
        }
    }
    return [list unscheduled 0.0]
}

# ==============================================================================
# Arrivals
# ==============================================================================

proc plain {name} { string map {\\ {}} $name }

proc iterm_arrival {iterm} {
    set arrival [get_property [get_pins [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]] arrival_max_rise]
    if {$arrival eq "" || [string match "*INF*" $arrival]} { return "" }
    return $arrival
}

proc net_arrival {net} { iterm_arrival [$net getFirstOutput] }

proc mean_of {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Mean arrival over the registers of core_clk, macros left out
proc register_mean {} {
    set arrivals {}
    foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || [string match "*INF*" $arrival]} continue
        lappend arrivals $arrival
    }
    mean_of $arrivals
}

proc update_arrivals {} {
    estimate_parasitics -placement
}

# ==============================================================================
# Tree walks
# ==============================================================================

proc is_repeater {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# Nets reached from a net through repeaters
proc tree_nets {root} {
    set found {}
    set current [list $root]
    while {[llength $current]} {
        set next {}
        foreach net $current {
            lappend found $net
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || ![is_repeater [$iterm getInst]]} continue
                set output [[$iterm getInst] findITerm Y]
                if {[$output getNet] ne "NULL"} { lappend next [$output getNet] }
            }
        }
        set current $next
    }
    return $found
}

# Clock pins of the registers below a net, through repeaters
proc subtree_sinks {root} {
    set sinks {}
    foreach net [tree_nets $root] {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_repeater $inst] || [[$inst getMaster] isBlock]} continue
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc sinks_mean {sinks} {
    set arrivals {}
    foreach iterm $sinks {
        set arrival [iterm_arrival $iterm]
        if {$arrival ne ""} { lappend arrivals $arrival }
    }
    mean_of $arrivals
}

# ==============================================================================
# Edits
# ==============================================================================

set new_index 0
proc new_buffer {master prefix source x y} {
    global block new_index
    set name "${prefix}_$new_index"
    incr new_index
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_clk"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc output_net {inst} { [$inst findITerm Y] getNet }

proc iterm_location {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A delay buffer in front of every load of a net, except those kept
proc delay_loads {net keep prefix} {
    global delay_master
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ni $keep} { lappend loads $iterm }
    }
    lassign [iterm_location [$net getFirstOutput]] x y
    set delay [new_buffer $delay_master $prefix $net $x $y]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect [output_net $delay]
    }
    return $delay
}

# Undo of delay_loads
proc remove_delay {delay} {
    set source [[$delay findITerm A] getNet]
    set output [output_net $delay]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $source
        }
    }
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output
}

# Repeaters left without a load go, up the tree.
proc prune {net} {
    while {$net ne "NULL"} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads || [llength [$net getBTerms]]} return
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} return
        set inst [$driver getInst]
        set upstream [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $upstream
    }
}

# ==============================================================================
# Branches
# ==============================================================================

# Groups: the gate and SRAMs of each, and the offset
set groups {}
set group_macros {}
foreach {name gate_name} $macro_gates {
    lassign [schedule_group [plain $name]] group offset
    if {$group eq "unscheduled"} {
        set group "[lindex [split [plain $gate_name] .] 0] (none)"
    }
    if {[dict exists $groups $group] && [dict get $groups $group gate] ne $gate_name} {
        error "skew: group $group spans the gates [dict get $groups $group gate] and $gate_name"
    }
    dict set groups $group gate $gate_name
    dict set groups $group offset $offset
    dict lappend group_macros $group $name
}
dict for {group names} $group_macros {
    dict set groups $group macros $names
}

# Clock pins that lie close together form a cluster with a branch buffer
# at its centre, so that the trunk drives a few single wires and no
# leaf hangs at the end of a long shared one.
# SKEW_GROUP_SPANS may give a group a span of its own.
proc clusters_of {names group} {
    global block
    set span $::env(SKEW_CLUSTER_SPAN)
    if {[info exists ::env(SKEW_GROUP_SPANS)] && [dict exists $::env(SKEW_GROUP_SPANS) $group]} {
        set span [dict get $::env(SKEW_GROUP_SPANS) $group]
    }
    set span [ord::microns_to_dbu $span]
    set placed {}
    foreach name $names {
        lassign [iterm_location [[$block findInst $name] findITerm clk]] x y
        lappend placed [list $name $x $y]
    }
    set clusters {}
    foreach entry [lsort -integer -index 2 [lsort -integer -index 1 $placed]] {
        lassign $entry name x y
        set found -1
        for {set index 0} {$index < [llength $clusters]} {incr index} {
            lassign [lindex $clusters $index 0] first first_x first_y
            if {abs($x - $first_x) <= $span && abs($y - $first_y) <= $span} {
                set found $index
                break
            }
        }
        if {$found < 0} {
            lappend clusters [list $entry]
        } else {
            lset clusters $found [concat [lindex $clusters $found] [list $entry]]
        }
    }
    return $clusters
}

# Trunk at the gate, a branch at each cluster, a leaf at each clock pin
set group_branches {}
dict for {group entry} $groups {
    set gate [$block findInst [dict get $entry gate]]
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        set gated [odb::dbNet_create $block "[dict get $entry gate]_gclk"]
        $gated setSigType CLOCK
        [$gate findITerm GCLK] connect $gated
    }
    lassign [iterm_location [$gate findITerm GCLK]] x y
    set trunk [new_buffer $trunk_master skew_trunk $gated $x $y]
    foreach cluster [clusters_of [dict get $entry macros] $group] {
        set xs [lmap member $cluster { lindex $member 1 }]
        set ys [lmap member $cluster { lindex $member 2 }]
        set branch [new_buffer $trunk_master skew_branch [output_net $trunk] \
            [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}] [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]]
        foreach member $cluster {
            lassign $member name x y
            set leaf [new_buffer $leaf_master skew_leaf [output_net $branch] $x $y]
            [[$block findInst $name] findITerm clk] connect [output_net $leaf]
        }
        dict lappend group_branches $group [list $branch [lmap member $cluster { lindex $member 0 }]]
    }
    dict set groups $group trunk $trunk
    dict set groups $group delays 0
}

# Branches of a group that reach their clock pins early get delay buffers
# at their input, one at a time while each brings them closer to the
# latest branch. The branches of the payload banks span both payload rows,
# whose wires from the gate differ by tens of picoseconds.
proc branch_arrival {names} {
    global block
    mean_of [lmap name $names { iterm_arrival [[$block findInst $name] findITerm clk] }]
}

update_arrivals
dict for {group branches} $group_branches {
    set latest [tcl::mathfunc::max {*}[lmap item $branches { branch_arrival [lindex $item 1] }]]
    set added 0
    foreach item $branches {
        lassign $item branch names
        set count 0
        while {$count < $::env(SKEW_MAX_DELAYS)} {
            set gap [expr {$latest - [branch_arrival $names]}]
            if {$gap <= $skew_tolerance / 2.0} break
            set input [$branch findITerm A]
            lassign [iterm_location $input] x y
            set delay [new_buffer $delay_master skew_balance [$input getNet] $x $y]
            $input disconnect
            $input connect [output_net $delay]
            update_arrivals
            if {abs($latest - [branch_arrival $names]) >= $gap} {
                remove_delay $delay
                update_arrivals
                break
            }
            incr count
        }
        incr added $count
    }
    set arrivals [lmap item $branches { branch_arrival [lindex $item 1] }]
    puts [format "skew: %-20s %d branches, %d balance buffers, branch spread %.1f ps" $group [llength $branches] \
        $added [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
}

# Nets above the gates, which a gate's clock input may move to
set gates [lsort -unique [lmap {name gate} $macro_gates { set gate }]]
set main_root [[[[$block findInst [lindex $gates 0]] findITerm CLK] getNet] getFirstOutput]
while {[is_repeater [$main_root getInst]]} {
    set main_root [[[[$main_root getInst] findITerm A] getNet] getFirstOutput]
}

proc group_arrival {group} {
    global groups block
    mean_of [lmap name [dict get $groups $group macros] { iterm_arrival [[$block findInst $name] findITerm clk] }]
}

update_arrivals
set mean [register_mean]
puts [format "skew: mean register arrival %.1f ps with the SRAMs at their gates" $mean]

dict for {group entry} $groups {
    set gate [$block findInst [dict get $entry gate]]
    set target [expr {$mean + [dict get $entry offset]}]
    set late [expr {[group_arrival $group] - $target}]
    puts [format "skew: %-20s at the gate %6.1f ps, aim %6.1f ps" $group [group_arrival $group] $target]

    # Too late: the gate's clock input moves up the tree, and its registers
    # get the difference back.
    set clock_pin [$gate findITerm CLK]
    set gated [[$gate findITerm GCLK] getNet]
    set sinks [subtree_sinks $gated]
    set before [expr {[llength $sinks] ? [sinks_mean $sinks] : 0.0}]
    # The gate takes its clock from a tap buffer beside the driver of a net
    # higher up, so that the long wire to the gate loads only the tap.
    set tap ""
    set tap_delay $::env(SKEW_TAP_DELAY)
    for {set attempt 0} {$late > $skew_tolerance && $attempt < 3} {incr attempt} {
        set old_source [expr {$tap eq "" ? [$clock_pin getNet] : [[$tap findITerm A] getNet]}]
        # The latest net that leaves the group no later than the tolerance;
        # delay buffers in the trunk below then make up what is early.
        set wanted [expr {[net_arrival [$clock_pin getNet]] - $late - $tap_delay}]
        set best ""
        set earliest ""
        foreach net [tree_nets [$main_root getNet]] {
            if {$tap ne "" && $net eq [output_net $tap]} continue
            if {$net eq [$main_root getNet]} continue
            set arrival [net_arrival $net]
            if {$arrival eq ""} continue
            if {$earliest eq "" || $arrival < [net_arrival $earliest]} { set earliest $net }
            if {$arrival > $wanted + $skew_tolerance} continue
            if {$best eq "" || $arrival > [net_arrival $best]} { set best $net }
        }
        if {$best eq ""} { set best $earliest }
        if {$best eq "" || $best eq $old_source} break
        lassign [iterm_location [$best getFirstOutput]] x y
        if {$tap eq ""} {
            set tap [new_buffer $tap_master skew_tap $best $x $y]
            $clock_pin disconnect
            $clock_pin connect [output_net $tap]
            prune $old_source
        } else {
            [$tap findITerm A] disconnect
            [$tap findITerm A] connect $best
            $tap setLocation $x $y
        }
        update_arrivals
        set tap_delay [expr {[net_arrival [$clock_pin getNet]] - [net_arrival $best]}]
        set late [expr {[group_arrival $group] - $target}]
        puts [format "skew: %-20s gate clock tapped from %s, %.1f ps late" $group [plain [$best getName]] $late]
    }
    # Delay buffers go in one at a time while each brings the registers
    # closer to where they were.
    set count 0
    while {[llength $sinks] && $count < $::env(SKEW_MAX_DELAYS)} {
        set gap [expr {abs([sinks_mean $sinks] - $before)}]
        if {$gap <= $skew_tolerance / 2.0} break
        set delay [delay_loads $gated [list [dict get $entry trunk]] skew_keep]
        update_arrivals
        if {abs([sinks_mean $sinks] - $before) >= $gap} {
            remove_delay $delay
            update_arrivals
            break
        }
        incr count
    }
    if {[llength $sinks]} {
        puts [format "skew: %-20s %d delay buffers keep the gate's %d registers at %.1f ps (were %.1f)" \
            $group $count [llength $sinks] [sinks_mean $sinks] $before]
    }

    # Too early: delay buffers in the trunk
    set count 0
    set last_delay ""
    while {[group_arrival $group] < $target - $skew_tolerance && $count < $::env(SKEW_MAX_DELAYS)} {
        set input [[dict get $entry trunk] findITerm A]
        lassign [iterm_location $input] x y
        set last_delay [new_buffer $delay_master skew_delay [$input getNet] $x $y]
        $input disconnect
        $input connect [output_net $last_delay]
        update_arrivals
        incr count
    }

    # Trim: the trunk buffer's size and Vt, with or without one more delay
    # cell ahead of it, whichever brings the group closest to its aim. The
    # tap and the delay cells move the group in steps of about 15 ps.
    # The last of the delay buffers above is tried without as well, since
    # one step can overshoot the aim by more than the trim reaches.
    set trunk [dict get $entry trunk]
    set input [$trunk findITerm A]
    lassign [iterm_location $input] x y
    set best [list [expr {abs([group_arrival $group] - $target)}] "" [[$trunk getMaster] getName] 0]
    foreach drop [expr {$last_delay eq "" ? {0} : {0 1}}] {
        if {$drop} {
            remove_delay $last_delay
            incr count -1
        }
        foreach delay_name [concat {{}} $::env(SKEW_TRIM_BUFFERS)] {
            foreach trunk_name $::env(SKEW_TRIM_TRUNKS) {
                $trunk swapMaster [[ord::get_db] findMaster $trunk_name]
                set delay ""
                if {$delay_name ne ""} {
                    set delay [new_buffer [[ord::get_db] findMaster $delay_name] skew_delay [$input getNet] $x $y]
                    $input disconnect
                    $input connect [output_net $delay]
                }
                update_arrivals
                set error [expr {abs([group_arrival $group] - $target)}]
                if {$error < [lindex $best 0]} { set best [list $error $delay_name $trunk_name $drop] }
                if {$delay ne ""} { remove_delay $delay }
            }
        }
    }
    lassign $best error delay_name trunk_name dropped
    if {$last_delay ne "" && !$dropped} {
        set restored [new_buffer $delay_master skew_delay [$input getNet] $x $y]
        $input disconnect
        $input connect [output_net $restored]
        incr count
    }
    $trunk swapMaster [[ord::get_db] findMaster $trunk_name]
    if {$delay_name ne ""} {
        set delay [new_buffer [[ord::get_db] findMaster $delay_name] skew_delay [$input getNet] $x $y]
        $input disconnect
        $input connect [output_net $delay]
        incr count
    }
    update_arrivals
    puts [format "skew: %-20s trunk %s%s, %.1f ps from the aim" $group $trunk_name \
        [expr {$delay_name eq "" ? "" : " behind $delay_name"}] [expr {[group_arrival $group] - $target}]]
    dict set groups $group delays $count
}

# ==============================================================================
# Achieved offsets
# ==============================================================================

update_arrivals
set mean [register_mean]
set offsets_table {}
lappend offsets_table [format "%-20s %5s %9s %9s %7s %7s" group sinks intended achieved error spread]
dict for {group entry} $groups {
    set arrivals [lmap name [dict get $entry macros] { iterm_arrival [[$block findInst $name] findITerm clk] }]
    set achieved [expr {[mean_of $arrivals] - $mean}]
    lappend offsets_table [format "%-20s %5d %9.1f %9.1f %7.1f %7.1f" $group [llength $arrivals] \
        [dict get $entry offset] $achieved [expr {$achieved - [dict get $entry offset]}] \
        [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
}
puts [format "skew: mean register arrival %.1f ps" $mean]
puts [join $offsets_table \n]
