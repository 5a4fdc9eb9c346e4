# Release 1.1 ECO: delay cells in front of the crossing endpoints that miss hold with the clock
# pins 50 ps apart

set top $::env(BLOCK)
set start $::env(START)
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports
source flow/$top/setup.tcl
source eco/settings.tcl
set_thread_count $threads

# Libraries
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}

# 1.0 layout on its extracted parasitics
read_db $start/final.odb
set layout [ord::get_db_block]
set dbu [$layout getDbUnitsPerMicron]
foreach corner {slow fast} {
    read_spef -corner $corner $start/$top.spef
}
source flow/lib/flow_checks.tcl
set ::clock_tree_built 1
read_constraints_strictly eco/constraints/${top}_func.sdc

proc crossing_ends {side margin} {
    set ends {}
    foreach {from to} {clk axi_clk axi_clk clk} {
        foreach path [find_timing_paths -path_delay $side -from [get_clocks $from] -to [get_clocks $to] \
                          -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
            lappend ends [list [get_full_name [$path pin]] [expr {[$path slack] * 1e12}] $from $to]
        }
    }
    return $ends
}

proc worst_setup {pin_name} {
    set worst 1e30
    foreach path [find_timing_paths -path_delay max -to [get_pins $pin_name] -group_path_count 1] {
        set worst [expr {min($worst, [$path slack] * 1e12)}]
    }
    return $worst
}

proc fail {message} {
    puts "Error: eco: $message"
    exit 1
}

# Start
set cells [dict create]
foreach inst [$layout getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set all_ends [crossing_ends min 1e6]
set failing [crossing_ends min $skew_hold_margin]
set stream [open $reports/eco.rpt w]
puts $stream [format "start: %d crossing endpoints, %d under %d ps of hold, worst %.1f ps" \
    [llength $all_ends] [llength $failing] $skew_hold_margin \
    [tcl::mathfunc::min {*}[lmap end $all_ends {lindex $end 1}]]]

# The global router follows every edit from here on.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental

# Delay cells
# Each round puts one cell in front of every crossing endpoint still under the margin, at the
# endpoint's pin. The wire that the endpoint had now ends at the cell.
set added {}
set served [dict create]
for {set round 1} {$round <= $skew_rounds} {incr round} {
    set failing [crossing_ends min $skew_hold_margin]
    if {[llength $failing] == 0} {
        break
    }
    foreach end $failing {
        lassign $end pin_name slack
        set cell [expr {$skew_hold_margin - $slack <= $skew_small_limit ? $skew_small_cell : $skew_delay_cell}]
        set pin [get_pins $pin_name]
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set inst [insert_buffer -buffer_cell $cell -load_pins $pin \
                      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                      -buffer_name eco_skew -net_name eco_skew]
        lappend added [get_full_name $inst]
        dict lappend served $pin_name [get_full_name $inst]
    }
    puts $stream "round $round: [llength $failing] cells"
}
set failing [crossing_ends min $skew_hold_margin]
if {[llength $failing] > 0} {
    fail "[llength $failing] crossing endpoints still under $skew_hold_margin ps after $skew_rounds rounds"
}

# Setup on the served endpoints
foreach pin_name [dict keys $served] {
    set slack [worst_setup $pin_name]
    if {$slack < $skew_setup_margin} {
        fail [format "setup at %s falls to %.1f ps" $pin_name $slack]
    }
}

# Placement
# The fillers make way, and every cell of the 1.0 layout is locked while the new ones go to the
# nearest free sites.
remove_fillers
set held {}
foreach inst [$layout getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $added} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [$layout getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && ![string match FILLER_* $name]} {
        lassign [dict get $cells $name] location orient master
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            incr moved
        }
    }
}
if {$moved > 0} {
    fail "$moved cells of the 1.0 layout moved"
}
set distances {}
dict for {pin_name insts} $served {
    lassign [[sta::sta_to_db_pin [get_pins $pin_name]] getAvgXY] found x y
    foreach name $insts {
        set box [[$layout findInst $name] getBBox]
        set dx [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x)}]
        set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        lappend distances [expr {double($dx + $dy) / $dbu}]
    }
}

# Routing
# Only the nets of the new cells lose their wires: the net that reached each endpoint and the
# new one between cell and endpoint.
set changed {}
foreach name $added {
    foreach iterm [[$layout findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $changed} {
            lappend changed $net
        }
    }
}
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/eco_drc.rpt -verbose 1
set violations [llength [regexp -all -inline -line {^violation} [exec cat $reports/eco_drc.rpt]]]

# Fill and supplies
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $reports/eco_antennas.rpt

# Report
set kinds [dict create]
foreach name $added {
    dict incr kinds [[[$layout findInst $name] getMaster] getName]
}
puts $stream "cells added: [llength $added] ([join [lmap {master count} $kinds {string cat "$count $master"}] {, }])"
puts $stream "endpoints served: [dict size $served]"
puts $stream "cells of the 1.0 layout moved: $moved"
puts $stream [format "distance from cell to its pin: mean %.2f um, largest %.2f um" \
    [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] [tcl::mathfunc::max {*}$distances]]
puts $stream "nets routed again: [llength $changed]"
puts $stream "router violations: $violations"
close $stream
puts [exec cat $reports/eco.rpt]
if {$violations > 0} {
    fail "the router left $violations violations"
}

write_db $results/final.odb
write_def $results/final.def
