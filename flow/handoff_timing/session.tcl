# ------------------------------------------------------------------------------
# session.tcl  libraries and layout for the hand-off timing sessions
# ------------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set design   $::env(DESIGN)
set layout   $::env(TIMING_LAYOUT)
set views    $::env(TIMING_VIEWS)
set corner   $::env(TIMING_CORNER)
set_thread_count $::env(THREADS)
file mkdir $views

# ==============================================================================
# Libraries of one corner
# ==============================================================================

# Every Vt of the kit at the corner, then the fakeram views, which are
# typical only and serve every corner.
proc read_corner_libraries {corner} {
    global platform
    set tag [dict get {slow SS typical TT fast FF} $corner]
    foreach vt $::env(VT_LIST) {
        foreach file [list INVBUF_${vt}_${tag}_nldm_220122.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                           AO_${vt}_${tag}_nldm_211120.lib.gz OA_${vt}_${tag}_nldm_211120.lib.gz \
                           SEQ_${vt}_${tag}_nldm_220123.lib] {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
        }
    }
    foreach macro $::env(MACRO_NAMES) {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
}

proc require_file {path} {
    if {![file isfile $path]} {
        error "missing $path"
    }
}
