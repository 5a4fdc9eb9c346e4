# Timing of a stage in the functional mode: slack by corner, worst paths and electrical limits

proc report_stage_timing {stage reports} {
    set_case_analysis 0 [get_ports scan_en]
    set stream [open $reports/${stage}_slack.rpt w]
    foreach corner [lmap scene [get_scenes] {get_property $scene name}] {
        set setup [worst_slack -max -scene $corner]
        set hold [worst_slack -min -scene $corner]
        puts $stream [format "%-5s setup %7.1f ps   hold %7.1f ps" $corner $setup $hold]
    }
    with_output_to_variable totals {
        report_tns -max -digits 1
        report_tns -min -digits 1
    }
    puts -nonewline $stream $totals
    close $stream
    report_design_area > $reports/${stage}_area.rpt
    report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
        > $reports/${stage}_setup.rpt
    report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/${stage}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
    report_clock_trees $reports/${stage}_clock.rpt
}
