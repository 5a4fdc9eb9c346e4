# Detailed route and antenna check

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/route_drc.rpt -verbose 1

if {[info procs router_routed] ne ""} {
    router_routed $reports
}
global_connect

# Reports
set_case_analysis 0 [get_ports scan_en]
check_antennas -report_file $reports/route_antennas.rpt
report_design_area > $reports/route_area.rpt
