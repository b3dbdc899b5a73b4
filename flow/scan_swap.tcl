# ------------------------------------------------------------------------------
# scan_swap.tcl  replace flops by their scan twins
# ------------------------------------------------------------------------------

# Every DFFHQN becomes the SDFH of the same size and Vt, with SE on the scan
# enable; synchronizer stages stay plain. SI stays open until the chains are
# stitched after the first global placement.
set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [$block findNet $::env(SCAN_EN_PORT)]
if {$scan_enable eq "NULL"} { error "scan: no net on $::env(SCAN_EN_PORT)" }

proc scan_excluded {name} {
    foreach pattern $::env(SCAN_EXCLUDE) {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} continue
    set name [$inst getName]
    if {[scan_excluded $name]} {
        lappend kept $name
        continue
    }
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} { error "scan: no scan twin for [$master getName]" }

    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename "${name}.plain"
    set scan [odb::dbInst_create $block $twin $name]
    odb::dbInst_destroy $inst
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

set other {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $cell] && [$inst getName] ni $kept} { lappend other "[$inst getName] ($cell)" }
}
puts "Scan: $swapped flops swapped, [llength $kept] synchronizer flops kept plain"
foreach name $kept { puts "  plain  $name" }
foreach name $other { puts "  other  $name" }
