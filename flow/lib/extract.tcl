# Timing of the finished layout at both corners, on the parasitics extracted from its DEF

foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
}

# Port budgets take the mean clock arrival of the parasitics at hand when the constraints are read,
# so they are read again on the extracted ones.
read_constraints_strictly $sdc_func

# Reports
report_stage_timing final $reports
source flow/lib/buffer_report.tcl
report_hold_buffers $reports/hold_buffers.rpt
