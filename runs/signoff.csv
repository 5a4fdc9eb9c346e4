name,figure,value
scu,bench_readout_cycles,4085
scu,cell_area_um2,5040.39
scu,core_area_um2,61971.1
scu,die_area_um2,64149.4
scu,excepted_endpoints,0
scu,exceptions,2
scu,hold_slack_ns,0.003173
scu,period_ns,1.25
scu,power_mw,53.7633
scu,setup_slack_ns,0.035722
scu,synth_cells,25294
scu,timed_endpoints,29384
scu,wire_length_um,301101
scu_900,bench_readout_cycles,4085
scu_900,cell_area_um2,4897.39
scu_900,core_area_um2,61971.1
scu_900,die_area_um2,64149.4
scu_900,excepted_endpoints,0
scu_900,exceptions,2
scu_900,hold_slack_ns,0.008003
scu_900,period_ns,1.111
scu_900,power_mw,56.4312
scu_900,setup_slack_ns,0.037222
scu_900,synth_cells,26045
scu_900,timed_endpoints,29480
scu_900,wire_length_um,299112
scu_900_21,bench_readout_cycles,4085
scu_900_21,cell_area_um2,5047.26
scu_900_21,core_area_um2,61971.1
scu_900_21,die_area_um2,64149.4
scu_900_21,excepted_endpoints,0
scu_900_21,exceptions,2
scu_900_21,hold_slack_ns,0.008032
scu_900_21,period_ns,1.111
scu_900_21,power_mw,60.3824
scu_900_21,setup_slack_ns,0.03269
scu_900_21,synth_cells,26093
scu_900_21,timed_endpoints,29466
scu_900_21,wire_length_um,299200
scu_eco,bench_readout_cycles,4085
scu_eco,cell_area_um2,4970.54
scu_eco,core_area_um2,61971.1
scu_eco,die_area_um2,64149.4
scu_eco,excepted_endpoints,0
scu_eco,exceptions,2
scu_eco,hold_slack_ns,0.005344
scu_eco,period_ns,1.25
scu_eco,power_mw,53.6858
scu_eco,setup_slack_ns,0.064912
scu_eco,synth_cells,25080
scu_eco,timed_endpoints,29244
scu_eco,wire_length_um,294408
