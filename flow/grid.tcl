# ------------------------------------------------------------------------------
# grid.tcl  power grid from M1 rails to the M8 and M9 mesh
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

load_stage floorplan

# ==============================================================================
# Supply nets
# ==============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Core grid
# ==============================================================================

# M8 and M9 carry the supply from the top and are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9} -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $::env(GRID_M5_PITCH) -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(GRID_M6_PITCH) -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $::env(GRID_M7_PITCH) -offset 1.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch $::env(GRID_TOP_PITCH) -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch $::env(GRID_TOP_PITCH) -offset 4.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between these straps break the V6 and V8 spacing
# rules, so their cuts get a wider pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ==============================================================================
# SRAM grid
# ==============================================================================

# M5 straps cross each SRAM's M4 supply rails, clear of its pin edge.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -halo $::env(MACRO_HALO)
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch $::env(GRID_MACRO_M5_PITCH) -offset 2.000
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ==============================================================================
# Checks
# ==============================================================================

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage grid
