# ------------------------------------------------------------------------------
# sync_pairs.tcl  both flops of each synchronizer side by side
# ------------------------------------------------------------------------------

# The first stage of each synchronizer is named meta, the second q or
# settled. Runs on a legal placement: the second flop moves into the row of
# the first, right beside it, both are fixed and untouchable, and the next
# legalization moves the other cells out of the way. Repair and the ECO then
# neither move, resize nor buffer them.
set block [ord::get_db_block]
set firsts {}
set seconds {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    if {[regexp {^(.*_sync)\.meta\$} $name -> prefix]} {
        dict set firsts $prefix $inst
    } elseif {[regexp {^(.*_sync)\.(q|settled)\$} $name -> prefix]} {
        dict set seconds $prefix $inst
    }
}
if {[dict size $firsts] == 0 || [dict size $firsts] != [dict size $seconds]} {
    error "sync pairs: [dict size $firsts] first and [dict size $seconds] second stages"
}

# Fixed cells, taps among them, that a pair must not cover
proc sync_pair_blocked {block left bottom right top} {
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { continue }
        set box [$inst getBBox]
        if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
            return 1
        }
    }
    return 0
}

set sync_flops {}
set site_width 0
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} { set site_width [$site getWidth] }
}
if {$site_width == 0} { error "sync pairs: no site $::env(PLACE_SITE)" }
dict for {prefix first} $firsts {
    set second [dict get $seconds $prefix]
    set first_width  [[$first getMaster] getWidth]
    set second_width [[$second getMaster] getWidth]
    set height [[$first getMaster] getHeight]
    lassign [$first getLocation] x y

    # Right of the first flop, else left of it, else both a few sites along.
    # A first flop hemmed in by taps or a macro halo takes the next row.
    set placed 0
    set first_y $y
    foreach row {0 1 -1 2 -2} {
        set y [expr {$first_y + $row * $height}]
        foreach shift {0 -1 1 -2 2 -4 4 -8 8} {
            set x0 [expr {$x + $shift * 4 * $site_width}]
            foreach side {right left} {
                if {$side eq "right"} {
                    set first_x $x0
                    set second_x [expr {$x0 + $first_width}]
                } else {
                    set second_x $x0
                    set first_x [expr {$x0 + $second_width}]
                }
                set left  [expr {min($first_x, $second_x)}]
                set right [expr {$left + $first_width + $second_width}]
                if {![sync_pair_blocked $block $left $y $right [expr {$y + $height}]]} {
                    set placed 1
                    break
                }
            }
            if {$placed} { break }
        }
        if {$placed} { break }
    }
    if {!$placed} {
        error "sync pairs: no free stretch of row for $prefix"
    }

    if {$y != $first_y} {
        foreach row [$block getRows] {
            if {[lindex [$row getOrigin] 1] == $y} { $first setOrient [$row getOrient] }
        }
    }
    $first setLocation $first_x $y
    $second setOrient [$first getOrient]
    $second setLocation $second_x $y
    foreach inst [list $first $second] {
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        lappend sync_flops $inst
    }
    foreach iterm [$first getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 1
        }
    }
}
puts "Sync pairs: [dict size $firsts] synchronizers placed flop to flop and fixed"
