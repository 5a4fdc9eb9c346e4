# Hand-off views of the routed block, one corner a session

set top $::env(BLOCK)
set results $::env(RESULTS)
set views $::env(VIEWS)
set corner $::env(CORNER)
source flow/$top/setup.tcl
set_thread_count $threads

# Libraries of the corner
# The macros have a typical view only, which stands in at every corner.
foreach lib $slow_libs {
    read_liberty [string map [list _SS_ _${corner}_] $lib]
}

read_db $results/final.odb

# Abstract and netlists
# The plain netlist leaves out fill and tap cells and is the one for timing and simulation. The
# one with supplies keeps every cell, for LVS at the parent.
if {$corner eq "SS"} {
    write_abstract_lef $views/$top.lef
    write_verilog -remove_cells [concat $fill_cells $tap_cell] $views/$top.v
    write_verilog -include_pwr_gnd $views/${top}_pg.v
}

# Parasitics
# The platform's extraction rules have a single corner, so the flow's own SPEF serves all three,
# as it does in the final timing report.
read_spef $results/$top.spef

# Constraints
# The shift mode's constraints are written as they read on this layout, and set_mode then starts
# the functional mode empty for the timing model. A constraint set may give the views a shift mode
# of their own, as it gives them a functional one.
source flow/lib/flow_checks.tcl
set ::clock_tree_built 1
set views_shift constraints/${sdc_set}_views_shift.sdc
if {![file exists $views_shift]} {
    set views_shift $sdc_shift
}
if {$corner eq "SS"} {
    read_constraints_strictly $views_shift
    write_sdc $views/${top}_shift.sdc
    set_mode func
}
read_constraints_strictly constraints/${sdc_set}_views.sdc
if {$corner eq "SS"} {
    write_sdc $views/$top.sdc
}

# Timing model
puts [format "views: %s setup %.1f ps, hold %.1f ps" $corner [worst_slack -max] [worst_slack -min]]
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
