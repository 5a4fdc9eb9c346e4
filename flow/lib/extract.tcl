# Parasitics of the finished layout and its timing at both corners

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$top.spef
foreach corner {slow fast} {
    read_spef -corner $corner $results/$top.spef
}

# Reports
report_stage_timing final $reports
