# ------------------------------------------------------------------------------
# eco.tcl  last timing and limit repairs on the routed database
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

# Three rounds: hold in shift mode first, whose scan paths on scan_clk the
# functional round does not see, then every repair in functional mode, and
# last hold in capture mode, where the paths between the two trees have a
# hold check that the functional mode removes. A layout may add a fourth,
# functional round (ECO_SETUP_ROUND) for what the rounds' own routing left.
set mode   $::env(ECO_MODE)
set stage  [dict get {shift eco_shift func eco capture eco_capture setup eco_setup} $mode]
set source [dict get [list shift $::env(ECO_ROUTE_STAGE) func eco_shift capture eco setup eco_capture] $mode]
set sdc    [dict get [list shift $::env(SHIFT_SDC_FILE) func $::env(SDC_FILE) capture $::env(CAPTURE_SDC_FILE) \
                        setup $::env(SDC_FILE)] $mode]

load_stage $source $::env(CORNERS)
set_layers
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_propagated_clock [all_clocks]
set_dont_use $::env(LAYOUT_DONT_USE)
set reports $::env(FLOW_BUILD)/$stage
file mkdir $reports/before
source $::env(FLOW_DIR)/report.tcl

extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# The extraction reaches the timer only through a parasitics file.
write_spef $reports/before/$design.spef
read_spef $reports/before/$design.spef

# The port budgets count from the register nearest the mean arrival, which
# moves once the clock wires are extracted.
read_sdc $sdc
set_propagated_clock [all_clocks]
write_reports $reports/before

# ==============================================================================
# Net snapshot
# ==============================================================================

# A net is touched when any of its pins changes cell, place or net.
proc net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

set before [net_signatures]

# The SRAM groups' trunks are chosen again on the extracted routes.
if {$mode eq "func"} {
    source $::env(FLOW_DIR)/skew_trim.tcl
}
remove_fillers

# ==============================================================================
# Repairs
# ==============================================================================

# The repairs work on the routes' guides, which show the detours, and the
# slew and load limits keep a margin, since sign-off extracts long detoured
# nets somewhat slower than this session does.
global_route -start_incremental
estimate_parasitics -global_routing

# Sign-off reads the long clock branches of the payload banks up to 16 ps
# slower at FF than this session, which takes the write hold with them, so
# the banks' clock pins carry more hold uncertainty here.
if {$mode ne "shift"} {
    set_clock_uncertainty -hold $::env(ECO_WRITE_HOLD_UNCERTAINTY) [get_pins $::env(ECO_WRITE_HOLD_PINS)]
}

# The fabric input registers sit on the ungated root behind only their input
# buffer. Their hold counts from the port delay's reference register, which
# this session picks before extraction, and sign-off read it up to 14 ps
# below what the repair saw (run 38), so their clock pins carry more hold
# uncertainty here.
set_clock_uncertainty -hold $::env(ECO_PORT_HOLD_UNCERTAINTY) [get_pins $::env(ECO_PORT_HOLD_PINS)]

# Setup round: a gate on a failing path that drives a long wire gets a
# buffer beside it, since the repair leaves the gate at its largest size
# with the whole wire on its output.
if {$mode eq "setup" && $::env(ECO_LONG_WIRE) ne ""} {
    set reach [ord::microns_to_dbu $::env(ECO_LONG_WIRE)]
    set long_nets {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -sort_by_slack \
                          -slack_max [expr {$::env(ECO_SETUP_MARGIN) / 1000.0}]] {
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin direction] ne "output"} continue
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL"} break
            set driver [$iterm getInst]
            set net [$iterm getNet]
            if {![regexp {^(BUF|INV|HB|CKINV)} [[$driver getMaster] getName]]} {
                lassign [$driver getLocation] x y
                set farthest 0
                foreach load [$net getITerms] {
                    lassign [[$load getInst] getLocation] u v
                    set farthest [expr {max($farthest, abs($u - $x) + abs($v - $y))}]
                }
                if {$farthest > $reach && [$net getName] ni $long_nets} { lappend long_nets [$net getName] }
            }
            if {[[$driver getMaster] isSequential]} break
        }
    }
    set index 0
    foreach name $long_nets {
        set net [[ord::get_db_block] findNet $name]
        set driver [[$net getFirstOutput] getInst]
        set buffer [insert_buffer -net [get_nets [string map {[ \\[ ] \\]} $name]] \
            -buffer_cell $::env(ECO_LONG_WIRE_BUFFER) -buffer_name eco_wire_buffer_$index -net_name eco_wire_net_$index]
        set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
        $inst setLocation {*}[$driver getLocation]
        $inst setPlacementStatus PLACED
        puts "ECO: buffer beside [$driver getName] on $name"
        incr index
    }
}

if {$mode in {func setup}} {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(HOLD_REPAIR_OPTIONS) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PCT)

detailed_placement
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set after [net_signatures]
set touched {}
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        lappend touched $name
    }
}
foreach name $touched {
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [llength $touched] nets touched and routed again"
global_route -end_incremental
global_connect

# ==============================================================================
# Routing of the touched nets
# ==============================================================================

if {[llength $touched]} {
    detailed_route -output_drc $reports/drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
}

save_stage $stage

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/$design.spef
read_spef $reports/$design.spef

# The port budgets count from the register nearest the mean arrival, which
# moves once the clock wires are extracted.
read_sdc $sdc
set_propagated_clock [all_clocks]
write_reports $reports
