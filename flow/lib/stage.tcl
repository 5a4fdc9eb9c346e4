# Runs one layout stage of a block: loads the last stage's database, runs the stage, saves it

set top $::env(BLOCK)
set stage $::env(STAGE)
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports
source flow/$top/setup.tcl
set_thread_count $threads

set inputs {floorplan {} grid floorplan global_place grid detail_place global_place cts detail_place
            grt cts route grt eco route final eco extract final}
set previous [dict get $inputs $stage]
set placing [expr {$stage in {floorplan grid global_place detail_place}}]

# Libraries
# Placement is timed at the slow corner alone. From the clock tree on, the fast corner is loaded as
# well, so that hold is repaired where it is tightest.
if {$placing} {
    foreach lib $slow_libs {
        read_liberty $lib
    }
} else {
    define_corners slow fast
    foreach lib $slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $fast_libs {
        read_liberty -corner fast $lib
    }
}

# Design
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

# Constraints
# The shift constraints are read first only to see that every name in them matches. set_mode then
# drops them and starts the functional mode empty.
source flow/lib/flow_checks.tcl
read_constraints_strictly $sdc_shift
set_mode func
if {$stage in {grt route eco final extract}} {
    set ::clock_tree_built 1
}
read_constraints_strictly $sdc_func
if {$previous eq ""} {
    require_constrained_endpoints
}

# Hold at the crossings
# A grade may have the repairs keep more hold at the crossings than elsewhere, by a larger
# inter-clock hold uncertainty in the stages that repair. The other stages, the views and
# sign-off read the constraints as written.
proc crossing_hold {} {
    if {[info exists ::crossing_hold_uncertainty] && $::stage in {cts grt route eco}} {
        foreach {from to} {clk axi_clk axi_clk clk} {
            set_clock_uncertainty -hold $::crossing_hold_uncertainty -from [get_clocks $from] \
                -to [get_clocks $to]
        }
    }
}
crossing_hold

# Router hooks
if {[info exists ::env(ROUTER_HOOKS)]} {
    source $::env(ROUTER_HOOKS)
}

# Wires
source $platform/setRC.tcl
foreach {layer resistance} $mesh_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
if {!$placing} {
    set_wire_rc -clock -layer $clock_wire_layer
}
if {[info procs router_wires] ne ""} {
    router_wires
}
set_dont_use $dont_use

# scan_en is left free in the layout, so that its net gets a buffer tree and the shift paths get
# hold repair. Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

if {$previous ne ""} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}
if {!$placing} {
    source flow/lib/clock_report.tcl
    source flow/lib/timing_report.tcl
}

source flow/lib/$stage.tcl

if {[info procs router_stage_done] ne ""} {
    router_stage_done $stage $reports
}

# Stage checks
# The scan pins of the flops stay open from the scan swap until the chains are stitched in global
# placement, so the endpoints are checked on the netlist as read and again from then on.
if {$stage ni {floorplan grid}} {
    set_case_analysis 0 [get_ports scan_en]
    require_constrained_endpoints
}
require_legal_macros
if {$stage in {grid global_place}} {
    require_connected_supplies $reports -floorplanning
} elseif {$stage ne "floorplan"} {
    require_connected_supplies $reports
}

# The final timing reads the finished layout and writes no database.
if {$stage ne "extract"} {
    write_db $results/$stage.odb
    write_def $results/$stage.def
}
