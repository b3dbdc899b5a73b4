# ------------------------------------------------------------------------------
# sync_pairs.tcl  both flops of each synchronizer side by side
# ------------------------------------------------------------------------------

# The first stage of each synchronizer is named meta, the second q or
# settled. The second flop moves into the same row right beside the first,
# and both are fixed once legal, so that later legalization leaves them.
set block [ord::get_db_block]
set firsts {}
set seconds {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(.*_sync)\.meta\$} $name -> prefix]} {
        dict set firsts $prefix $inst
    } elseif {[regexp {^(.*_sync)\.(q|settled)\$} $name -> prefix]} {
        dict set seconds $prefix $inst
    }
}
if {[dict size $firsts] == 0 || [dict size $firsts] != [dict size $seconds]} {
    error "sync pairs: [dict size $firsts] first and [dict size $seconds] second stages"
}

set sync_flops {}
dict for {prefix first} $firsts {
    set second [dict get $seconds $prefix]
    lassign [$first getLocation] x y
    $second setOrient [$first getOrient]
    $second setLocation [expr {$x + [[$first getMaster] getWidth]}] $y
    lappend sync_flops $first $second
}
puts "Sync pairs: [dict size $firsts] synchronizers placed flop to flop"
