# ECO on the routed database: times it on extracted parasitics, mends what fails, routes the change

source flow/$top/eco.tcl
set layout [ord::get_db_block]
set dbu [$layout getDbUnitsPerMicron]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
}
read_constraints_strictly $sdc_func
crossing_hold
unset_case_analysis [get_ports scan_en]

proc eco_cells {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [[$inst getMaster] getName]
    }
    return $cells
}

proc eco_failing {side margin} {
    set pins {}
    foreach path [find_timing_paths -path_delay $side -slack_max $margin -group_path_count 100000 \
                      -endpoint_path_count 1] {
        lappend pins [get_full_name [$path pin]]
    }
    return $pins
}

proc eco_electrical {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
                  + [sta::max_fanout_violation_count]}]
}

# Threshold voltage
# A grade may set SLVT cells whose paths keep more than a margin back to LVT. The two flavours share
# footprints and pins, so no wire changes. Cells go one at a time, most slack first. A swap is
# taken back when the cell's own paths then keep the margin no longer, so that swaps along one
# path cannot together eat its slack (they had taken the accumulate loop from +93.1 to +37.4 ps
# at SS in g22-03), or when the worst setup slack falls more than 0.5 ps under its value before.
proc vt_slack {inst} {
    set slacks {}
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack]} {
            lappend slacks $slack
        }
    }
    if {[llength $slacks] == 0} {
        return ""
    }
    return [tcl::mathfunc::min {*}$slacks]
}

if {[info exists vt_recover_margin]} {
    set candidates {}
    foreach inst [$layout getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_SL $master] || [regexp {^(clk|macro_clock|axi_clk_delay)} [$inst getName]]} {
            continue
        }
        set lvt [[ord::get_db] findMaster [string map {_ASAP7_75t_SL _ASAP7_75t_L} $master]]
        if {$lvt eq "NULL"} {
            continue
        }
        set slack [vt_slack $inst]
        if {$slack ne "" && $slack > $vt_recover_margin} {
            lappend candidates [list $inst $lvt $slack]
        }
    }
    set candidates [lsort -real -decreasing -index 2 $candidates]
    set setup_before [worst_slack -max]
    set swapped 0
    foreach entry $candidates {
        lassign $entry inst lvt
        set master [$inst getMaster]
        $inst swapMaster $lvt
        set slack [vt_slack $inst]
        if {$slack eq "" || $slack <= $vt_recover_margin || [worst_slack -max] < $setup_before - 0.5} {
            $inst swapMaster $master
        } else {
            incr swapped
        }
    }
    set vt_report [format "vt recovery: %d of %d SLVT cells with over %.0f ps of setup slack back to LVT, setup %.1f ps before, %.1f ps after" \
        $swapped [llength $candidates] $vt_recover_margin $setup_before [worst_slack -max]]
}

# What fails
set before [eco_cells]
set skew_resized {}
if {[info exists port_skew_limit]} {
    source flow/lib/port_skew.tcl
}

# Cells spread
# A grade may pad the logic cells in boxes where the grid is weakest, each {x1 y1 x2 y2} in um with
# the sites of padding on each side, so that the legalisation below spreads them along their rows
# and their nets are routed again. Registers, clock gates and the tree stay where they are.
set spread_cells {}
if {[info exists spread_boxes]} {
    foreach {box sites} $spread_boxes {
        lassign $box x1 y1 x2 y2
        set names {}
        foreach inst [$layout getInsts] {
            set master [[$inst getMaster] getName]
            if {[$inst isFixed] || [[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|ICG|TAP)} $master]
                    || [regexp {^(clk|macro_|axi_clk_delay|spare_)} [$inst getName]]} {
                continue
            }
            lassign [$inst getLocation] x y
            if {$x >= $x1 * $dbu && $x < $x2 * $dbu && $y >= $y1 * $dbu && $y < $y2 * $dbu} {
                lappend spread_cells $inst
                lappend names [$inst getName]
            }
        }
        if {[llength $names] > 0} {
            set_placement_padding -instances [get_cells $names] -left $sites -right $sites
        }
        lappend spread_lines "spread: [llength $names] cells padded by $sites sites in {$box}"
    }
}
set setup_failing [eco_failing max $eco_setup_margin]
set hold_failing [eco_failing min $eco_hold_margin]
set electrical [eco_electrical]
set stream [open $reports/eco.rpt w]
if {[info exists vt_report]} {
    puts $stream $vt_report
}
if {[info exists skew_lines]} {
    puts $stream [join $skew_lines \n]
}
if {[info exists spread_lines]} {
    puts $stream [join $spread_lines \n]
}
puts $stream [format "routed: setup %.1f ps, hold %.1f ps, %d setup ends and %d hold ends under margin, %d electrical" \
    [worst_slack -max] [worst_slack -min] [llength $setup_failing] [llength $hold_failing] $electrical]

# Repair
set changed_nets {}
set skew_rehung [expr {[info exists skew_rehung] ? $skew_rehung : {}}]
if {[llength $setup_failing] + [llength $hold_failing] + $electrical + [llength $skew_resized]
        + [llength $spread_cells] + [llength $skew_rehung] > 0} {
    if {$electrical > 0} {
        repair_design
    }
    if {[llength $setup_failing] > 0} {
        repair_timing -setup -setup_margin $eco_setup_margin
    }
    for {set round 1} {$round <= $eco_rounds} {incr round} {
        set hold_failing [eco_failing min $eco_hold_margin]
        if {[llength $hold_failing] == 0} {
            break
        }
        foreach pin_name $hold_failing {
            set pin [get_pins $pin_name]
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            insert_buffer -buffer_cell $eco_hold_buffer -load_pins $pin \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name eco_hold -net_name eco_hold
        }
        puts $stream "round $round: [llength $hold_failing] hold buffers"
    }

    # Only new and resized cells move.
    set after [eco_cells]
    set moved {}
    foreach inst [$layout getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]
                || $inst in $spread_cells || $inst in $skew_rehung} {
            lappend moved $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$layout getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }

    # Nets of the changed cells lose their wires and are routed again.
    foreach inst $moved {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $changed_nets} {
                lappend changed_nets $net
            }
        }
    }
    foreach net $changed_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $reports/eco_drc.rpt -verbose 1
    global_connect
}

# What changed
set after [eco_cells]
set added 0
set resized 0
set removed 0
dict for {name master} $after {
    if {![dict exists $before $name]} {
        incr added
    } elseif {[dict get $before $name] ne $master} {
        incr resized
    }
}
dict for {name master} $before {
    if {![dict exists $after $name]} {
        incr removed
    }
}
if {$added + $resized + $removed == 0} {
    puts $stream "eco: nothing to repair, the routed database is kept as it is"
} else {
    puts $stream "eco: $added cells added, $resized resized, $removed removed, [llength $changed_nets] nets routed again"
}
close $stream
puts [exec cat $reports/eco.rpt]
