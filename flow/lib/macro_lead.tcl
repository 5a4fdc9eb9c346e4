# Macro clock lead
# A grade may clock each macro ahead of the registers that drive its pins, so that the lead and not
# buffers covers the macro's 50 ps of input hold. The read paths pay for it from their setup slack.
# The macro's buffer climbs its branch a level at a time until it leads the mean of those registers
# at the fast corner by the set amount, and delay buffers then take back any excess. It never
# climbs past a clock gate, so the banks stay behind their pair's gate, nor onto a clock port's net.

foreach entry $parked {
    lassign $entry parked_pin peer macro_pin
    set macro [$macro_pin getInst]
    set pin_name "[$macro getName]/[[$macro_pin getMTerm] getName]"
    set macro_buffer [net_driver [$parked_pin getNet]]
    set buffer_input [$macro_buffer findITerm A]

    # A buffer that drives a macro's own clock gate loads only the gate, so a grade may give it a
    # smaller size, which loads the branch that it climbs less.
    set climb_buffer $clock_root_buffer
    if {$parked_pin ne $macro_pin && [info exists macro_gate_buffer]} {
        set climb_buffer $macro_gate_buffer
    }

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
        $macro_buffer swapMaster [[ord::get_db] findMaster $climb_buffer]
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
