# Parasitics of a routed layout from its DEF, with OpenROAD's extractor and the platform's rules

set top $::env(BLOCK)
source flow/$top/setup.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF)

# Via resistance
# The technology LEF gives the cut layers no resistance, so the extractor would take every via
# as a short. Each cut layer takes the resistance of the platform's wire estimates.
foreach {cut ohms} $via_resistance {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
puts "extraction: [llength [[ord::get_db_block] getNets]] nets to $::env(SPEF)"
