# Runs one layout stage of a block: loads the last stage's database, runs the stage, saves it

set top $::env(BLOCK)
set stage $::env(STAGE)
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports
source flow/$top/setup.tcl
set_thread_count $threads

set inputs {floorplan {} grid floorplan global_place grid detail_place global_place}
set previous [dict get $inputs $stage]

# Design
foreach lib $slow_libs {
    read_liberty $lib
}
if {$previous eq ""} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_verilog $::env(NETLIST)
    link_design $top
} else {
    read_db $results/$previous.odb
}

# Constraints and wires
read_sdc $sdc_func
source $platform/setRC.tcl
foreach {layer resistance} $mesh_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
set_dont_use $dont_use

# scan_en is left free in the layout, so that its net gets a buffer tree and the shift paths get
# hold repair. Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

if {$previous ne ""} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}
if {[info exists ::env(ROUTER_HOOKS)]} {
    source $::env(ROUTER_HOOKS)
}

source flow/lib/$stage.tcl

if {[info procs router_stage_done] ne ""} {
    router_stage_done $stage $reports
}
write_db $results/$stage.odb
write_def $results/$stage.def
