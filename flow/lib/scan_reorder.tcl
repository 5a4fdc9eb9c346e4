# Reorder each scan chain by clock leaf, run in the clock tree stage before timing repair

set block [ord::get_db_block]
set chain_count 16

proc chain_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc chain_buffer {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Scan input or scan output port that a net reaches through buffers
proc chain_next {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $iterm
            } elseif {[chain_buffer $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    if {[llength $found] != 1} {
        error "scan reorder: [$net getName] reaches [llength $found] scan inputs or outputs"
    }
    return [lindex $found 0]
}

# Nearest clock gate above a flop, if any, and its clock port
proc chain_clock {inst} {
    set gate ""
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            break
        }
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            return [list $gate [[lindex $ports 0] getName]]
        }
        set driver [chain_driver $net]
        if {$driver eq ""} {
            break
        }
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} {
            if {$gate eq ""} {
                set gate [$cell getName]
            }
            set net [[$cell findITerm CLK] getNet]
        } else {
            set net [[$cell findITerm A] getNet]
        }
    }
    error "scan reorder: no clock port above [$inst getName]"
}

proc chain_center {object} {
    set box [$object getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

proc chain_length {points} {
    set length 0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        incr length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
    }
    return $length
}

# Chains as stitched
# Each chain is traced from its scan_in port, so the order stitched in global placement and any
# buffers that repair put on the hops are taken as they are.
set chains {}
for {set i 0} {$i < $chain_count} {incr i} {
    set in_term [$block findBTerm scan_in\[$i\]]
    set out_term [$block findBTerm scan_out\[$i\]]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
        error "scan reorder: scan_in\[$i\] or scan_out\[$i\] not found"
    }
    set next [chain_next [$in_term getNet]]
    set head [$next getNet]
    set flops {}
    while {[$next getTypeName] eq "dbITerm"} {
        lappend flops [$next getInst]
        if {[llength $flops] > [llength [$block getInsts]]} {
            error "scan reorder: chain $i does not end"
        }
        set next [chain_next [[[$next getInst] findITerm QN] getNet]]
    }
    if {[$next getName] ne [$out_term getName]} {
        error "scan reorder: chain $i ends at [$next getName]"
    }

    # A buffer that drives the port alone moves with it.
    set tail $out_term
    set out_net [$out_term getNet]
    set driver [chain_driver $out_net]
    if {$driver ne "" && [chain_buffer [$driver getInst]] && [llength [$out_net getITerms]] == 1} {
        set tail [[$driver getInst] findITerm A]
    }
    lappend chains [list $i $head $tail $flops]
}

