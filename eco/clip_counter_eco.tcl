# Release 1.2 ECO: the clipped-sample counter copied from the 1.2 netlist into the routed 1.1 layout,
# stitched into scan and the clock tree, with spare cells seeded for later metal-only changes

set top $::env(BLOCK)
set start $::env(START)
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports
source flow/$top/setup.tcl
source eco/clip_counter_settings.tcl
set_thread_count $threads

proc fail {message} {
    puts "Error: eco: $message"
    exit 1
}

# The layout names registers with escaped brackets, as the netlist reader made them.
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [escaped $name]]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst $name]
    }
    return $inst
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# 1.1 layout
read_db $start/final.odb
set layout [ord::get_db_block]
set db [ord::get_db]
set dbu [$layout getDbUnitsPerMicron]
set cells [dict create]
foreach inst [$layout getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}
set stream [open $reports/eco.rpt w]

# Patch
# The cones that the RTL change touches, from the 1.2 netlist, against the netlist of the 1.1 layout
exec python3 eco/cone_patch.py --base $::env(BASE_NETLIST) --new $::env(NETLIST) --prefix $clip_prefix \
    --layout $start/final.def --out $results/patch.txt --endpoints {*}$clip_endpoints >@ stdout
set patch {}
set patch_file [open $results/patch.txt]
foreach line [split [read $patch_file] \n] {
    if {$line ne "" && ![string match #* $line]} {
        lappend patch $line
    }
}
close $patch_file

# The global router follows every edit from here on.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental

# Nets that the patch names
# A port's own net reaches only its input buffer, so the new logic takes the buffer's output.
set new_nets [dict create]
set touched {}
proc patch_net {reference} {
    global layout new_nets touched
    lassign $reference kind name pin index
    switch $kind {
        new {
            if {![dict exists $new_nets $name]} {
                dict set new_nets $name [odb::dbNet_create $layout $name]
            }
            return [dict get $new_nets $name]
        }
        port {
            set net [[$layout findBTerm $name] getNet]
            set loads [loads_of $net]
            if {[llength $loads] == 1} {
                set buffer [[lindex $loads 0] getInst]
                if {[string match BUF* [[$buffer getMaster] getName]]} {
                    set net [[driver_of_inst $buffer] getNet]
                }
            }
            return $net
        }
        pin {
            set inst [find_inst $name]
            if {$inst eq "NULL"} {
                fail "the 1.1 layout has no cell $name, whose output the patch reuses"
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                set iterm [$inst findITerm "$pin\[$index\]"]
            }
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                fail "$name has no connected pin $pin"
            }
            return [$iterm getNet]
        }
    }
    fail "unknown reference $reference"
}

proc driver_of_inst {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    fail "[$inst getName] has no output"
}

proc connect {inst pin net} {
    global touched
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "[$inst getName] has no pin $pin"
    }
    $iterm connect $net
    if {$net ni $touched} {
        lappend touched $net
    }
}

# New cells
# Registers become their scan twins; their clock, scan enable and scan input are joined below.
set added {}
set registers {}
foreach line $patch {
    set kind [lindex $line 0]
    if {$kind ni {register gate}} {
        continue
    }
    lassign $line kind name master pins
    if {$kind eq "register"} {
        regexp {^(DFFHQNx\d)(_.*)$} $master -> flop flavour
        set master [dict get $clip_scan_map $flop]$flavour
        set inst_name [escaped $name]
    } else {
        set inst_name $name
    }
    set library_cell [$db findMaster $master]
    if {$library_cell eq "NULL"} {
        fail "no cell $master"
    }
    set inst [odb::dbInst_create $layout $library_cell $inst_name]
    lappend added $inst
    if {$kind eq "register"} {
        lappend registers $inst
    }
    foreach {pin reference} $pins {
        if {[lindex $reference 0] eq "clock"} {
            continue
        }
        connect $inst $pin [patch_net $reference]
    }
}

