# ------------------------------------------------------------------------------
# report.tcl  timing summary of a stage by corner
# ------------------------------------------------------------------------------

proc corner_slack {scene side} {
    sta::time_sta_ui [sta::worst_slack_scene $scene $side]
}

proc corner_tns {scene side} {
    sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]
}

proc write_reports {folder} {
    report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $folder/setup.rpt
    report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $folder/hold.rpt
    report_checks -path_delay max -group_path_count 100 -format end -digits 1 > $folder/setup_ends.rpt
    report_checks -path_delay min -group_path_count 100 -format end -digits 1 > $folder/hold_ends.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/limits.rpt
    report_clock_skew > $folder/skew.rpt

    set lines {}
    foreach scene [sta::scenes] {
        lappend lines [format "%-6s setup wns %8.1f ps  tns %10.1f ps" [$scene name] \
            [corner_slack $scene max] [corner_tns $scene max]]
        lappend lines [format "%-6s hold  wns %8.1f ps  tns %10.1f ps" [$scene name] \
            [corner_slack $scene min] [corner_tns $scene min]]
    }
    set file [open $folder/summary.rpt w]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]
    report_design_area
}