# New order
# Flops of one leaf follow each other, and leaves behind one clock gate stay together. Ungated
# leaves count as gates of their own, because they spread over the whole band and share little
# more than the root. Gates and leaves keep the order of their flops in the stitched chain, which
# crosses the band from west to east, and each leaf is walked nearest neighbour first from the
# flop before it.
set map_lines {}
set lengths {}
set totals [dict create before 0 after 0 length_before 0 length_after 0 hops 0 removed 0]
foreach chain $chains {
    lassign $chain i head tail flops

    set position 0
    set domain ""
    set leaves [dict create]
    set gates [dict create]
    set rank [dict create]
    foreach flop $flops {
        lassign [chain_clock $flop] gate port
        if {$domain eq ""} {
            set domain $port
        } elseif {$port ne $domain} {
            error "scan reorder: chain $i holds flops of $domain and $port"
        }
        set leaf [[$flop findITerm CLK] getNet]
        if {$gate eq ""} {
            set gate $leaf
        }
        dict lappend leaves $leaf $flop
        if {![dict exists $gates $gate] || $leaf ni [dict get $gates $gate]} {
            dict lappend gates $gate $leaf
        }
        dict set rank $flop $position
        incr position
    }

    set gate_keys {}
    dict for {gate members} $gates {
        set leaf_keys {}
        set sum 0
        set count 0
        foreach leaf $members {
            set positions [lmap flop [dict get $leaves $leaf] {dict get $rank $flop}]
            set leaf_sum [tcl::mathop::+ {*}$positions]
            lappend leaf_keys [list $leaf [expr {double($leaf_sum) / [llength $positions]}]]
            incr sum $leaf_sum
            incr count [llength $positions]
        }
        set leaf_keys [lsort -real -index 1 $leaf_keys]
        lappend gate_keys [list [lmap key $leaf_keys {lindex $key 0}] [expr {double($sum) / $count}]]
    }
    set gate_keys [lsort -real -index 1 $gate_keys]

    set head_driver [chain_driver $head]
    set point [chain_center [expr {$head_driver eq "" ? [lindex [$head getBTerms] 0] : [$head_driver getInst]}]]
    set order {}
    foreach gate $gate_keys {
        foreach leaf [lindex $gate 0] {
            set left [lmap flop [dict get $leaves $leaf] {list $flop {*}[chain_center $flop]}]
            while {[llength $left] > 0} {
                set best 0
                set best_distance ""
                set index 0
                foreach entry $left {
                    set distance [expr {abs([lindex $entry 1] - [lindex $point 0]) + abs([lindex $entry 2] - [lindex $point 1])}]
                    if {$best_distance eq "" || $distance < $best_distance} {
                        set best $index
                        set best_distance $distance
                    }
                    incr index
                }
                set entry [lindex $left $best]
                set left [lreplace $left $best $best]
                lappend order [lindex $entry 0]
                set point [lrange $entry 1 2]
            }
        }
    }
    if {[llength $order] != [llength $flops]} {
        error "scan reorder: chain $i lost flops ([llength $flops] before, [llength $order] after)"
    }

    # Hops on one leaf and hop length, before and after
    foreach {key sequence} [list before $flops after $order] {
        set same 0
        foreach launch [lrange $sequence 0 end-1] capture [lrange $sequence 1 end] {
            if {[[$launch findITerm CLK] getNet] eq [[$capture findITerm CLK] getNet]} {
                incr same
            }
        }
        dict set counts $key $same
        dict set hop_lengths $key [chain_length [lmap flop $sequence {chain_center $flop}]]
        dict incr totals $key $same
        dict incr totals length_$key [dict get $hop_lengths $key]
    }
    dict incr totals hops [expr {[llength $order] - 1}]
    puts [format "scan reorder: chain %2d %-7s %4d flops %3d leaves, hops on one leaf %4d -> %4d, hops %6.0f -> %6.0f um" \
        $i $domain [llength $order] [dict size $leaves] [dict get $counts before] [dict get $counts after] \
        [$block dbuToMicrons [dict get $hop_lengths before]] [$block dbuToMicrons [dict get $hop_lengths after]]]

    # Connect
    # Every SI moves to the QN net of the flop before it, the first keeps the scan_in side's net and
    # the scan_out side follows the last flop.
    set net $head
    set vacated {}
    set position 0
    foreach flop $order {
        set si [$flop findITerm SI]
        if {[$si getNet] ne $net} {
            lappend vacated [$si getNet]
            $si disconnect
            $si connect $net
        }
        lappend map_lines "$i $position [string map {\\\[ \[ \\\] \]} [$flop getName]]"
        incr position
        set net [[$flop findITerm QN] getNet]
    }
    if {[$tail getNet] ne $net} {
        lappend vacated [$tail getNet]
        $tail disconnect
        $tail connect $net
    }
    lappend lengths $i [llength $order] $domain

    # Buffers that drove only a moved scan input now drive nothing and are removed.
    foreach net $vacated {
        while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
            set driver [chain_driver $net]
            if {$driver eq "" || ![chain_buffer [$driver getInst]]} {
                break
            }
            set inst [$driver getInst]
            set input [$inst findITerm A]
            set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            dict incr totals removed
            set net $next
        }
    }
}

puts [format "scan reorder: hops on one leaf %d -> %d of %d, hop length %.0f -> %.0f um, %d buffers left idle and removed" \
    [dict get $totals before] [dict get $totals after] [dict get $totals hops] \
    [$block dbuToMicrons [dict get $totals length_before]] [$block dbuToMicrons [dict get $totals length_after]] \
    [dict get $totals removed]]

# Chain map for the shift simulation
set map_file [file join $::env(RESULTS) scan_chains.map]
set stream [open $map_file w]
puts $stream "# Generated by flow/lib/scan_reorder.tcl: chain, position from scan_in, instance as named in the netlist"
foreach {i length domain} $lengths {
    puts $stream "# chain $i $domain $length"
}
puts $stream [join $map_lines \n]
close $stream
puts "scan reorder: chain map written to $map_file"

estimate_parasitics -placement
