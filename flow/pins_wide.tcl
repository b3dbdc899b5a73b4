# ------------------------------------------------------------------------------
# pins_wide.tcl  pin places of rseq_wide, by rule
# ------------------------------------------------------------------------------

# Fabric planes on the north edge, plane 0 to plane 3 from west to east, each
# plane's pins together over the middle of its quarter of the edge. The
# egress stream on the south edge, as close as its pitch allows, centred on
# the gap between the payload groups, with eg_ready in the middle. APB, the
# resets, the test controls and the three clock pins on the west edge, the
# clocks together in the middle of the group; scan data on the east edge. Every pin sits on a track
# of its layer: M5 on the north and south edges, M4 on the west and east.
# Runs after flow/macros_wide.tcl, whose egress gap it reads.

set die [$block getDieArea]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set m4 [[ord::get_db_tech] findLayer M4]
set m5 [[ord::get_db_tech] findLayer M5]
set track 48
set track_offset 12
set pin_half_length 42
set pin_half_width 12

foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
}

proc put_pin {name layer x0 y0 x1 y1} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "pins: no port $name" }
    if {[llength [$bterm getBPins]]} { error "pins: $name placed twice" }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
    $bpin setPlacementStatus PLACED
}

# Names in order along an edge, centred on a place given in microns, one
# every `tracks` tracks of the layer
proc put_row {names edge centre tracks} {
    global m4 m5 track track_offset pin_half_length pin_half_width die_x1 die_y1 dbu
    set step [expr {$tracks * $track}]
    set count [llength $names]
    set first [expr {round($centre * $dbu) - ($count - 1) * $step / 2}]
    set first [expr {(($first - $track_offset) / $track) * $track + $track_offset}]
    set index 0
    foreach name $names {
        set along [expr {$first + $index * $step}]
        switch $edge {
            north { put_pin $name $m5 [expr {$along - $pin_half_width}] [expr {$die_y1 - 2 * $pin_half_length}] \
                        [expr {$along + $pin_half_width}] $die_y1 }
            south { put_pin $name $m5 [expr {$along - $pin_half_width}] 0 \
                        [expr {$along + $pin_half_width}] [expr {2 * $pin_half_length}] }
            west  { put_pin $name $m4 0 [expr {$along - $pin_half_width}] \
                        [expr {2 * $pin_half_length}] [expr {$along + $pin_half_width}] }
            east  { put_pin $name $m4 [expr {$die_x1 - 2 * $pin_half_length}] [expr {$along - $pin_half_width}] \
                        $die_x1 [expr {$along + $pin_half_width}] }
        }
        incr index
    }
    list [expr {double($first) / $dbu}] [expr {double($first + ($count - 1) * $step) / $dbu}]
}

proc bus {name msb {lsb 0}} {
    set names {}
    for {set bit $lsb} {$bit <= $msb} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}

# ==============================================================================
# North: fabric planes
# ==============================================================================

set quarter [expr {($core_x1 - $core_x0) / 4}]
foreach plane {0 1 2 3} {
    set names [concat [bus fab${plane}_data 63] fab${plane}_valid fab${plane}_head fab${plane}_credit \
                      [bus fab${plane}_data 127 64]]
    set span [put_row $names north [expr {$core_x0 + ($plane + 0.5) * $quarter}] $::env(WIDE_FABRIC_PIN_TRACKS)]
    puts [format "pins: plane %d on the north edge from %.3f to %.3f um" $plane {*}$span]
}

# ==============================================================================
# South: egress stream
# ==============================================================================

set names [concat [bus eg_data 255] eg_valid eg_sop eg_eop [bus eg_len 6] eg_ready [bus eg_ctx 8] \
                  [bus eg_data 511 256]]
set span [put_row $names south [expr {($egress_x0 + $egress_x1) / 2}] $::env(WIDE_EGRESS_PIN_TRACKS)]
puts [format "pins: egress on the south edge from %.3f to %.3f um, eg_ready at pin %d of %d" \
    {*}$span [expr {[lsearch $names eg_ready] + 1}] [llength $names]]

# ==============================================================================
# West: APB, resets, test controls and clocks; east: scan data
# ==============================================================================

# The clocks stay together, with scan_mode, which selects both clock muxes,
# beside them; otherwise the placer pulls the muxes away towards it. On the
# west edge they stand in the middle of the APB group, level with the middle
# of the core; on the north edge, in the middle between planes 1 and 2.
set clocks [list scan_mode core_clk pclk scan_clk]
set west [concat apb_psel apb_penable apb_pwrite [bus apb_paddr 11] [bus apb_pwdata 31] presetn core_rst_n]
if {$::env(WIDE_CLOCK_EDGE) eq "west"} {
    lappend west {*}$clocks
} elseif {$::env(WIDE_CLOCK_EDGE) eq "north"} {
    set span [put_row $clocks north [expr {($core_x0 + $core_x1) / 2}] $::env(WIDE_SIDE_PIN_TRACKS)]
    puts [format "pins: clocks on the north edge from %.3f to %.3f um" {*}$span]
} else {
    error "pins: WIDE_CLOCK_EDGE is west or north, not $::env(WIDE_CLOCK_EDGE)"
}
lappend west scan_en {*}[bus apb_prdata 31] apb_pready apb_pslverr
set span [put_row $west west [expr {($core_y0 + $core_y1) / 2}] $::env(WIDE_SIDE_PIN_TRACKS)]
puts [format "pins: APB, resets and test controls on the west edge from %.3f to %.3f um" {*}$span]

set east [concat [bus scan_in 15] [bus scan_out 15]]
set span [put_row $east east [expr {($core_y0 + $core_y1) / 2}] $::env(WIDE_SIDE_PIN_TRACKS)]
puts [format "pins: scan on the east edge from %.3f to %.3f um" {*}$span]

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "pins: [llength $unplaced] ports without a place: [lrange $unplaced 0 9]" }
