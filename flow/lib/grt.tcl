# Global route, repair on the routed wires, and an incremental reroute of what repair changed

file delete $reports/grt_congestion.rpt $reports/grt_congestion_repaired.rpt
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_iterations 100 -congestion_report_file $reports/grt_congestion.rpt -verbose

# Repair
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
# A grade may allow delay cells, which the don't-use list bars, for hold repair alone.
if {[info exists hold_delay_cells]} {
    unset_dont_use [get_lib_cells $hold_delay_cells]
}
# A grade may set a margin of its own on the routed wires, and with hold_pad_none the router's
# hook pads no end that meets it.
set grt_margin $hold_margin
if {[info exists grt_hold_margin]} {
    set grt_margin $grt_hold_margin
}
if {[info exists hold_pad_none]} {
    router_hold_repair $grt_margin
} else {
    repair_timing -hold -hold_margin $grt_margin
}
if {[info exists hold_delay_cells]} {
    set_dont_use [get_lib_cells $hold_delay_cells]
}
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repaired.rpt
global_connect

# Reports
estimate_parasitics -global_routing
check_antennas -report_file $reports/grt_antennas.rpt
report_stage_timing grt $reports
