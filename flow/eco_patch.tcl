# ------------------------------------------------------------------------------
# eco_patch.tcl  functional patch placed and routed into the final layout
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

read_timing_views
read_db $::env(ECO_START_DB)
set_layers
set block   [ord::get_db_block]
set db      [ord::get_db]
set reports $::env(FLOW_BUILD)/eco_patch
file mkdir $reports
set patch [lindex [read [open $::env(ECO_PATCH_FILE)]] 0]
set prefix $::env(ECO_PREFIX)

# ==============================================================================
# Nets of the patch
# ==============================================================================

# New nets take the prefix, since both netlists number their own nets.
set touched {}
proc patch_net {reference} {
    global block prefix touched
    lassign $reference kind name
    switch $kind {
        old {
            set net [$block findNet $name]
            if {$net eq "NULL"} { error "eco: no net $name in the layout" }
        }
        new {
            set full [expr {[string match ${prefix}_* $name] ? $name : "${prefix}_$name"}]
            set net [$block findNet $full]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $full] }
        }
        pin {
            lassign [split $name /] owner pin
            set iterm [[$block findInst $owner] findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "${prefix}_[string map {. _ [ _ ] _} $name]"]
                $iterm connect $net
            }
        }
    }
    dict set touched [$net getName] 1
    return $net
}

proc connect_pin {inst pin net} {
    global touched
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] 1
}

remove_fillers
global_route -start_incremental

# ==============================================================================
# Removed gates
# ==============================================================================

set removed 0
foreach name [dict get $patch removed] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no cell $name to remove" }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
    odb::dbInst_destroy $inst
    incr removed
}

# ==============================================================================
# Added gates and registers
# ==============================================================================

# An added register becomes the scan twin of its size and Vt, like every
# other flop, and takes the clock and scan enable of its sibling: the
# register of its bus with the highest index, or the one named in
# ECO_SIBLINGS.
proc sibling_of {name} {
    global block
    foreach pair $::env(ECO_SIBLINGS) {
        lassign [split $pair =] register sibling
        if {[string match "${register}\$*" $name]} {
            return [$block findInst "${sibling}[string range $name [string first \$ $name] end]"]
        }
    }
    regexp {^(.*)\[(\d+)\](.*)$} $name -> base index suffix
    for {set other [expr {$index - 1}]} {$other >= 0} {incr other -1} {
        set inst [$block findInst "${base}\[$other\]$suffix"]
        if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} { return $inst }
    }
    error "eco: no sibling for $name"
}

