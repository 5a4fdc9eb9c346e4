# laypnr's own reports, called from the layout stages

# The placed design lists every end within 5% of the core period (62 ps), with the share of its
# time that logic, wire and skew take.
proc router_stage_done {stage reports} {
    if {$stage eq "detail_place"} {
        report_failing_paths -format tsv -slack_max 62 -file $reports/placed_failing.tsv
    }
}
