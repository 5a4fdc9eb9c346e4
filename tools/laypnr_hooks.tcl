# laypnr's own commands, called from the layout stages

# Wire estimates
# With the platform's extraction rules loaded, laypnr's estimates follow extraction. On the wire
# values alone it read the clk tree 35 ps slower than the extracted layout.
proc router_wires {} {
    set_extraction_rules_file $::platform/rcx_patterns.rules
}

# The placed design lists every end within 5% of the core period (62 ps), with the share of its
# time that logic, wire and skew take.
proc router_stage_done {stage reports} {
    if {$stage eq "detail_place"} {
        report_failing_paths -format tsv -slack_max 62 -file $reports/placed_failing.tsv
    }
}

# Routed timing
# laypnr's own repair extracts the routed wires, repairs setup and hold on them and routes the
# changed nets again, taking a round back where it loses.
# Where a grade sets hold_pad_none, the repair keeps nothing in hand at ends that meet the hold
# margin (-hold_missed_only): without it, laypnr pads every end that meets hold narrowly.
proc router_routed {reports} {
    set hold_args {}
    if {[info exists ::hold_pad_none]} {
        set hold_args [list -hold_args [list -hold_missed_only]]
    }
    repair_routed_timing -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
        -hold_margin $::routed_hold_margin -route_args [list -output_drc $reports/route_drc.rpt] \
        {*}$hold_args
}

# Hold repair at global route that pads no end meeting the margin, for a grade that sets
# hold_pad_none
proc router_hold_repair {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}
