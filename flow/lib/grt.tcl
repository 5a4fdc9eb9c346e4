# Global route, repair on the routed wires, and an incremental reroute of what repair changed

file delete $reports/grt_congestion.rpt $reports/grt_congestion_repaired.rpt
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_iterations 100 -congestion_report_file $reports/grt_congestion.rpt -verbose

# Repair
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repaired.rpt
global_connect

# Reports
estimate_parasitics -global_routing
check_antennas -report_file $reports/grt_antennas.rpt
report_stage_timing grt $reports
