# Clock trees, tree balance, port budgets behind the tree, and timing repair at both corners

source flow/$top/clock.tcl
set layout [ord::get_db_block]

proc plain_name {inst} {
    return [string map {\\ {}} [regsub {\$[^$]*$} [$inst getName] {}]]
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
    lappend parked [list $macro_pin $peer]
    $macro_pin disconnect
}

# Trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers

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
# A grade may clock each macro ahead of the registers that drive its pins, so that the lead and not
# buffers covers the macro's 50 ps of input hold. The read paths pay for it from their setup slack.
# The macro's buffer climbs its branch a level at a time until it leads the mean of those registers
# at the fast corner by the set amount, and delay buffers then take back any excess. It never
# climbs past a clock gate, so the banks stay behind their pair's gate, nor onto a clock port's net.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

if {[info exists macro_clock_lead]} {
    foreach entry $parked {
        lassign $entry macro_pin peer
        set macro [$macro_pin getInst]
        set pin_name "[$macro getName]/[[$macro_pin getMTerm] getName]"
        set macro_buffer [net_driver [$macro_pin getNet]]
        set buffer_input [$macro_buffer findITerm A]

        # Registers that launch into the pins of this clock
        # The timer counts the macro among the registers, so it is left out by name.
        set peer_clock_pin [get_full_name [get_pins "[$peer getName]/CLK"]]
        set macro_name [get_full_name [get_cells [$macro getName]]]
        set launching [path_registers [all_paths 1 -path_delay min \
            -to [get_pins -of_objects [get_cells [$macro getName]] -filter "direction == input"]]]
        set registers {}
        dict for {clock pins} $launching {
            if {$peer_clock_pin in [lmap pin $pins {get_full_name $pin}]} {
                foreach pin $pins {
                    if {[get_full_name [get_property $pin instance]] ne $macro_name} {
                        lappend registers $pin
                    }
                }
            }
        }
        set register_start [mean_arrival $registers fast]
        set lead [expr {$register_start - [clock_arrival [get_pins $pin_name] fast]}]
        set start $lead

        # Up the branch
        # At each level the buffer becomes a sibling of the driver that it climbs past: it takes
        # that driver's input net and place, and the root's size for the wire down to the pin.
        # A climb that gains the macro nothing, or leaves the registers' own branch more than 3 ps
        # later than it was before the first climb, is taken back, because the rest of the block
        # would then see that branch late.
        set levels 0
        while {$lead < $macro_clock_lead} {
            set driver [net_driver [$buffer_input getNet]]
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
                break
            }
            set lower_net [$buffer_input getNet]
            set upper_net [[$driver findITerm A] getNet]
            if {[net_driver $upper_net] eq ""} {
                break
            }
            set lower_place [$macro_buffer getLocation]
            set lower_master [$macro_buffer getMaster]
            $buffer_input disconnect
            $buffer_input connect $upper_net
            $macro_buffer setLocation {*}[$driver getLocation]
            $macro_buffer swapMaster [[ord::get_db] findMaster $clock_root_buffer]
            estimate_parasitics -placement
            set register_mean [mean_arrival $registers fast]
            set climbed [expr {$register_mean - [clock_arrival [get_pins $pin_name] fast]}]
            if {$register_mean - $register_start > 3.0 || $climbed <= $lead} {
                $buffer_input disconnect
                $buffer_input connect $lower_net
                $macro_buffer setLocation {*}$lower_place
                $macro_buffer swapMaster $lower_master
                estimate_parasitics -placement
                break
            }
            set lead $climbed
            incr levels
        }

        # Delay buffers
        # Each goes between the branch and the last one placed. One that undershoots the lead by
        # more than the excess it took away is taken out again.
        set delays 0
        set last $buffer_input
        set dbu [$layout getDbUnitsPerMicron]
        lassign [$macro_buffer getLocation] x y
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        while {$lead > $macro_clock_lead && $delays < 10} {
            set excess [expr {$lead - $macro_clock_lead}]
            set upper_net [$last getNet]
            set last_pin "[[$last getInst] getName]/[[$last getMTerm] getName]"
            insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $last_pin] -location $location \
                -buffer_name macro_lead -net_name macro_lead
            estimate_parasitics -placement
            set lead [expr {[mean_arrival $registers fast] - [clock_arrival [get_pins $pin_name] fast]}]
            if {$macro_clock_lead - $lead > $excess} {
                set delay [net_driver [$last getNet]]
                set inner_net [$last getNet]
                $last disconnect
                [$delay findITerm A] disconnect
                odb::dbInst_destroy $delay
                odb::dbNet_destroy $inner_net
                $last connect $upper_net
                estimate_parasitics -placement
                set lead [expr {[mean_arrival $registers fast] - [clock_arrival [get_pins $pin_name] fast]}]
                break
            }
            set last [[net_driver [$last getNet]] findITerm A]
            incr delays
        }
        puts [format "clock tree: %s leads its %d registers by %.1f ps at the fast corner (%.1f before),\
            %d levels up, %d delay buffers" $pin_name [llength $registers] $lead $start $levels $delays]
    }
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

# Constraints behind the tree
# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints_strictly $sdc_func
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

source flow/lib/scan_reorder.tcl

# Repair
# Setup is bound by the slow corner and hold by the fast one. Every macro input needs about 50 ps
# of hold, which only buffers in front of the pins give.
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
report_stage_timing cts $reports
