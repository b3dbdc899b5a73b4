# ------------------------------------------------------------------------------
# pins.tcl  port sides following the data flow
# ------------------------------------------------------------------------------

set die [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]

# East pins stay between the payload rows, next to the gearbox, and south and
# north pins stay west of the payload banks.
set east_range  [format "%.2f-%.2f" [expr {$band_y0 + 2}] [expr {$band_y1 - 2}]]
set north_range [format "%.2f-%.2f" [expr {$core_x0 + 2}] [expr {$payload_x0 - 2}]]

set_io_pin_constraint -pin_names [get_ports fab*]     -region left:*
set_io_pin_constraint -pin_names [get_ports eg_*]     -region right:$east_range
set_io_pin_constraint -pin_names [get_ports {apb_* core_clk pclk scan_clk core_rst_n presetn scan_mode scan_en}] \
    -region bottom:$north_range
set_io_pin_constraint -pin_names [get_ports {scan_in* scan_out*}] -region top:$north_range

place_pins -hor_layers $::env(PIN_LAYER_H) -ver_layers $::env(PIN_LAYER_V) -corner_avoidance 2

# ==============================================================================
# Order
# ==============================================================================

# The pins keep the order along each edge that the chip was built against:
# the places that the pin placer chose on an edge are handed to that edge's
# pins in the order of the list.
set pin_order {}
set stream [open $::env(PIN_ORDER)]
while {[gets $stream line] >= 0} {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line \t] edge index name
    if {$edge eq "edge"} continue
    dict lappend pin_order $edge $name
}
close $stream

proc pin_place {bterm} {
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
        error "pins: [$bterm getName] has not exactly one shape"
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set die_x1_dbu [$die xMax]
set die_y1_dbu [$die yMax]
set edge_places {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [pin_place $bterm] layer x0 y0 x1 y1
    if {$x0 == 0} {
        set edge left
        set along $y0
    } elseif {$x1 == $die_x1_dbu} {
        set edge right
        set along $y0
    } elseif {$y0 == 0} {
        set edge bottom
        set along $x0
    } elseif {$y1 == $die_y1_dbu} {
        set edge top
        set along $x0
    } else {
        error "pins: [$bterm getName] is on no edge"
    }
    dict lappend edge_places $edge [list $along [$bterm getName] $layer $x0 $y0 $x1 $y1]
}

set moved 0
dict for {edge places} $edge_places {
    set places [lsort -integer -index 0 $places]
    set names [dict get $pin_order $edge]
    if {[lsort [lmap place $places { lindex $place 1 }]] ne [lsort $names]} {
        error "pins: the $edge edge holds other pins than the order lists"
    }
    foreach name $names place $places {
        lassign $place along old layer x0 y0 x1 y1
        if {$name eq $old} continue
        set bterm [$block findBTerm $name]
        odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
        $bpin setPlacementStatus PLACED
        incr moved
    }
}
puts "pins: $moved pins moved to keep the order of $::env(PIN_ORDER)"
