# ------------------------------------------------------------------------------
# port_buffers.tcl  port buffers moved next to their pins
# ------------------------------------------------------------------------------

# The placer pulls a port buffer towards its loads inside the block, which
# leaves the wire from the pin on the port itself, where the chip's timing
# model carries it as pin load. Each buffer further than PORT_BUFFER_REACH
# from its pin goes to the nearest core spot; legalization follows.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set reach [ord::microns_to_dbu $::env(PORT_BUFFER_REACH)]
set moved 0
set farthest 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set pin_box [$bterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    # The scan outputs keep the buffer that drove their tie in the netlist,
    # which goes to its pin the same way.
    if {![regexp {^(input|output)\d+$} [$inst getName]] && ![regexp {^BUF} [[$inst getMaster] getName]]} continue
    if {[$inst getPlacementStatus] ni {PLACED}} continue

    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set centre_x [expr {$x + [$master getWidth] / 2}]
    set centre_y [expr {$y + [$master getHeight] / 2}]
    set distance [expr {abs($centre_x - $pin_x) + abs($centre_y - $pin_y)}]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance <= $reach} continue

    set new_x [expr {min(max($pin_x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set new_y [expr {min(max($pin_y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $new_x $new_y
    incr moved
}
puts [format "Port buffers: %d moved to their pins, farthest was %.1f um" $moved [ord::dbu_to_microns $farthest]]
