# ------------------------------------------------------------------------------
# clock_mux_place.tcl  clock muxes fixed beside the clock pins
# ------------------------------------------------------------------------------

# The receivers' input registers sit on the ungated core root, so the placer
# would pull the core clock mux towards the fabric pins, and the tree would
# start there. Each mux's output gate is fixed in the row nearest the clock
# pins, at the first free sites next to them, before global placement.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Aim: the clock pins' centre, brought inside the core
set xs {}
set ys {}
foreach port {core_clk pclk scan_clk} {
    set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
set aim_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set aim_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
set aim_x [expr {min(max($aim_x, [$core xMin]), [$core xMax] - 1)}]
set aim_y [expr {min(max($aim_y, [$core yMin]), [$core yMax] - 1)}]

set row {}
foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[$box yMin] <= $aim_y && $aim_y < [$box yMax] && [$box xMin] <= $aim_x && $aim_x < [$box xMax]} {
        set row $candidate
    }
}
if {$row eq ""} { error "clock muxes: no row at the clock pins" }
set row_box [$row getBBox]

proc occupied {x0 x1 y0 y1} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} { return 1 }
    }
    return 0
}

set x [expr {max([$row_box xMin] + 4 * $site_width,
               [$row_box xMin] + (($aim_x - [$row_box xMin]) / $site_width - 4) * $site_width)}]
foreach net_name {u_core_clock_mux.clk_out u_apb_clock_mux.clk_out} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "clock muxes: no net $net_name" }
    set inst [[$net getFirstOutput] getInst]
    set width [[$inst getMaster] getWidth]
    while {[occupied $x [expr {$x + $width}] [$row_box yMin] [$row_box yMax]]} {
        set x [expr {$x + $site_width}]
        if {$x + $width > [$row_box xMax]} { error "clock muxes: no free sites in the row" }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
    puts [format "clock muxes: %s (%s) fixed at %.3f %.3f um" [$inst getName] $net_name \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns [$row_box yMin]]]
    set x [expr {$x + $width + $site_width}]
}
