# ------------------------------------------------------------------------------
# spare_cells.tcl  spare gate groups for metal-only changes
# ------------------------------------------------------------------------------

# Runs after the first global placement, once the scan chains are stitched,
# so that no spare flop joins a chain. Each group has its own tie cells. Its
# inputs are tied low, the flop's set pin high, so the flop stays in reset,
# and every output is left open. The gates and tie cells are untouchable, so
# repair and the ECO leave them alone. The flops stay free, because the tree
# builder stops on an untouchable flop, and nothing times them.
set block [ord::get_db_block]
set core  [$block getCoreArea]

# ==============================================================================
# Group content
# ==============================================================================

# Role, master and the pins tied high; every other input is tied low.
set group_cells {
    nand2_0 NAND2x1_ASAP7_75t_R     {}
    nand2_1 NAND2x1_ASAP7_75t_R     {}
    nor2_0  NOR2x1_ASAP7_75t_R      {}
    nor2_1  NOR2x1_ASAP7_75t_R      {}
    inv_1   INVx1_ASAP7_75t_R       {}
    inv_4   INVx4_ASAP7_75t_R       {}
    buf_2   BUFx2_ASAP7_75t_R       {}
    buf_4   BUFx4_ASAP7_75t_R       {}
    aoi22   AOI22x1_ASAP7_75t_R     {}
    flop    DFFASRHQNx1_ASAP7_75t_R {SETN}
}
set tie_low  [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
set tie_high [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R]

proc master_area {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

set group_area [expr {[master_area $tie_low] + [master_area $tie_high]}]
foreach {role name tied_high} $group_cells {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "spare cells: no master $name" }
    set group_area [expr {$group_area + [master_area $master]}]
}

# ==============================================================================
# Number of groups
# ==============================================================================

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set cell_area [expr {$cell_area + [master_area $master]}]
}
set wanted [expr {int(ceil($::env(SPARE_AREA_PCT) / 100.0 * $cell_area / $group_area))}]

# ==============================================================================
# Grid
# ==============================================================================

# Tiles whose centre lies on a macro, its halo or a blockage take no group.
set keepouts {}
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc kept_out {x y} {
    foreach box $::keepouts {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

# Control logic: the context engine, queue manager and register files.
# Synthesis keeps the module in the names of registers only, so the
# registers tell whose logic a tile holds.
set control_pattern {^(u_ctx|u_qm|u_regfile|u_csr)\.}
set cell_points {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    lassign [$inst getLocation] x y
    set name [$inst getName]
    lappend cell_points [list $x $y [regexp {^u_[a-z0-9_]+\.} $name] [regexp $control_pattern $name]]
}

# Tiles of a given pitch: the centre of each tile that holds cells, and
# whether control cells are the most of them
proc tiles_at {pitch} {
    global core cell_points
    set counts {}
    foreach point $cell_points {
        lassign $point x y named control
        set key [list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]]
        if {![dict exists $counts $key]} { dict set counts $key {0 0 0} }
        lassign [dict get $counts $key] all registers own
        dict set counts $key [list [incr all] [expr {$registers + $named}] [expr {$own + $control}]]
    }
    set tiles {}
    dict for {key count} $counts {
        lassign $key column row
        lassign $count all registers own
        set x [expr {[$core xMin] + $column * $pitch + $pitch / 2}]
        set y [expr {[$core yMin] + $row * $pitch + $pitch / 2}]
        if {$x > [$core xMax] || $y > [$core yMax] || [kept_out $x $y]} continue
        if {$all < $::env(SPARE_MIN_TILE_CELLS)} continue
        lappend tiles [list $x $y [expr {2 * $own > $registers}]]
    }
    return $tiles
}

# Control tiles take two groups, the others one. The pitch shrinks until
# the groups reach the wanted number.
proc group_count {tiles} {
    set count 0
    foreach tile $tiles { incr count [expr {[lindex $tile 2] ? 2 : 1}] }
    return $count
}

set pitch [ord::microns_to_dbu $::env(SPARE_MAX_PITCH)]
set step  [ord::microns_to_dbu 1.0]
set tiles [tiles_at $pitch]
while {[group_count $tiles] < $wanted && $pitch > 4 * $step} {
    incr pitch -$step
    set tiles [tiles_at $pitch]
}
if {[group_count $tiles] < $wanted} {
    error "spare cells: [group_count $tiles] groups fit, $wanted wanted"
}

# ==============================================================================
# Groups
# ==============================================================================

proc add_group {index x y} {
    global block group_cells tie_low tie_high
    set prefix [format "spare_g%03d" $index]
    set low_net  [odb::dbNet_create $block ${prefix}_low]
    set high_net [odb::dbNet_create $block ${prefix}_high]
    set members {}
    foreach {role master nets} [list tie_low $tie_low $low_net tie_high $tie_high $high_net] {
        set inst [odb::dbInst_create $block $master ${prefix}_$role]
        [$inst findITerm [expr {$role eq "tie_low" ? "L" : "H"}]] connect $nets
        lappend members $inst
    }
    foreach {role name tied_high} $group_cells {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $name] ${prefix}_$role]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            $iterm connect [expr {$pin in $tied_high ? $high_net : $low_net}]
        }
        lappend members $inst
    }

    # A short line of cells around the grid point, which legalization keeps
    set width 0
    foreach inst $members { incr width [[$inst getMaster] getWidth] }
    set cursor [expr {$x - $width / 2}]
    foreach inst $members {
        $inst setLocation $cursor $y
        $inst setPlacementStatus PLACED
        incr cursor [[$inst getMaster] getWidth]
        if {![string match "*_flop" [$inst getName]]} { $inst setDoNotTouch 1 }
    }
    $low_net setDoNotTouch 1
    $high_net setDoNotTouch 1
}

set index 0
set control_groups 0
set spare_flops {}
foreach tile [lsort -integer -index 0 [lsort -integer -index 1 $tiles]] {
    lassign $tile x y control
    if {$control} {
        add_group $index [expr {$x - $pitch / 4}] $y
        incr index
        add_group $index [expr {$x + $pitch / 4}] $y
        incr index
        incr control_groups 2
    } else {
        add_group $index $x $y
        incr index
    }
}
foreach inst [$block getInsts] {
    if {[string match "spare_g*_flop" [$inst getName]]} { lappend spare_flops [$inst getName] }
}
puts [format "spare cells: %d groups (%d in control logic) at a %.1f um pitch, %.1f um2, %.2f%% of %.0f um2 of cells" \
    $index $control_groups [ord::dbu_to_microns $pitch] [expr {$index * $group_area}] \
    [expr {100.0 * $index * $group_area / $cell_area}] $cell_area]
