# ------------------------------------------------------------------------------
# final.tcl  filler cells and the final database, DEF and netlist
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

load_stage $::env(ECO_LAST_STAGE)

# The rows were filled before routing; this only confirms it.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage final
write_verilog -remove_cells $::env(FILL_CELLS) $::env(FLOW_BUILD)/final/$design.v

# ==============================================================================
# Static drop estimate
# ==============================================================================

# The SRAMs take the powers that the specification gives for the analysis;
# the cells take their own at the default activity, from the slow corner.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach {master milliwatts} $::env(SRAM_POWER_MW) {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts * 1e-3}]
        }
    }
}
set reports $::env(FLOW_BUILD)/final
foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $reports/ir_$net.csv
}
