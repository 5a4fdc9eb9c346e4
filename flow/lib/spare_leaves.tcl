# Spare flops onto leaves of working registers, a few at most on each leaf
# A spare flop on a leaf that clocks spares alone leaves it, and the leaf's buffers go with it. The
# flop takes the nearest ungated leaf of its clock within reach, and else the nearest leaf of its
# clock behind any gate, such as a bank pair's in a channel, where no ungated register lies near.
# The report names the gate of each.

# Root port and first clock gate of a clock net, through tree buffers, inverters and gates
proc leaf_root {net} {
    set gate ""
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return {}
        }
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            return [list [[lindex $ports 0] getName] $gate]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return {}
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            if {$gate eq ""} {
                set gate [$driver getName]
            }
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return {}
        }
    }
    return {}
}

# Leaves by clock, with their gate and the places of their working registers
set leaves [dict create]
foreach net [$layout getNets] {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|ICG)} [[$driver getMaster] getName]]} {
        continue
    }
    set places {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "CLK" && ![string match spare_* [$inst getName]]
            && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            lappend places [$inst getLocation]
        }
    }
    if {[llength $places] == 0} {
        continue
    }
    set root [leaf_root $net]
    if {[llength $root] == 2} {
        lassign $root port gate
        dict lappend leaves $port [list $net $gate $places]
    }
}

# Nearest free leaf of a clock: {net gate distance}, ungated ones only if asked
proc nearest_leaf {port x y ungated} {
    global leaves joined spare_leaf_join
    set best {}
    foreach leaf [dict get $leaves $port] {
        lassign $leaf net gate places
        if {$ungated && $gate ne ""} {
            continue
        }
        set count [expr {[dict exists $joined [$net getName]] ? [dict get $joined [$net getName]] : 0}]
        if {$count >= $spare_leaf_join} {
            continue
        }
        set distance [tcl::mathfunc::min {*}[lmap place $places {
            expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}}]]
        if {[llength $best] == 0 || $distance < [lindex $best 2]} {
            set best [list $net $gate $distance]
        }
    }
    return $best
}

# Spare flops on leaves of their own, off those leaves
set lonely {}
foreach inst [$layout getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {![string match spare_* [$inst getName]] || $clock_pin eq "NULL"} {
        continue
    }
    set net [$clock_pin getNet]
    set working 0
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "CLK" && ![string match spare_* [$load getName]]
            && [regexp {^(SDF|DFF)} [[$load getMaster] getName]]} {
            incr working
        }
    }
    if {$working > 0} {
        continue
    }
    set root [leaf_root $net]
    if {[llength $root] != 2} {
        error "clock tree: no clock port above [$inst getName]"
    }
    lappend lonely [list $clock_pin [lindex $root 0] $net]
}
set removed 0
foreach entry $lonely {
    [lindex $entry 0] disconnect
}
foreach name [lsort -unique [lmap entry $lonely {[lindex $entry 2] getName}]] {
    set net [$layout findNet $name]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        set driver [net_driver $net]
        if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            break
        }
        set upper [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set net $upper
    }
}
puts "clock tree: [llength $lonely] spare flops off leaves of their own, $removed tree buffers removed"

set joined [dict create]
set reach [$layout micronsToDbu $spare_leaf_reach]
set stream [open $reports/spare_leaves.rpt w]
puts $stream "# spare flop, clock, leaf net, its clock gate (- for none), um to the leaf's nearest register"
foreach entry $lonely {
    lassign $entry clock_pin port
    set name [[$clock_pin getInst] getName]
    if {![dict exists $leaves $port]} {
        error "clock tree: no leaf of $port for $name"
    }
    lassign [[$clock_pin getInst] getLocation] x y
    set best [nearest_leaf $port $x $y 1]
    if {[llength $best] == 0 || [lindex $best 2] > $reach} {
        set best [nearest_leaf $port $x $y 0]
    }
    if {[llength $best] == 0} {
        error "clock tree: every leaf of $port has $spare_leaf_join spare flops"
    }
    lassign $best net gate distance
    $clock_pin connect $net
    dict incr joined [$net getName]
    puts $stream [format "%s %s %s %s %.1f" $name $port [$net getName] [expr {$gate eq "" ? "-" : $gate}] \
        [$layout dbuToMicrons $distance]]
}
close $stream
puts "clock tree: [llength $lonely] spare flops on [dict size $joined] leaves of working registers"
