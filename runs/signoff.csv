name,figure,value
scu,bench_readout_cycles,4085
scu,cell_area_um2,5166.25
scu,core_area_um2,58953.1
scu,die_area_um2,61078.3
scu,excepted_endpoints,0
scu,exceptions,2
scu,hold_slack_ns,0.005135
scu,period_ns,1.25
scu,power_mw,53.9473
scu,setup_slack_ns,0.059896
scu,synth_cells,25132
scu,timed_endpoints,29236
scu,wire_length_um,285348
