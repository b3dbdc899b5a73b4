# ------------------------------------------------------------------------------
# picture.tcl  small layout picture from a DEF
# ------------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_LIST) {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Placement: cells, macros, M5 straps and the M8 and M9 mesh, without rails
# or wires. Routed: the density of the standard cells in 3 um squares, fill
# left out, over the macro outlines.
set options {}
if {[info exists ::env(PICTURE_ROUTED)] && $::env(PICTURE_ROUTED)} {
    foreach kind {Signal Power Ground Clock} {
        lappend options -display_option [list "Nets/$kind" false]
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
        lappend options -display_option [list "Layers/$layer" false]
    }
    gui::set_heatmap Placement GridX 3.0
    gui::set_heatmap Placement GridY 3.0
    gui::set_heatmap Placement ShowLegend 1
    lappend options -display_option {"Heat Maps/Placement Density" true}
    lappend options -display_option {"Instances/Physical/Fill cell" false}
} else {
    foreach layer {M1 M2 M3 M4 M6 M7 V1 V2 V3 V4 V5 V6 V7 V8} {
        lappend options -display_option [list "Layers/$layer" false]
    }
    lappend options -display_option {"Nets/Signal" false} -display_option {"Nets/Clock" false}
}
# Exactly the die, so that marks can be drawn on the picture afterwards
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
save_image {*}$options -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
