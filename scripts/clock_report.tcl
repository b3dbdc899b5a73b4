# ------------------------------------------------------------------------------
# clock_report.tcl  clock arrival at every sink of one clock
# ------------------------------------------------------------------------------

# Inputs come from the environment, since openroad passes no script arguments:
# CLOCK_REPORT_LEFS, _LIBS, _DEF or _ODB, _SPEF (may be empty), _SDC, _CLOCK,
# _SKIP_PORTS and _OUT (a folder).
foreach name {LEFS LIBS SDC CLOCK OUT} {
    if {![info exists ::env(CLOCK_REPORT_$name)] || $::env(CLOCK_REPORT_$name) eq ""} {
        puts "clock_report: CLOCK_REPORT_$name is not set"
        exit 2
    }
}
set clock_name $::env(CLOCK_REPORT_CLOCK)
set out_dir    $::env(CLOCK_REPORT_OUT)
file mkdir $out_dir

# ==============================================================================
# Views and layout
# ==============================================================================

foreach lef $::env(CLOCK_REPORT_LEFS) {
    read_lef $lef
}
foreach lib $::env(CLOCK_REPORT_LIBS) {
    read_liberty $lib
}

if {[info exists ::env(CLOCK_REPORT_ODB)] && $::env(CLOCK_REPORT_ODB) ne ""} {
    read_db $::env(CLOCK_REPORT_ODB)
} elseif {[info exists ::env(CLOCK_REPORT_DEF)] && $::env(CLOCK_REPORT_DEF) ne ""} {
    read_def $::env(CLOCK_REPORT_DEF)
} else {
    puts "clock_report: neither CLOCK_REPORT_DEF nor CLOCK_REPORT_ODB is set"
    exit 2
}

read_sdc $::env(CLOCK_REPORT_SDC)

# Without extracted parasitics the placed wires are estimated.
set parasitics "estimated"
if {[info exists ::env(CLOCK_REPORT_SPEF)] && $::env(CLOCK_REPORT_SPEF) ne ""} {
    read_spef $::env(CLOCK_REPORT_SPEF)
    set parasitics "extracted"
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
}

set clock [get_clocks -quiet $clock_name]
if {[llength $clock] != 1} {
    puts "clock_report: no clock $clock_name in the constraints"
    exit 2
}
set_propagated_clock $clock

# ==============================================================================
# Sinks
# ==============================================================================

proc latest_arrival {pin} {
    set rise [get_property $pin arrival_max_rise]
    if {$rise eq "" || [string match "*INF*" $rise]} {
        return ""
    }
    return $rise
}

# Macros are told apart by their LEF class, since the timer counts them as
# registers too.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [$inst getName] 1
    }
}

set sinks {}
foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set instance [get_full_name [get_cells -of_objects $pin]]
    lappend sinks $pin [expr {[dict exists $macros $instance] ? "macro" : "register"}]
}
if {[llength $sinks] == 0} {
    puts "clock_report: no sink of $clock_name"
    exit 2
}

# Clock gates between the root and a sink, walked up through repeaters: the
# count, and the gate nearest the sink
proc sink_gates {pin} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    set count 0
    set nearest "-"
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master]} {
            set net [[$cell findITerm A] getNet]
        } elseif {[regexp {^ICG} $master]} {
            if {$count == 0} { set nearest [$cell getName] }
            incr count
            set net [[$cell findITerm CLK] getNet]
        } else {
            break
        }
    }
    list $count $nearest
}

set time_unit [sta::unit_scale time]
set stream [open $out_dir/arrivals.tsv w]
puts $stream "# clock $clock_name, latest rise arrival, $parasitics parasitics"
puts $stream "instance\tpin\tkind\tmaster\tarrival_ps\tgates\tnearest_gate"
set unreached 0
foreach {pin kind} $sinks {
    set arrival [latest_arrival $pin]
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$arrival eq ""} {
        incr unreached
        set value NA
    } else {
        set value [format %.2f [expr {$arrival * $time_unit * 1e12}]]
    }
    lassign [sink_gates $pin] gates nearest
    puts $stream "[get_full_name $cell]\t[get_property $pin lib_pin_name]\t$kind\t$master\t$value\t$gates\t$nearest"
}
close $stream

# ==============================================================================
# Port registers
# ==============================================================================

# Registers of this clock whose data come from a port, or whose output goes to
# one, with no register between, and the logic levels on the way.
set skipped [expr {[info exists ::env(CLOCK_REPORT_SKIP_PORTS)] ? $::env(CLOCK_REPORT_SKIP_PORTS) : ""}]
set clock_ports [lmap source [get_property $clock sources] { get_full_name $source }]
set own {}
foreach cell [all_registers -clock $clock -cells] {
    dict set own [get_full_name $cell] 1
}

# The cones are walked cell by cell and stop at any register or macro.
set stops {}
foreach cell [all_registers -cells] {
    dict set stops [get_full_name $cell] 1
}
set stops [dict merge $stops $macros]

# Buffers and inverters add no level, so level 0 is a register straight at
# the port.
proc passes_level {cell} {
    set master [get_property $cell ref_name]
    return [expr {![regexp {^(BUF|HB|INV)} $master]}]
}

proc cone_registers {start_net forward} {
    global stops
    set found {}
    set seen [dict create]
    set wanted [expr {$forward ? "input" : "output"}]
    set onward [expr {$forward ? "output" : "input"}]
    set level 0
    set current [list $start_net]
    while {[llength $current]} {
        set next {}
        while {[llength $current]} {
            set net [lindex $current end]
            set current [lrange $current 0 end-1]
            set net_name [get_full_name $net]
            if {[dict exists $seen $net_name]} continue
            dict set seen $net_name 1
            foreach pin [get_pins -quiet -of_objects $net] {
                if {[get_property $pin direction] ne $wanted} continue
                set cell [get_cells -of_objects $pin]
                set name [get_full_name $cell]
                if {[dict exists $stops $name]} {
                    if {![dict exists $found $name]} { dict set found $name $level }
                    continue
                }
                set same_level [expr {![passes_level $cell]}]
                foreach next_pin [get_pins -quiet -of_objects $cell -filter "direction == $onward"] {
                    set next_net [get_nets -quiet -of_objects $next_pin]
                    if {$next_net eq ""} continue
                    if {$same_level} { lappend current $next_net } else { lappend next $next_net }
                }
            }
        }
        set current $next
        incr level
    }
    return $found
}

set stream [open $out_dir/port_registers.tsv w]
puts $stream "instance\tport\tdirection\tlevels"
set count 0
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $skipped || $name in $clock_ports} continue
    set term [[ord::get_db_block] findBTerm $name]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
    set net [get_nets -quiet [[$term getNet] getName]]
    if {$net eq ""} continue
    set direction [get_property $port direction]
    dict for {instance levels} [cone_registers $net [expr {$direction eq "input"}]] {
        if {[dict exists $own $instance]} {
            puts $stream "$instance\t$name\t$direction\t$levels"
            incr count
        }
    }
}
close $stream

puts "clock_report: [expr {[llength $sinks] / 2}] sinks, $unreached without an arrival, $count port register entries, $parasitics parasitics"
puts "clock_report: wrote $out_dir/arrivals.tsv and $out_dir/port_registers.tsv"
