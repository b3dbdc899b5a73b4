# ------------------------------------------------------------------------------
# common.tcl  technology, libraries and design loading
# ------------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set design   $::env(DESIGN)
set_thread_count $::env(THREADS)

# ==============================================================================
# Libraries
# ==============================================================================

proc read_views {} {
    global platform
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $::env(VT_LIST) {
        set tag [string map {VT ""} $vt]
        read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach macro $::env(MACRO_NAMES) {
        read_lef $platform/lef/$macro.lef
    }
    read_timing_views
}

# Every Vt at each corner named, the fakeram views last. The fakeram views are
# typical only, so both corners take the same file.
proc read_timing_views {{corners slow}} {
    global platform
    set tags {slow SS fast FF}
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set tag [dict get $tags $corner]
        set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach vt $::env(VT_LIST) {
            foreach file [list INVBUF_${vt}_${tag}_nldm_220122.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                               AO_${vt}_${tag}_nldm_211120.lib.gz OA_${vt}_${tag}_nldm_211120.lib.gz \
                               SEQ_${vt}_${tag}_nldm_220123.lib] {
                read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_$file
            }
        }
        foreach macro $::env(MACRO_NAMES) {
            read_liberty {*}$option $platform/lib/NLDM/$macro.lib
        }
    }
}

# ==============================================================================
# Stage handling
# ==============================================================================

proc load_stage {stage {corners slow}} {
    read_timing_views $corners
    read_db $::env(FLOW_BUILD)/$stage/$::env(DESIGN).odb
}

proc save_stage {stage} {
    set folder $::env(FLOW_BUILD)/$stage
    file mkdir $folder
    write_db  $folder/$::env(DESIGN).odb
    write_def $folder/$::env(DESIGN).def
}

proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl

    # The platform gives M8 and M9 no resistance, which stops drop analysis.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# Clock trunks keep to the upper layers once the tree exists.
proc set_layers {} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    if {[info exists ::env(CLOCK_ROUTING_LAYERS)]} {
        set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
    }
}
