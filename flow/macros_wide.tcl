# ------------------------------------------------------------------------------
# macros_wide.tcl  SRAM placement of rseq_wide, along the north-to-south flow
# ------------------------------------------------------------------------------

# The outline is 1.3 times as wide as tall. From north to south: the receiver
# strip under the fabric pins, the twelve lane banks in two rows of six with
# the descriptor RAM beside them at the east, the queue manager band, and the
# payload banks in two groups of four flush with the south edge, the egress
# unit between them. The macros keep N and FN, and their pins stay on M4.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# Banks are told apart by the number in their wrapper's name (u_pay_bank5).
proc find_banks {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {[regexp "${pattern}(\\d+)" [$inst getName] -> index]} {
            dict set found $index $inst
        }
    }
    return $found
}

proc macro_size {inst} {
    set master [$inst getMaster]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Macro pins are on M4, whose tracks repeat every 48 nm upward.
set pin_pitch 0.048

proc place_bank {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

set payload_banks [find_banks fakeram_256x128 pay_bank]
set context_banks [find_banks fakeram7_128x64 ctx_bank]
set slot_banks    [find_banks fakeram7_128x64 slot_bank]
set descriptors   {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} { lappend descriptors $inst }
}
if {[dict size $payload_banks] != 8 || [dict size $context_banks] != 4 ||
    [dict size $slot_banks] != 8 || [llength $descriptors] != 1} {
    error "macros: expected 8 payload, 4 context, 8 slot banks and 1 descriptor RAM,\
           found [dict size $payload_banks], [dict size $context_banks], [dict size $slot_banks], [llength $descriptors]"
}

# ==============================================================================
# Payload banks
# ==============================================================================

# Two groups of four flush with the south edge, pairs 0 and 1 at the west
# edge and pairs 2 and 3 at the east edge. Bank 2q is mirrored so that its
# pins face those of bank 2q+1 across a shared channel; the pairs of a group
# stand back to back. The egress unit takes the gap between the groups.
lassign [macro_size [dict get $payload_banks 0]] payload_w payload_h
set payload_channel $::env(PAYLOAD_CHANNEL)
set pair_width  [expr {2 * $payload_w + $payload_channel}]
set group_width [expr {2 * $pair_width}]
foreach pair {0 1 2 3} {
    if {$pair < 2} {
        set x [expr {$core_x0 + $pair * $pair_width}]
    } else {
        set x [expr {$core_x1 - $group_width + ($pair - 2) * $pair_width}]
    }
    place_bank [dict get $payload_banks [expr {2 * $pair}]]     $x $core_y0 MY
    place_bank [dict get $payload_banks [expr {2 * $pair + 1}]] [expr {$x + $payload_w + $payload_channel}] $core_y0 R0
}
set egress_x0 [expr {$core_x0 + $group_width}]
set egress_x1 [expr {$core_x1 - $group_width}]
set payload_top [expr {$core_y0 + $payload_h}]

# ==============================================================================
# Context and slot banks
# ==============================================================================

# Two rows of six under the receiver strip, centred on the core with the
# descriptor RAM at their east end. Each row holds two lanes: lane L takes
# slot bank 2L, context bank L and slot bank 2L+1 side by side, and the row
# is three mirrored pairs facing their channels, so that a lane's banks face
# the channels that its logic sits in. Lanes 0 and 1 are in the north row.
lassign [macro_size [dict get $context_banks 0]] lane_w lane_h
lassign [macro_size [lindex $descriptors 0]] descriptor_w descriptor_h
set stack_gap    $::env(MACRO_STACK_GAP)
set lane_pair    [expr {2 * $lane_w + $::env(WIDE_LANE_CHANNEL)}]
set lanes_width  [expr {3 * $lane_pair + $descriptor_w}]
set lanes_x0     [expr {$core_x0 + floor(($core_x1 - $core_x0 - $lanes_width) / 2 / 0.054) * 0.054}]
set lane_step    [expr {$lane_h + $stack_gap}]
set lanes_top    [expr {floor(($core_y1 - $::env(WIDE_RECEIVER_STRIP)) / $pin_pitch) * $pin_pitch}]
set lanes_bottom [expr {$lanes_top - 2 * $lane_step + $stack_gap}]
foreach row {0 1} {
    set y [expr {$lanes_top - ($row + 1) * $lane_step + $stack_gap}]
    set first [expr {2 * $row}]
    set banks [list [dict get $slot_banks [expr {2 * $first}]] \
                    [dict get $context_banks $first] \
                    [dict get $slot_banks [expr {2 * $first + 1}]] \
                    [dict get $slot_banks [expr {2 * $first + 2}]] \
                    [dict get $context_banks [expr {$first + 1}]] \
                    [dict get $slot_banks [expr {2 * $first + 3}]]]
    foreach inst $banks position {0 1 2 3 4 5} {
        set pair [expr {$position / 2}]
        set x [expr {$lanes_x0 + $pair * $lane_pair}]
        if {$position % 2} {
            place_bank $inst [expr {$x + $lane_w + $::env(WIDE_LANE_CHANNEL)}] $y R0
        } else {
            place_bank $inst $x $y MY
        }
    }
}

# ==============================================================================
# Descriptor RAM
# ==============================================================================

# Back to back with the east slot bank of the rows, its pins facing east and
# down to the queue manager band, level with the rows' south edge.
set descriptor [lindex $descriptors 0]
place_bank $descriptor [expr {$lanes_x0 + 3 * $lane_pair}] $lanes_bottom MY

# ==============================================================================
# Spacing check
# ==============================================================================

# Every macro stands flush with a core edge or another macro, within the two
# halos, or leaves room for tapped rows beside it; a gap in between would hold
# untapped cells.
set least_gap [expr {$::env(MIN_TAP_ROW) + 2 * $::env(MACRO_HALO)}]
set flush 0.1
set within_halos [expr {2 * $::env(MACRO_HALO)}]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
set faults 0
foreach a $boxes {
    lassign $a name x0 y0 x1 y1
    if {$x0 < $core_x0 - 0.001 || $y0 < $core_y0 - 0.001 || $x1 > $core_x1 + 0.001 || $y1 > $core_y1 + 0.001} {
        puts "Error: $name leaves the core"
        incr faults
    }
    foreach gap [list [expr {$x0 - $core_x0}] [expr {$core_x1 - $x1}] [expr {$y0 - $core_y0}] [expr {$core_y1 - $y1}]] {
        if {$gap > $flush && $gap < $least_gap} {
            puts [format "Error: %s stands %.2f um from a core edge" $name $gap]
            incr faults
        }
    }
    foreach b $boxes {
        lassign $b other u0 v0 u1 v1
        if {$other eq $name} continue
        set overlap_x [expr {min($x1, $u1) - max($x0, $u0)}]
        set overlap_y [expr {min($y1, $v1) - max($y0, $v0)}]
        if {$overlap_x > 0.001 && $overlap_y > 0.001} {
            puts "Error: $name overlaps $other"
            incr faults
        } elseif {$overlap_y > 0.001 && -$overlap_x > $within_halos && -$overlap_x < $least_gap} {
            puts [format "Error: %s and %s stand %.2f um apart" $name $other [expr {-$overlap_x}]]
            incr faults
        } elseif {$overlap_x > 0.001 && -$overlap_y > $within_halos && -$overlap_y < $least_gap} {
            puts [format "Error: %s and %s stand %.2f um apart" $name $other [expr {-$overlap_y}]]
            incr faults
        }
    }
}
if {$faults} { error "macros: $faults spacing faults" }
puts [format "Strips: receivers %.2f, lanes %.2f (%.2f wide from x = %.2f), band %.2f, payload %.2f um;\
              egress gap %.2f to %.2f um" \
    [expr {$core_y1 - $lanes_top}] [expr {$lanes_top - $lanes_bottom}] $lanes_width $lanes_x0 \
    [expr {$lanes_bottom - $payload_top}] $payload_h $egress_x0 $egress_x1]
foreach box $boxes {
    lassign $box name x0 y0 x1 y1
    puts [format "  %-40s %8.2f %8.2f %8.2f %8.2f" $name $x0 $y0 $x1 $y1]
}
