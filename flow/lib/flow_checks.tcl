# Checks that stop a layout stage

proc flow_check_failed {name lines} {
    foreach line [lrange $lines 0 19] {
        puts "flow check $name: $line"
    }
    if {[llength $lines] > 20} {
        puts "flow check $name: ... [expr {[llength $lines] - 20}] more"
    }
    error "flow check $name failed"
}

# Every name in a constraint file must match something. The reader only warns about a name that
# matches nothing and then drops the command, so its messages are caught and counted here.
proc read_constraints_strictly {file} {
    with_output_to_variable messages {
        set status [catch {uplevel #0 [list read_sdc $file]} result]
    }
    set faults {}
    foreach line [split $messages \n] {
        if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
            lappend faults "[file tail $file]: [string trim $line]"
        }
    }
    if {$status} {
        lappend faults "[file tail $file]: $result"
    }
    if {[llength $faults] > 0} {
        flow_check_failed constraints $faults
    }
    puts "flow check constraints: [file tail $file] read, every name matched"
}

# Functional mode: every register has a clock, every port a delay, and no endpoint is left
# unconstrained.
# A spare flip-flop has its clock pin tied low until a metal-only change uses it. Such pins, of a
# cell marked dont_touch and driven by a tie cell, are left out of the unclocked registers.
proc tied_clock_pin {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        return 0
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || ![[$iterm getInst] isDoNotTouch]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc require_constrained_endpoints {} {
    with_output_to_variable messages {
        set clean [check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
            -no_output_delay -multiple_clock -loops -generated_clocks]
    }
    if {!$clean} {
        set tied 0
        set faults {}
        foreach line [split [string trim $messages] \n] {
            set line [string trim $line]
            if {[tied_clock_pin $line]} {
                incr tied
            } elseif {$line ne ""} {
                lappend faults $line
            }
        }
        set faults [lmap line $faults {
            if {[regexp {There are (\d+) unclocked register/latch pins} $line -> count] && $count == $tied} {
                continue
            }
            set line
        }]
        if {[llength $faults] > 0 || $tied == 0} {
            flow_check_failed endpoints [lmap line [split [string trim $messages] \n] {string trim $line}]
        }
        puts "flow check endpoints: every endpoint is constrained, $tied clock pins of spare flip-flops tied low"
        return
    }
    puts "flow check endpoints: every endpoint is constrained"
}

# Macros must be fixed, inside the die, on the manufacturing grid and clear of each other.
proc require_legal_macros {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set grid 1
    if {[$tech hasManufacturingGrid]} {
        set grid [$tech getManufacturingGrid]
    }
    set die [$block getDieArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
                || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend faults "$name reaches outside the die"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid || [$box xMax] % $grid || [$box yMax] % $grid} {
            lappend faults "$name at ($x, $y) is off the manufacturing grid of $grid units"
        }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set a [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set b [[lindex $macros $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
            }
        }
    }
    if {[llength $faults] > 0} {
        flow_check_failed macros $faults
    }
    puts "flow check macros: [llength $macros] macros fixed, inside the die, on grid and apart"
}

# Every supply pin of every instance is on the net of its kind, and both grids are whole. Before
# legalisation the cells are off their rails, so the grid is then checked without them.
proc require_connected_supplies {reports {grid_options {}}} {
    set block [ord::get_db_block]
    set faults {}
    foreach net {VDD VSS} {
        set report $reports/grid_[string tolower $net].rpt
        file delete $report
        if {[catch {check_power_grid -net $net -error_file $report {*}$grid_options} result]} {
            lappend faults "check_power_grid -net $net: $result"
        }
    }
    set pins 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} {
                continue
            }
            incr pins
            set wanted [expr {$kind eq "POWER" ? "VDD" : "VSS"}]
            set net [$iterm getNet]
            set actual [expr {$net eq "NULL" ? "no net" : [$net getName]}]
            if {$actual ne $wanted} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on $actual, not $wanted"
            }
        }
    }
    if {[llength $faults] > 0} {
        flow_check_failed supplies $faults
    }
    puts "flow check supplies: $pins supply pins on VDD and VSS, both grids connected"
}
