# Hold buffers of timing repair and the ECO, by the end they serve. Each buffer's output is
# followed through further buffers and inverters to the register, logic and macro pins that it
# reaches, and the buffer counts once, for the first class that those pins give in the order
# below. Buffers whose chain starts at an input port are counted as well.

proc is_repeater {inst} {
    set inputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            incr inputs
        }
    }
    return [expr {$inputs == 1 && [$inst findITerm CLK] eq "NULL"}]
}

proc hold_buffer_ends {inst {depth 0}} {
    if {$depth > 8} {
        return other
    }
    set ends {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        foreach load [$net getITerms] {
            if {[$load isOutputSignal] || [$load getInst] eq $inst} {
                continue
            }
            set load_inst [$load getInst]
            if {[[$load_inst getMaster] isBlock]} {
                lappend ends macro
            } elseif {[is_repeater $load_inst]} {
                lappend ends {*}[hold_buffer_ends $load_inst [expr {$depth + 1}]]
            } elseif {[$load_inst findITerm CLK] ne "NULL" || [$load_inst findITerm ENA] ne "NULL"} {
                lappend ends [[$load getMTerm] getName]
            } else {
                lappend ends logic
            }
        }
        if {[llength [$net getBTerms]] > 0} {
            lappend ends port
        }
    }
    return $ends
}

proc hold_buffer_start {inst {depth 0}} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return port
                }
            }
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal] && [is_repeater [$driver getInst]] && $depth < 8} {
                    return [hold_buffer_start [$driver getInst] [expr {$depth + 1}]]
                }
            }
        }
    }
    return logic
}

proc report_hold_buffers {file} {
    set classes {macro "macro input" SI "scan input" D "data input" ENA "clock gate enable" \
                 port "output port" logic "logic input" other "other"}
    set counts [dict create]
    set from_port 0
    set total 0
    set area 0.0
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {![regexp {^(eco_)?hold} [$inst getName]]} {
            continue
        }
        incr total
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set ends [hold_buffer_ends $inst]
        set class other
        foreach key [dict keys $classes] {
            if {$key in $ends} {
                set class $key
                break
            }
        }
        dict incr counts $class
        if {[hold_buffer_start $inst] eq "port"} {
            incr from_port
        }
    }
    set stream [open $file w]
    puts $stream [format "hold buffers %d, %.1f um2" $total $area]
    dict for {key label} $classes {
        puts $stream [format "  %-18s %6d" $label [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]]
    }
    puts $stream [format "  %-18s %6d" "from an input port" $from_port]
    close $stream
}
