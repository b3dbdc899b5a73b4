# ------------------------------------------------------------------------------
# synth.tcl  gatesyn synthesis of the resequencer at the slow corner
# ------------------------------------------------------------------------------
# Run as: gatesyn tools/synth.tcl, with the settings of flow/config.mk in env.

set out      $::env(SYNTH_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(SYNTH_THREADS)

# ==============================================================================
# Libraries
# ==============================================================================

# Every Vt at SS; the fakeram views come last, because the first file sets the
# time unit (ps) and theirs is ns.
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $::env(MACRO_NAMES) {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Flops without a scan twin (DFFHQx4 and the like) are barred, so that every
# flop but the reset synchronizers can become an SDFH after the floorplan.
set_dont_use $::env(SYNTH_DONT_USE)

# ==============================================================================
# Design
# ==============================================================================

read_rtl -top $::env(DESIGN) {*}$::env(RTL_FILES)
set_memory_limit $::env(SYNTH_MEMORY_MAX_BITS)
set_reset_inputs $::env(SYNTH_RESETS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$::env(SYNTH_FIGURES) ne ""} {
    set_layout_estimate -figures $::env(SYNTH_FIGURES)
}

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Each unit keeps its own clock gate, also one whose enable is constant.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

# The reset synchronizers' scan bypass and the clock muxes stay muxes, so that
# the mode's case analysis cuts the unused input.
foreach pattern $::env(SYNTH_KEEP_INSTANCES) {
    set_dont_touch [get_cells $pattern]
}

# ==============================================================================
# Build and write
# ==============================================================================

# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

write_netlist $out/$::env(DESIGN).v
report_results             > $out/results.rpt
report_cell_usage -flat    > $out/cells.rpt
report_design_area         > $out/area.rpt
report_checks -path_count 20 -group_path_count 5 > $out/paths.rpt
report_wns > $out/wns.rpt
report_tns > $out/tns.rpt
