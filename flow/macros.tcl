# ------------------------------------------------------------------------------
# macros.tcl  SRAM placement along the west-to-east data flow
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# ==============================================================================
# Macro groups by query
# ==============================================================================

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

# Two rows of four in the east half, flush with the east edge. The south row
# is flush with the south edge. Bank 2q is mirrored so that its pins face those
# of bank 2q+1 across a shared channel; the pairs stand back to back.
lassign [macro_size [dict get $payload_banks 0]] payload_w payload_h
set payload_channel $::env(PAYLOAD_CHANNEL)
set pair_width  [expr {2 * $payload_w + $payload_channel}]
set payload_x0  [expr {$core_x1 - 2 * $pair_width}]

# The north row stands below a routing channel along the north edge. Over a
# bank only M6 runs east to west, and the nets that cross the row next to the
# edge overflowed the core margin above it and detoured down the bank.
set north_channel $::env(PAYLOAD_NORTH_CHANNEL)
set payload_top [expr {floor(($core_y1 - $payload_h - $north_channel) / $pin_pitch) * $pin_pitch}]
foreach pair {0 1 2 3} {
    set x [expr {$payload_x0 + ($pair % 2) * $pair_width}]
    set y [expr {$pair < 2 ? $payload_top : $core_y0}]
    place_bank [dict get $payload_banks [expr {2 * $pair}]]     $x $y MY
    place_bank [dict get $payload_banks [expr {2 * $pair + 1}]] [expr {$x + $payload_w + $payload_channel}] $y R0
}

# The channel holds wires only. Its rows end at its west side, so that it
# gets no taps or end caps, and a blockage keeps global placement out.
if {$north_channel > 0} {
    set channel_x0 [ord::microns_to_dbu [expr {$payload_x0 - $::env(MACRO_HALO)}]]
    set channel_y0 [ord::microns_to_dbu [expr {$payload_top + $payload_h}]]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $channel_y0 || [$box xMax] <= $channel_x0} continue
        set site [$row getSite]
        set name [$row getName]
        lassign [$row getOrigin] row_x row_y
        set orient [$row getOrient]
        set sites [expr {($channel_x0 - $row_x) / [$site getWidth]}]
        odb::dbRow_destroy $row
        if {$sites > 0} {
            odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites [$site getWidth]
        }
    }
    odb::dbBlockage_create $block $channel_x0 $channel_y0 [$core xMax] [$core yMax]
    puts [format "North channel: %.2f um, rows ended and placement blocked from x = %.2f um" \
        [ord::dbu_to_microns [expr {[$core yMax] - $channel_y0}]] [ord::dbu_to_microns $channel_x0]]
}

# ==============================================================================
# Descriptor RAM
# ==============================================================================

# Between the payload rows at their west end, on the south row, with its pins
# facing the queue manager. Stacked macros stand a few M4 tracks apart: flush,
# the wire to a pin at the top edge breaks M4 spacing to the obstruction of the
# macro above, and the gap is too narrow for any cell inside the halos.
set stack_gap $::env(MACRO_STACK_GAP)
set descriptor [lindex $descriptors 0]
set band_y0 [expr {$core_y0 + $payload_h}]
set band_y1 $payload_top
place_bank $descriptor $payload_x0 [expr {ceil(($band_y0 + $stack_gap) / $pin_pitch) * $pin_pitch}] R0

# ==============================================================================
# Context and slot banks
# ==============================================================================

# Two columns west of centre facing a shared channel, lanes 0 and 1 in the west
# column and lanes 2 and 3 in the east one. Each lane stacks its slot bank 2L,
# context bank L and slot bank 2L+1, north to south.
lassign [macro_size [dict get $context_banks 0]] lane_w lane_h
set west_column [expr {$core_x0 + $::env(LANE_WEST_STRIP)}]
set east_column [expr {$west_column + $lane_w + $::env(LANE_CHANNEL)}]
set lane_step   [expr {$lane_h + $stack_gap}]
set column_top  [expr {round((($core_y0 + $core_y1) / 2 + 3 * $lane_step) / $pin_pitch) * $pin_pitch}]
foreach lane {0 1 2 3} {
    set x      [expr {$lane < 2 ? $west_column : $east_column}]
    set orient [expr {$lane < 2 ? "MY" : "R0"}]
    set top    [expr {$column_top - ($lane % 2) * 3 * $lane_step}]
    set stack  [list [dict get $slot_banks [expr {2 * $lane}]] \
                     [dict get $context_banks $lane] \
                     [dict get $slot_banks [expr {2 * $lane + 1}]]]
    foreach inst $stack level {1 2 3} {
        place_bank $inst $x [expr {$top - $level * $lane_step}] $orient
    }
}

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
    set north_gap [expr {$core_y1 - $y1}]
    if {[string match *pay_bank* $name] && abs($north_gap - $north_channel) < $pin_pitch} {
        set north_gap 0
    }
    foreach gap [list [expr {$x0 - $core_x0}] [expr {$core_x1 - $x1}] [expr {$y0 - $core_y0}] $north_gap] {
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
foreach box $boxes {
    lassign $box name x0 y0 x1 y1
    puts [format "  %-40s %8.2f %8.2f %8.2f %8.2f" $name $x0 $y0 $x1 $y1]
}
