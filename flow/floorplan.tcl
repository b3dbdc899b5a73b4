# ------------------------------------------------------------------------------
# floorplan.tcl  outline, macros, pins, taps and scan flops
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

read_views
read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_constraints

# ==============================================================================
# Outline
# ==============================================================================

# The core holds the macros and the grown cell area at the target utilization,
# as a rectangle 1.3 times as tall as wide.
set block [ord::get_db_block]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set site_width 0.054
set row_height 0.270
set grown_area [expr {$cell_area * $::env(CELL_AREA_GROWTH)}]
set core_area  [expr {($grown_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set core_width  [expr {sqrt($core_area / $::env(CORE_ASPECT_RATIO))}]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_width * $::env(CORE_ASPECT_RATIO) / $row_height) * $row_height}]

puts "Outline"
puts [format "  synthesized cell area   %10.1f um2" $cell_area]
puts [format "  grown cell area         %10.1f um2  (x %s)" $grown_area $::env(CELL_AREA_GROWTH)]
puts [format "  macro area              %10.1f um2" $macro_area]
puts [format "  core at %s%%            %10.1f um2" $::env(CORE_UTILIZATION) $core_area]
puts [format "  core                    %10.3f x %.3f um" $core_width $core_height]

set space $::env(CORE_SPACE)
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area  [list 0 0 [expr {$core_width + 2 * $space}] [expr {$core_height + 2 * $space}]] \
    -core_area [list $space $space [expr {$core_width + $space}] [expr {$core_height + $space}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_layers

# ==============================================================================
# Macros, pins and taps
# ==============================================================================

source $::env(MACRO_SCRIPT)
source $::env(PIN_SCRIPT)

set halo $::env(MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $halo -halo_width_y $halo

# ==============================================================================
# Scan flops
# ==============================================================================

source $::env(FLOW_DIR)/scan_swap.tcl

save_stage floorplan
