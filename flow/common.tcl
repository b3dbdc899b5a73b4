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

# Slow corner of every Vt, the fakeram views last
proc read_timing_views {} {
    global platform
    foreach vt $::env(VT_LIST) {
        foreach group {INVBUF SIMPLE AO OA} {
            read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz] 0]
        }
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    }
    foreach macro $::env(MACRO_NAMES) {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
}

# ==============================================================================
# Stage handling
# ==============================================================================

proc load_stage {stage} {
    read_timing_views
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

proc set_layers {} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