# Changed endpoints
# Delay and buffer cells that stand alone in front of an endpoint stay there, with the hold that
# they give, and the new logic drives the first of them.
set orphans {}
set endpoints 0
foreach line $patch {
    if {[lindex $line 0] ne "endpoint"} {
        continue
    }
    lassign $line kind name pin index reference
    set inst [find_inst $name]
    if {$inst eq "NULL"} {
        fail "the 1.1 layout has no endpoint $name"
    }
    set iterm [$inst findITerm $pin]
    while {1} {
        set net [$iterm getNet]
        set driver [driver_of $net]
        if {$driver eq "" || [llength [loads_of $net]] != 1 || [llength [$net getBTerms]] > 0} {
            break
        }
        if {![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set iterm [[$driver getInst] findITerm A]
    }
    set old_net [$iterm getNet]
    $iterm disconnect
    lappend orphans [list $old_net "$name/$pin"]
    if {$old_net ni $touched} {
        lappend touched $old_net
    }
    set new_net [patch_net $reference]
    $iterm connect $new_net
    if {$new_net ni $touched} {
        lappend touched $new_net
    }
    incr endpoints
}

# Dead logic
# A gate whose output drives nothing is removed, and the nets into it are looked at in turn.
set removed {}
while {[llength $orphans] > 0} {
    lassign [lindex $orphans 0] net endpoint
    set orphans [lrange $orphans 1 end]
    if {[info exists gone($net)]} {
        continue
    }
    if {[llength [loads_of $net]] > 0 || [llength [$net getBTerms]] > 0} {
        continue
    }
    set driver [driver_of $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        lappend removed [list [$inst getName] [$master getName] $endpoint]
        odb::dbInst_destroy $inst
        foreach input $inputs {
            lappend orphans [list $input $endpoint]
        }
    }
    set touched [lsearch -all -inline -not -exact $touched $net]
    set gone($net) 1
    odb::dbNet_destroy $net
}

# Placement of the new cells
# Each cell goes to the mean of the pins that it connects to, repeated so that cells joined only
# to new cells find their place between their neighbours.
set core [$layout getCoreArea]
set spot [dict create]
foreach inst $added {
    dict set spot $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set round 0} {$round < $clip_place_rounds} {incr round} {
    foreach inst $added {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[dict exists $spot $neighbour]} {
                    lassign [dict get $spot $neighbour] x y
                } else {
                    lassign [center $neighbour] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count > 0} {
            dict set spot $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
foreach inst $added {
    lassign [dict get $spot $inst] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Spare cells
# A cluster at every grid point of the core that is clear of the macros, inputs tied low by a
# tie cell of its own and outputs open.
set blocked {}
foreach inst [$layout getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set margin [expr {int(($macro_halo + $spare_macro_margin) * $dbu)}]
        lappend blocked [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                             [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
set bank_width [[$db findMaster $bank_master] getWidth]
set channel [expr {int($channel_width * $dbu)}]
set pair_pitch [expr {2 * $bank_width + $channel}]
set column_width [expr {([$core xMax] - [$core xMin] - 4 * $pair_pitch) / 2}]
set pitch_x [expr {$pair_pitch / $spare_columns_per_pair}]
set pitch_y [expr {int($spare_pitch_y * $dbu)}]
set first_x [expr {[$core xMin] + $column_width + $bank_width + $channel / 2}]
while {$first_x - $pitch_x > [$core xMin]} {
    set first_x [expr {$first_x - $pitch_x}]
}
set spares {}
set clusters 0
set tie [$db findMaster $spare_tie]
for {set y [expr {[$core yMin] + $pitch_y / 2}]} {$y < [$core yMax]} {incr y $pitch_y} {
    for {set x $first_x} {$x < [$core xMax]} {incr x $pitch_x} {
        set clear 1
        foreach box $blocked {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set clear 0
            }
        }
        if {!$clear} {
            continue
        }
        set cluster "spare_$clusters"
        set low [odb::dbNet_create $layout ${cluster}_low]
        set tie_inst [odb::dbInst_create $layout $tie ${cluster}_tie]
        [driver_of_inst $tie_inst] connect $low
        lappend spares $tie_inst
        set index 0
        foreach master $spare_cells {
            set inst [odb::dbInst_create $layout [$db findMaster $master] ${cluster}_$index]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
            lappend spares $inst
            incr index
        }
        foreach inst [lrange $spares end-$index end] {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
        lappend touched $low
        incr clusters
    }
}

# Legalization
# Fillers make way, and every cell of the 1.1 layout is locked while the new ones take the
# nearest free sites.
remove_fillers
set held {}
foreach inst [$layout getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added && $inst ni $spares} {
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
    if {[dict exists $cells $name] && ![string match FILLER* [[$inst getMaster] getName]]} {
        if {[list [$inst getLocation] [$inst getOrient]] ne [dict get $cells $name]} {
            incr moved
        }
    }
}
if {$moved > 0} {
    fail "$moved cells of the 1.1 layout moved"
}
foreach inst $spares {
    $inst setDoNotTouch 1
}

# Clock
# A new register joins the nearest leaf net of its clock that no clock gate stands on, since the
# RTL gives the counter no gate.
proc clock_source {net} {
    global clock_sources
    if {[info exists clock_sources($net)]} {
        return $clock_sources($net)
    }
    set source ""
    foreach bterm [$net getBTerms] {
        set source [$bterm getName]
    }
    if {$source eq ""} {
        set driver [driver_of $net]
        if {$driver ne "" && [regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
            set input [[$driver getInst] findITerm A]
            if {[$input getNet] ne "NULL"} {
                set source [clock_source [$input getNet]]
            }
        }
    }
    set clock_sources($net) $source
    return $source
}
set leaves {}
foreach inst [$layout getInsts] {
    if {$inst in $added || ![[$inst getMaster] isSequential]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    set net [$clock_pin getNet]
    if {$net ni $leaves && [clock_source $net] eq "clk"} {
        lappend leaves $net
    }
}
set clock_report {}
set leaf_added [dict create]
foreach inst $registers {
    lassign [center $inst] x y
    set best ""
    set best_distance 1e30
    foreach net $leaves {
        if {[dict exists $leaf_added $net] && [dict get $leaf_added $net] >= $clip_leaf_sinks} {
            continue
        }
        lassign [center [[driver_of $net] getInst]] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set sinks [llength [loads_of $best]]
    dict incr leaf_added $best
    connect $inst CLK $best
    lappend clock_report [format "%s %s %d %.1f" [$inst getName] [$best getName] $sinks [expr {double($best_distance) / $dbu}]]
}

# Scan
# A new register goes into the clk chain right after the nearest register of that chain, and takes
# over the scan input and enable of the register that followed it.
set chains [dict create]
set chain_clock [dict create]
set map_file [open $::env(SCAN_MAP)]
foreach line [split [read $map_file] \n] {
    if {[regexp {^# chain (\d+) (\S+) (\d+)} $line -> chain clock length]} {
        dict set chain_clock $chain $clock
        dict set chains $chain {}
    } elseif {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
        dict lappend chains $chain $name
    }
}
close $map_file
set scan_report {}
foreach inst $registers {
    lassign [center $inst] x y
    set best ""
    set best_distance 1e30
    dict for {chain names} $chains {
        if {[dict get $chain_clock $chain] ne "clk"} {
            continue
        }
        foreach name [lrange $names 0 end-1] {
            lassign [center [find_inst $name]] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$distance < $best_distance} {
                set best [list $chain $name]
                set best_distance $distance
            }
        }
    }
    lassign $best chain name
    set names [dict get $chains $chain]
    set position [lsearch -exact $names $name]
    set next [find_inst [lindex $names [expr {$position + 1}]]]
    set scan_input [$next findITerm SI]
    set scan_net [$scan_input getNet]
    set enable_net [[$next findITerm SE] getNet]
    $scan_input disconnect
    connect $inst SI $scan_net
    connect $inst SE $enable_net
    connect $next SI [[$inst findITerm QN] getNet]
    set register_name [string map {\\[ [ \\] ]} [$inst getName]]
    dict set chains $chain [linsert $names [expr {$position + 1}] $register_name]
    lappend scan_report [format "%s chain %d after %s %.1f" $register_name $chain $name [expr {double($best_distance) / $dbu}]]
}
set map_file [open $results/scan_chains.map w]
puts $map_file "# Generated by eco/clip_counter_eco.tcl: chain, position from scan_in, instance as named in the netlist"
dict for {chain names} $chains {
    puts $map_file "# chain $chain [dict get $chain_clock $chain] [llength $names]"
}
dict for {chain names} $chains {
    set position 0
    foreach name $names {
        puts $map_file "$chain $position $name"
        incr position
    }
}
close $map_file

# Routing
# Only the nets that the ECO touched lose their wires and are routed again.
set rerouted 0
foreach net $touched {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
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
foreach inst $added {
    dict incr kinds [[$inst getMaster] getName]
}
set spare_kinds [dict create]
foreach inst $spares {
    dict incr spare_kinds [[$inst getMaster] getName]
}
puts $stream "endpoints rewired: $endpoints"
puts $stream "cells added: [llength $added], of which [llength $registers] registers"
puts $stream "  [join [lmap {master count} $kinds {string cat "$count $master"}] {, }]"
puts $stream "cells removed: [llength $removed]"
puts $stream "spare cells: [llength $spares] in $clusters clusters on a [format %.2f [expr {double($pitch_x) / $dbu}]] x [format %.2f $spare_pitch_y] um grid"
puts $stream "  [join [lmap {master count} $spare_kinds {string cat "$count $master"}] {, }]"
puts $stream "cells of the 1.1 layout moved: $moved"
puts $stream "nets routed again: $rerouted"
puts $stream "router violations: $violations"
puts $stream "clock: register, leaf net, its sinks before, distance to its driver (um)"
foreach line $clock_report {
    puts $stream "  $line"
}
puts $stream "scan: register, chain, the register it follows, distance (um)"
foreach line $scan_report {
    puts $stream "  $line"
}
close $stream
set cells_file [open $results/eco_cells.txt w]
foreach inst $added {
    puts $cells_file "[expr {$inst in $registers ? "register" : "gate"}] [$inst getName]"
}
close $cells_file
set removed_file [open $reports/removed_cells.txt w]
foreach entry $removed {
    puts $removed_file [join $entry " "]
}
close $removed_file
puts [exec cat $reports/eco.rpt]
if {$violations > 0} {
    fail "the router left $violations violations"
}

write_db $results/edit.odb
write_def $results/edit.def
