# Port buffers, electrical repair, legalisation and timing at the slow corner

estimate_parasitics -placement
buffer_ports
repair_design

detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# Reports
# They read the functional mode as sign-off does, with scan_en held low again.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_design_area > $reports/placed_area.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} \
    -digits 1 > $reports/placed_setup.rpt
report_worst_slack -max -digits 1 > $reports/placed_slack.rpt
report_tns -digits 1 >> $reports/placed_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.rpt
