# ------------------------------------------------------------------------------
# balance.tcl  APB tree delayed to the core tree's latency
# ------------------------------------------------------------------------------

# In shift mode scan_clk drives both trees through their muxes, so the
# crossings, the scan joints and the APB outputs become paths of one clock.
# The APB tree is short, and its registers would launch well before the core
# registers capture. Delay buffers at the root of the APB tree bring its
# mean arrival to that of the core tree. pclk is asynchronous to core_clk in
# functional mode, so the delay costs nothing there.

proc clock_mean {clock} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && ![string match "*INF*" $arrival]} { lappend arrivals $arrival }
    }
    mean_of $arrivals
}

lassign $::env(BALANCE_CLOCKS) late_clock early_clock
set root [$block findNet $::env(BALANCE_ROOT_NET)]
if {$root eq "NULL"} { error "balance: no net $::env(BALANCE_ROOT_NET)" }
set target [clock_mean $early_clock]
set count 0
while {$count < $::env(BALANCE_MAX_DELAYS)} {
    set gap [expr {$target - [clock_mean $late_clock]}]
    if {$gap <= $skew_tolerance} break
    set delay [delay_loads $root {} balance]
    update_arrivals
    if {abs($target - [clock_mean $late_clock]) >= abs($gap)} {
        remove_delay $delay
        update_arrivals
        break
    }
    incr count
}
puts [format "balance: %d delay buffers, %s at %.1f ps, %s at %.1f ps" $count \
    $late_clock [clock_mean $late_clock] $early_clock [clock_mean $early_clock]]