set added {}
set added_names {}
set old_loads {}
set registers [dict get $patch added_registers]
foreach cell [dict get $patch cells] {
    set name   [dict get $cell name]
    set master [dict get $cell master]
    if {$name in $registers} {
        regexp {DFFHQNx(\d+)_ASAP7_75t_(\w+)} $master -> size vt
        set master SDFHx${size}_ASAP7_75t_$vt
    }
    # Stored like the routed registers, with the bus brackets escaped
    set inst [odb::dbInst_create $block [$db findMaster $master] [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { error "eco: cannot create $name ($master)" }
    dict for {pin reference} [dict get $cell pins] {
        set net [patch_net $reference]
        connect_pin $inst $pin $net
        if {[lindex $reference 0] eq "old" && [[$inst findITerm $pin] isInputSignal]} {
            dict lappend old_loads [$net getName] "[$inst getName]/$pin"
        }
    }
    lappend added $inst
    dict set added_names [$inst getName] 1
}
foreach inverter [dict get $patch inverters] {
    set inst [odb::dbInst_create $block [$db findMaster [dict get $inverter master]] [dict get $inverter name]]
    connect_pin $inst A [patch_net [list old [dict get $inverter input]]]
    connect_pin $inst Y [patch_net [list new [dict get $inverter output]]]
    lappend added $inst
    dict set added_names [$inst getName] 1
}
# A synchronizer flop is kept from the optimizers, which must not touch it,
# but its data input may change with the patch.
foreach item [dict get $patch reconnect] {
    set inst [$block findInst [dict get $item instance]]
    if {$inst eq "NULL"} { error "eco: no endpoint [dict get $item instance]" }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    connect_pin $inst [dict get $item pin] [patch_net [dict get $item net]]
    $inst setDoNotTouch $kept
}

# Added registers take the clock and scan enable of their sibling and the
# place after it in its chain (flow/eco_chains.py).
set plan [lindex [read [open $::env(ECO_CHAIN_PLAN)]] 0]
foreach item $plan {
    set inst     [$block findInst [dict get $item register]]
    set sibling  [$block findInst [dict get $item sibling]]
    set follower [$block findInst [dict get $item follower]]
    foreach pin {CLK SE} {
        connect_pin $inst $pin [[$sibling findITerm $pin] getNet]
    }
    # The new flop goes right after its sibling, ahead of any hold buffers
    # that lead to the follower, so that those keep padding the same hop.
    set sibling_out [[$sibling findITerm QN] getNet]
    set hop [$follower findITerm SI]
    while {[$hop getNet] ne $sibling_out} {
        set driver [[[$hop getNet] getFirstOutput] getInst]
        set hop [lindex [lmap iterm [$driver getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}
        }] 0]
        if {$hop eq ""} { error "eco: no shift path from [$sibling getName] to [$follower getName]" }
    }
    connect_pin [$hop getInst] [[$hop getMTerm] getName] [[$inst findITerm QN] getNet]
    connect_pin $inst SI $sibling_out
}

# ==============================================================================
# Placement of the added cells
# ==============================================================================

# Each added cell starts at the mean place of the routed cells on its nets,
# and the legalizer moves only the added cells.
foreach pass {1 2 3} {
    foreach inst $added {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
            if {[llength [$net getITerms]] > 24} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                set fresh [dict exists $added_names [$neighbour getName]]
                if {$neighbour eq $inst || ($pass == 1 && $fresh)} continue
                if {[$neighbour getPlacementStatus] eq "NONE"} continue
                lassign [$neighbour getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        # A cell that drives a register's data pin stands beside it.
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[[$load getMTerm] getName] eq "D" && ![dict exists $added_names [[$load getInst] getName]]} {
                    lassign [[$load getInst] getLocation] x y
                    set xs [list $x]
                    set ys [list $y]
                }
            }
        }
        if {![llength $xs]} continue
        set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
        set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

set held {}
foreach inst [$block getInsts] {
    if {[dict exists $added_names [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
foreach inst $added {
    dict set wanted [$inst getName] [$inst getLocation]
}
detailed_placement
set moved_far 0
set report [open $reports/placement.txt w]
foreach inst $added {
    lassign [dict get $wanted [$inst getName]] x y
    lassign [$inst getLocation] u v
    set distance [expr {(abs($u - $x) + abs($v - $y)) / double([$block getDbUnitsPerMicron])}]
    puts $report [format "%-50s %-28s %8.2f" [$inst getName] [[$inst getMaster] getName] $distance]
    if {$distance > 10.0} { incr moved_far }
}
close $report
# A routed net that the patch loads far from its driver gets a buffer beside
# the driver for the added loads, so that its own paths keep their wire.
set reach [ord::microns_to_dbu $::env(ECO_ISOLATE_DISTANCE)]
set isolated 0
dict for {name pins} $old_loads {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] x y
    set far {}
    foreach pin $pins {
        lassign [split $pin /] owner
        lassign [[$block findInst $owner] getLocation] u v
        if {abs($u - $x) + abs($v - $y) > $reach} { lappend far $pin }
    }
    if {![llength $far]} continue
    set buffer [insert_buffer -net [get_nets [string map {[ \\[ ] \\]} $name]] -load_pins [get_pins $far] \
        -buffer_cell $::env(ECO_ISOLATE_BUFFER) -buffer_name ${prefix}_isolate_$isolated -net_name ${prefix}_isolated_$isolated]
    set inst [$block findInst [get_full_name $buffer]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend added $inst
    dict set added_names [$inst getName] 1
    incr isolated
}
puts "ECO: $isolated routed nets buffered for the added loads"

# Slew, load and setup of the added cells' nets, with every routed cell held
# as it is. The estimates come from placement, hence the margin. The
# legalizer then places the repair's buffers among the held cells.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $::env(LAYOUT_DONT_USE)
estimate_parasitics -placement
set_dont_touch [get_cells *]
foreach inst $added {
    if {[string first "\\" [$inst getName]] >= 0} continue
    unset_dont_touch [get_cells [$inst getName]]
}

# The routed buffer trees of the named input ports are held as well, so
# that the repair cannot buffer their trunks for the patch's paths.
set held_nets {}
foreach port $::env(ECO_PATCH_HELD_PORTS) {
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        $net setDoNotTouch 1
        lappend held_nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[dict exists $added_names [$inst getName]] || ![$iterm isInputSignal]} continue
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
}
puts "ECO: [llength $held_nets] routed nets of [llength $::env(ECO_PATCH_HELD_PORTS)] port trees held through the repair"
set present {}
foreach inst [$block getInsts] {
    dict set present [$inst getName] 1
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_PATCH_SETUP_MARGIN) -skip_pin_swap
unset_dont_touch [get_cells *]
foreach net $held_nets {
    $net setDoNotTouch 0
}

# The repair may remove added cells as well as add its own, so the added
# cells are collected again by name.
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $added_names $name] || ![dict exists $present $name]} {
        lappend added $inst
        dict set added_names [$inst getName] 1
    }
}
# The routed cells stay held through the repair, which may move the added
# cells off their sites, and the legalizer places those and its buffers
# among the held cells.
foreach inst $added {
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

set listing [open $reports/added_cells.txt w]
foreach inst $added {
    puts $listing [$inst getName]
}
close $listing

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
puts "ECO: $removed cells removed, [llength $added] added, $moved_far of them legalized more than 10 um away"

# ==============================================================================
# Routing of the touched nets
# ==============================================================================

foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
}
global_route -end_incremental
detailed_route -output_drc $reports/drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
puts "ECO: [dict size $touched] nets routed again"

# ==============================================================================
# Timing on the extraction
# ==============================================================================

# The routed patch is timed on its extraction at the slow corner. Setup that
# misses the aim there is repaired on the added cells alone, with every
# routed cell held, and routed again.
proc extracted_setup {} {
    global platform reports design
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $reports/$design.spef
    read_spef $reports/$design.spef
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    return [worst_slack -max]
}

set worst [extracted_setup]
# The session's time unit is the libraries' picosecond.
puts "ECO: setup on the extraction [format %.1f $worst] ps"
if {$worst < $::env(ECO_SETUP_MARGIN)} {
    set_dont_touch [get_cells *]
    foreach inst $added {
        if {[string first "\\" [$inst getName]] < 0} { unset_dont_touch [get_cells [$inst getName]] }
    }
    foreach inst $held { $inst setPlacementStatus FIRM }
    global_route -start_incremental
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
    unset_dont_touch [get_cells *]
    foreach inst [$block getInsts] {
        if {![dict exists $present [$inst getName]] && ![dict exists $added_names [$inst getName]]} {
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    filler_placement $::env(FILL_CELLS)
    global_connect
    global_route -end_incremental
    detailed_route -output_drc $reports/drc_repair.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
    set worst [extracted_setup]
    puts "ECO: setup on the extraction after its repair [format %.1f $worst] ps"
}

save_stage eco_patch
