# Clock trees, tree balance, port budgets behind the tree, and timing repair at both corners

source flow/$top/clock.tcl
set layout [ord::get_db_block]

proc plain_name {inst} {
    return [string map {\\ {}} [regsub {\$[^$]*$} [$inst getName] {}]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Wires for the tree builder, which weighs the data paths
estimate_parasitics -placement

# Macro clock pins off their nets
set parked {}
foreach entry $macro_clock_peers {
    lassign $entry macro_name pin_name pattern
    set macro ""
    foreach inst [$layout getInsts] {
        if {[[$inst getMaster] isBlock] && [plain_name $inst] eq $macro_name} {
            set macro $inst
        }
    }
    if {$macro eq ""} {
        error "clock tree: no macro $macro_name"
    }
    set macro_pin [$macro findITerm $pin_name]
    set net [$macro_pin getNet]
    set pin_box [$macro_pin getBBox]

    # A macro behind a clock gate of its own takes the gate along: the peer is found on the gate's
    # clock net, and the gate leaves the tree with the pin. A gate that clocks registers as well,
    # such as a bank pair's, stays in the tree.
    set gate [net_driver $net]
    if {$gate ne "" && [string match ICG* [[$gate getMaster] getName]] && [llength [$net getITerms]] == 2} {
        set net [[$gate findITerm CLK] getNet]
        if {[info exists macro_gate_cell]} {
            $gate swapMaster [[ord::get_db] findMaster $macro_gate_cell]
        }
    } else {
        set gate ""
    }
    set nearest ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || ![regexp $pattern [plain_name $inst]]} {
            continue
        }
        set box [$inst getBBox]
        set distance [expr {abs([$box xCenter] - [$pin_box xCenter]) + abs([$box yCenter] - [$pin_box yCenter])}]
        if {$nearest eq "" || $distance < [lindex $nearest 1]} {
            set nearest [list $inst $distance]
        }
    }
    if {$nearest eq ""} {
        error "clock tree: no pin register of $macro_name/$pin_name on [$net getName]"
    }
    lassign $nearest peer distance
    puts [format "clock tree: %s/%s follows %s (%.1f um)" $macro_name $pin_name [plain_name $peer] \
        [expr {$distance / double([$layout getDbUnitsPerMicron])}]]
    if {$gate eq ""} {
        lappend parked [list $macro_pin $peer $macro_pin]
        $macro_pin disconnect
    } else {
        lappend parked [list [$gate findITerm CLK] $peer $macro_pin]
        [$gate findITerm CLK] disconnect
    }
}

# Trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers

# Spare flops onto leaves of working registers
# A grade may take each spare flop off a leaf that clocks spares alone and hang it on the nearest
# leaf of its clock that clocks working registers.
if {[info exists spare_leaf_join]} {
    source flow/lib/spare_leaves.tcl
}

# Macro clock pins beside their registers' leaves
# A macro clock pin loads as much as 50 register pins, so it gets a buffer of its own, of the
# leaf's size and on the leaf's input, which arrives with the leaf. Where a clock gate drives the
# leaf, the buffer hangs on the leaf itself and comes one buffer later.
foreach entry $parked {
    lassign $entry macro_pin peer
    set net [[$peer findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf_driver [$iterm getInst]
        }
    }
    set cell [[$leaf_driver getMaster] getName]
    if {[string match BUF* $cell]} {
        set net [[$leaf_driver findITerm A] getNet]
    } else {
        set cell $clock_root_buffer
    }
    $macro_pin connect $net
    set pin_name "[[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]"
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin_name] -buffer_name macro_clock \
        -net_name macro_clock
}
estimate_parasitics -placement

# Macro clock lead
# A grade that balances the AXI tree with a delay chain may take the lead after the chain is in,
# so that a macro on that clock can climb into the chain.
if {[info exists macro_clock_lead] && ![info exists macro_lead_after_balance]} {
    source flow/lib/macro_lead.tcl
}

# Tree balance
# Buffers go one at a time between the pin and the tree, each placed under the pin, until the
# crossing registers of the balanced clock are within half a buffer of the reference mean.
set crossing [path_registers [concat \
    [all_paths 1 -from [get_clocks $balanced_clock] -to [get_clocks $reference_clock]] \
    [all_paths 1 -from [get_clocks $reference_clock] -to [get_clocks $balanced_clock]]]]
set port_box [[$layout findBTerm $balanced_clock] getBBox]
set core_box [$layout getCoreArea]
set dbu [$layout getDbUnitsPerMicron]
set delay_location [list [expr {double([$port_box xCenter]) / $dbu}] [expr {double([$core_box yMax]) / $dbu - 2.0}]]
set chain 0
set step 0.0
while 1 {
    set gap [expr {[mean_arrival [dict get $crossing $reference_clock] slow]
                   - [mean_arrival [dict get $crossing $balanced_clock] slow]}]
    puts [format "clock tree: %s crossing registers %.1f ps ahead of %s with %d delay buffers" \
        $balanced_clock $gap $reference_clock $chain]
    if {$gap < $step / 2 || $chain >= 20} {
        break
    }
    set before $gap
    insert_buffer -buffer_cell $delay_buffer -net [get_nets -of_objects [get_ports $balanced_clock]] \
        -location $delay_location -buffer_name ${balanced_clock}_delay -net_name ${balanced_clock}_delay
    incr chain
    estimate_parasitics -placement
    set step [expr {$before - ([mean_arrival [dict get $crossing $reference_clock] slow]
                               - [mean_arrival [dict get $crossing $balanced_clock] slow])}]
}

if {[info exists macro_clock_lead] && [info exists macro_lead_after_balance]} {
    source flow/lib/macro_lead.tcl
}

# Constraints behind the tree
# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints_strictly $sdc_func
crossing_hold
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

source flow/lib/scan_reorder.tcl

# Repair
# Setup is bound by the slow corner and hold by the fast one. Every macro input needs about 50 ps
# of hold, which only buffers in front of the pins give.
repair_timing -setup
# A grade may allow delay cells, which the don't-use list bars, for hold repair alone.
if {[info exists hold_delay_cells]} {
    unset_dont_use [get_lib_cells $hold_delay_cells]
}
repair_timing -hold -hold_margin $hold_margin
if {[info exists hold_delay_cells]} {
    set_dont_use [get_lib_cells $hold_delay_cells]
}
detailed_placement
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
report_stage_timing cts $reports
