name,figure,value
scu,bench_readout_cycles,4085
scu,cell_area_um2,4960.55
scu,core_area_um2,61971.1
scu,die_area_um2,64149.4
scu,excepted_endpoints,0
scu,exceptions,2
scu,hold_slack_ns,0.007306
scu,period_ns,1.25
scu,power_mw,53.6857
scu,setup_slack_ns,0.064912
scu,synth_cells,25080
scu,timed_endpoints,29244
scu,wire_length_um,294317
