# Release 1.2 ECO, second step: setup and hold of the new paths on the extracted ECO layout, in
# both modes, with the release 1.1 constraints

set top $::env(BLOCK)
set results $::env(RESULTS)
set reports $results/reports
source flow/$top/setup.tcl
source eco/clip_counter_settings.tcl
set_thread_count $threads

proc fail {message} {
    puts "Error: eco: $message"
    exit 1
}

# Libraries
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}

# ECO layout on its extracted parasitics
# Shift paths are timed in the same session with the scan enable left free, as in the 1.0 ECO stage.
read_db $results/edit.odb
set layout [ord::get_db_block]
remove_fillers
set dbu [$layout getDbUnitsPerMicron]
foreach corner {slow fast} {
    read_spef -corner $corner $results/edit.spef
}
source flow/lib/flow_checks.tcl
set ::clock_tree_built 1
read_constraints_strictly eco/constraints/${top}_func.sdc
unset_case_analysis [get_ports scan_en]

# Scan enable pins are left out: with the enable free, the functional constraints time it as a
# crossing that the shift constraints time with their own clocks, and the ECO adds no path to them.
proc failing {side margin} {
    set pins {}
    foreach path [find_timing_paths -path_delay $side -slack_max $margin -group_path_count 100000 \
                      -endpoint_path_count 1] {
        set name [get_full_name [$path pin]]
        if {![string match */SE $name]} {
            lappend pins $name
        }
    }
    return $pins
}

proc electrical {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
                  + [sta::max_fanout_violation_count]}]
}

# Mean of the early and late rising clock arrival at a pin
proc clock_arrival {pin corner} {
    with_output_to_variable text {
        report_arrival -scene $corner -digits 3 $pin
    }
    if {![regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        fail "no rising clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

# Cells that the first step added
set ours {}
set new_registers {}
set cells_file [open $results/eco_cells.txt]
foreach line [split [read $cells_file] \n] {
    if {$line eq ""} {
        continue
    }
    lassign $line kind name
    set inst [$layout findInst $name]
    lappend ours $inst
    set is_ours($inst) 1
    if {$kind eq "register"} {
        lappend new_registers $inst
    }
}
close $cells_file

# What fails
set stream [open $reports/repair.rpt w]
set setup_failing [failing max $clip_setup_margin]
set hold_failing [failing min $clip_hold_margin]
set electrical_count [electrical]
puts $stream [format "extracted: setup %.1f ps, hold %.1f ps, %d setup ends and %d hold ends under margin, %d electrical" \
    [worst_slack -max] [worst_slack -min] [llength $setup_failing] [llength $hold_failing] $electrical_count]
foreach pin [lrange $setup_failing 0 9] {
    puts $stream "  setup: $pin"
}
foreach pin [lrange $hold_failing 0 9] {
    puts $stream "  hold: $pin"
}

# Clock arrival of the new registers against the other sinks of their leaf
puts $stream "insertion delay at SS (ps): register, its leaf net, the leaf's other sinks mean, min, max"
foreach inst $new_registers {
    set clock_net [[$inst findITerm CLK] getNet]
    set others {}
    foreach iterm [$clock_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm getInst] ni $new_registers} {
            lappend others [clock_arrival [get_pins [[$iterm getInst] getName]/CLK] slow]
        }
    }
    set own [clock_arrival [get_pins [$inst getName]/CLK] slow]
    set mean [expr {[tcl::mathop::+ {*}$others] / [llength $others]}]
    puts $stream [format "  %s %s %.1f against %.1f (%.1f to %.1f)" [$inst getName] [$clock_net getName] \
        $own $mean [tcl::mathfunc::min {*}$others] [tcl::mathfunc::max {*}$others]]
}

# Repair
# Cells of the 1.1 layout keep their size and place; only nets and the new cells change.
set before [dict create]
foreach inst [$layout getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set held {}
foreach inst [$layout getInsts] {
    if {![info exists is_ours($inst)] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental
if {$electrical_count > 0} {
    repair_design
}
set_dont_use $dont_use
if {[llength $setup_failing] > 0} {
    repair_timing -setup -setup_margin $clip_setup_margin
}
puts $stream [format "after setup repair: setup %.1f ps" [worst_slack -max]]

# Hold buffers go in front of old registers too, so the old cells are free again from here on.
foreach inst $held {
    $inst setDoNotTouch 0
}
for {set round 1} {$round <= $clip_rounds} {incr round} {
    set hold_failing [failing min $clip_hold_margin]
    if {[llength $hold_failing] == 0} {
        break
    }
    foreach pin_name $hold_failing {
        set pin [get_pins $pin_name]
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        insert_buffer -buffer_cell $clip_hold_buffer -load_pins $pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name ${clip_prefix}hold -net_name ${clip_prefix}hold
    }
    puts $stream "round $round: [llength $hold_failing] hold buffers"
}

# Placement
set moving {}
foreach inst [$layout getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend moving $inst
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
set moved 0
foreach inst [$layout getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && ![info exists is_ours($inst)]} {
        lassign [dict get $before $name] master location orient
        if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
            incr moved
        }
    }
}
if {$moved > 0} {
    fail "$moved cells of the layout before repair moved or changed"
}

# Routing of the changed nets
set changed_nets {}
foreach inst $moving {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $changed_nets} {
            lappend changed_nets $net
        }
    }
}
foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/repair_drc.rpt -verbose 1
set violations [llength [regexp -all -inline -line {^violation} [exec cat $reports/repair_drc.rpt]]]
filler_placement $fill_cells
global_connect
check_placement -verbose

set added 0
set resized 0
foreach inst [$layout getInsts] {
    set name [$inst getName]
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        continue
    }
    if {![dict exists $before $name]} {
        incr added
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
set worst_hold 1e30
foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1] {
    if {![string match */SE [get_full_name [$path pin]]]} {
        set worst_hold [expr {min($worst_hold, [$path slack] * 1e12)}]
    }
}
puts $stream [format "after repair, before routing: setup %.1f ps, hold %.1f ps (scan enable pins aside)" \
    [worst_slack -max] $worst_hold]
puts $stream "repair: $added cells added, $resized new cells resized, [llength $changed_nets] nets routed again"
puts $stream "router violations: $violations"
close $stream
puts [exec cat $reports/repair.rpt]
if {$violations > 0} {
    fail "the router left $violations violations"
}

write_db $results/final.odb
write_def $results/final.def
