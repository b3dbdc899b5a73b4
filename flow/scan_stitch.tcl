# ------------------------------------------------------------------------------
# scan_stitch.tcl  scan chains by location after global placement
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# ==============================================================================
# Scan flops and their domains
# ==============================================================================

set apb_flops {}
foreach cell [all_registers -clock pclk -cells] {
    dict set apb_flops [[sta::sta_to_db_inst $cell] getName] 1
}

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set clock_net [[$inst findITerm CLK] getNet]
    lappend flops [list [$inst getName] $x $y [dict exists $apb_flops [$inst getName]] [$clock_net getName]]
}

# Flops behind a register clock gate follow each other in their chain, so
# that the shift path between two gated branches, which needs hold buffers,
# comes once for each gate and not at every other flop.
set clock_sinks {}
foreach flop $flops {
    dict incr clock_sinks [lindex $flop 4]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} { error "scan: only $flop_count scan flops" }

# ==============================================================================
# Regions of equal count
# ==============================================================================

# Four columns by x, each cut into four regions by y, give 16 compact groups of
# nearly equal size; each group is walked row by row in alternate directions.
set columns 4
set rows_per_column [expr {$chain_count / $columns}]
set by_x [lsort -integer -index 1 $flops]
set groups {}
for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $flop_count / $columns}]
    set last  [expr {($column + 1) * $flop_count / $columns - 1}]
    set by_y [lsort -integer -index 2 [lrange $by_x $first $last]]
    set size [llength $by_y]
    for {set row 0} {$row < $rows_per_column} {incr row} {
        set part [lrange $by_y [expr {$row * $size / $rows_per_column}] \
                              [expr {($row + 1) * $size / $rows_per_column - 1}]]
        lappend groups $part
    }
}

set band [ord::microns_to_dbu 5.0]
proc walk_key {x y} {
    global band
    set level [expr {$y / $band}]
    list $level [expr {$level % 2 ? -$x : $x}]
}

set chains {}
foreach group $groups {
    # Each gated cluster takes the place of its centre in the walk.
    set items {}
    set clusters {}
    foreach flop $group {
        lassign $flop name x y apb clock_net
        if {[dict get $clock_sinks $clock_net] <= $::env(SCAN_CLUSTER_MAX)} {
            dict lappend clusters $clock_net $flop
        } else {
            lassign [walk_key $x $y] level key
            lappend items [list $level $key [list [list $name $apb]]]
        }
    }
    dict for {clock_net members} $clusters {
        set xs [lmap flop $members { lindex $flop 1 }]
        set ys [lmap flop $members { lindex $flop 2 }]
        lassign [walk_key [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                          [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]] level key
        set inner {}
        foreach flop $members {
            lassign $flop name x y apb
            lassign [walk_key $x $y] flop_level flop_key
            lappend inner [list $flop_level $flop_key [list $name $apb]]
        }
        set inner [lsort -integer -index 0 [lsort -integer -index 1 $inner]]
        lappend items [list $level $key [lmap entry $inner { lindex $entry 2 }]]
    }
    set items [lsort -integer -index 0 [lsort -integer -index 1 $items]]
    set ordered {}
    foreach item $items {
        foreach flop [lindex $item 2] {
            lassign $flop name apb
            lappend ordered [list $name 0 0 $apb]
        }
    }
    # APB flops stay together in the middle of their chain, so that the chain
    # starts and ends in the core domain and changes domain twice at most.
    set apb  [lsearch -all -inline -index 3 $ordered 1]
    set core [lsearch -all -inline -index 3 $ordered 0]
    set half [expr {[llength $core] / 2}]
    set ordered [concat [lrange $core 0 [expr {$half - 1}]] $apb [lrange $core $half end]]
    lappend chains [lmap flop $ordered { list [lindex $flop 0] [lindex $flop 3] }]
}

# ==============================================================================
# Stitching
# ==============================================================================

proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan_q"]
        $pin connect $net
    }
    return $net
}

# A joint between the domains goes through a buffer of its own, which the
# constraints bound as a crossing.
set joint_master [[ord::get_db] findMaster $::env(SCAN_JOINT_CELL)]
set joints 0
proc joint_buffer {net inst} {
    global block joint_master joints
    set name "scan_joint_$joints"
    incr joints
    set buffer [odb::dbInst_create $block $joint_master $name]
    # The net takes a name of its own, since a netlist cannot give one name
    # to both a cell and a wire.
    set output [odb::dbNet_create $block "${name}_out"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    return $output
}

# Scan mode as the block sees it, behind its input buffer
set out_gate_master [[ord::get_db] findMaster $::env(SCAN_OUT_GATE_CELL)]
set scan_mode_net [[$block findBTerm scan_mode] getNet]
set scan_mode_loads [$scan_mode_net getITerms]
if {[llength $scan_mode_loads] == 1 && [regexp {^BUF} [[[[lindex $scan_mode_loads 0] getInst] getMaster] getName]]} {
    set scan_mode_net [[[[lindex $scan_mode_loads 0] getInst] findITerm Y] getNet]
}

set unused_ties {}
set listing {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set names [lindex $chains $chain]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "scan: no port pair for chain $chain" }

    set previous [$scan_in getNet]
    set domain 0
    foreach flop $names {
        lassign $flop name apb
        set inst [$block findInst $name]
        if {$apb != $domain} {
            set previous [joint_buffer $previous $inst]
            set domain $apb
        }
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }

    # The port keeps the buffer that drove its tie. That buffer now reads a
    # gate that passes the last flop only in scan mode. Outside it the port
    # stays low, as in the RTL, instead of showing whatever flop ends the
    # chain, which may hold an unknown value after reset.
    set port_net [$scan_out getNet]
    set driver [$port_net getFirstOutput]
    if {$driver eq "NULL"} { error "scan: scan_out\[$chain\] has no driver" }
    set driver_inst [$driver getInst]
    set driver_input [$driver_inst findITerm A]
    if {$driver_input eq "NULL"} { error "scan: scan_out\[$chain\] is not driven by a buffer" }
    set tie_net [$driver_input getNet]
    if {$tie_net ne "NULL"} { lappend unused_ties $tie_net }
    set gate [odb::dbInst_create $block $out_gate_master "scan_out_gate_$chain"]
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_mode_net
    [$gate findITerm Y] connect $gated
    $driver_input connect $gated
    lassign [$driver_inst getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED

    lappend listing [list $chain [llength $names] $names]
}

# Tie cells left without a load go.
foreach net [lsort -unique $unused_ties] {
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set tie [[lindex [$net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}

# ==============================================================================
# Chain list
# ==============================================================================

set lengths [lmap entry $listing { lindex $entry 1 }]
puts "Scan: $chain_count chains, $flop_count flops, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $joints joints between domains"
file mkdir $::env(FLOW_BUILD)/place
set file [open $::env(FLOW_BUILD)/place/scan_chains.txt w]
puts $file "# chain length scan_in scan_out, then the flops from scan_in to scan_out as the netlist names them"
puts $file "# every SDFH passes QN to the next SI, so each flop inverts the shifted data"
foreach entry $listing {
    lassign $entry chain length names
    puts $file "$chain $length scan_in\[$chain\] scan_out\[$chain\] [join [lmap flop $names { string map {\\ {}} [lindex $flop 0] }] { }]"
}
close $file
