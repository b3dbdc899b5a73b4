# ------------------------------------------------------------------------------
# write_netlist.tcl  placed netlist for the equivalence check
# ------------------------------------------------------------------------------

read_db $::env(EQUIV_DB)

# Taps, fill and decap carry no logic and no Liberty function, so they stay out.
set bare_cells {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
            lappend bare_cells [$master getName]
        }
    }
}

write_verilog -remove_cells $bare_cells $::env(EQUIV_NETLIST)
