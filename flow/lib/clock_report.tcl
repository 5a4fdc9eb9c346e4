# Insertion delay and skew of each clock tree, over all its registers and at the port registers

# Mean of the early and late rising clock arrival at a pin, in one corner
proc clock_arrival {pin corner} {
    with_output_to_variable text {
        report_arrival -scene $corner -digits 3 $pin
    }
    if {![regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

proc mean_arrival {pins corner} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [clock_arrival $pin $corner]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Clock pin of the register behind a path's start or end, or nothing for a port or a macro
proc register_clock_pin {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    set inst [get_property $pin instance]
    if {[get_property $inst is_macro]} {
        return ""
    }
    set clock_pin [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"]
    if {[llength $clock_pin] != 1} {
        return ""
    }
    return [get_full_name $clock_pin]
}

# Clock pins of the registers at the ends of the given paths, by clock
proc path_registers {paths} {
    set found [dict create]
    foreach path $paths {
        foreach {end side} {startpoint startpoint_clock endpoint endpoint_clock} {
            set name [register_clock_pin [get_property $path $end]]
            if {$name ne ""} {
                dict lappend found [get_name [get_property $path $side]] $name
            }
        }
    }
    dict for {clock names} $found {
        dict set found $clock [get_pins [lsort -unique $names]]
    }
    return $found
}

# The worst path to every endpoint, or up to count paths to it
proc all_paths {count args} {
    if {$count == 1} {
        lappend args -unique_paths_to_endpoint
    }
    return [find_timing_paths -group_path_count 100000 -endpoint_path_count $count {*}$args]
}

proc report_clock_trees {file} {
    set stream [open $file w]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set corners [lmap scene [get_scenes] {get_property $scene name}]
    # An output can be reached from many registers, so up to 100 paths count at each port.
    set port_registers [path_registers [concat [all_paths 1 -from [all_inputs -no_clocks]] \
                                                [all_paths 100 -to [all_outputs]]]]
    set paths {}
    foreach launch [all_clocks] {
        foreach capture [all_clocks] {
            if {$launch ne $capture} {
                lappend paths {*}[all_paths 1 -from $launch -to $capture]
            }
        }
    }
    set crossing_registers [path_registers $paths]

    puts $stream "Clock trees, arrival midway between early and late (ps)"
    puts $stream ""
    puts $stream [format "%-8s %-6s %-16s %6s %8s %8s %8s %7s" clock corner registers count min mean max skew]
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        set pins {}
        foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
            if {![get_property [get_property $pin instance] is_macro]} {
                lappend pins $pin
            }
        }
        set groups [list all $pins]
        foreach {group found} [list crossing $crossing_registers port $port_registers] {
            if {[dict exists $found $clock]} {
                lappend groups $group [dict get $found $clock]
            }
        }
        foreach corner $corners {
            foreach {group members} $groups {
                set times [lmap pin $members {clock_arrival $pin $corner}]
                set low [tcl::mathfunc::min {*}$times]
                set high [tcl::mathfunc::max {*}$times]
                set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
                set line [format "%-8s %-6s %-16s %6d %8.1f %8.1f %8.1f %7.1f" $clock $corner $group \
                    [llength $times] $low $mean $high [expr {$high - $low}]]
                if {$group eq "all"} {
                    set tree_mean $mean
                }
                # Port budgets count from the mean over every register of the clock.
                if {$group eq "port"} {
                    set spread [expr {max($high - $tree_mean, $tree_mean - $low)}]
                    set period [get_property [get_clocks $clock] period]
                    append line [format "   within %.1f of the tree's mean (5%% of the period is %.1f)" \
                        $spread [expr {0.05 * $period}]]
                }
                puts $stream $line
            }
        }
    }

    # First cell under each clock pin
    puts $stream ""
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        set net [[$block findBTerm $clock] getNet]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lassign [$inst getLocation] x y
            puts $stream [format "%s pin drives %s (%s) at (%.1f, %.1f) um" $clock [$inst getName] \
                [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
    }

    # Skew as the timer reads it, with uncertainty and CRPR
    puts $stream ""
    foreach corner $corners {
        puts $stream "Corner $corner"
        with_output_to_variable text {
            report_clock_skew -scenes $corner -digits 1
        }
        puts $stream $text
    }
    close $stream
}
