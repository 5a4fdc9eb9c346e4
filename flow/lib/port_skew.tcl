# Port registers late on the tree
# A port register whose clock arrives more than port_skew_limit after the mean of its clock's
# registers at the slow corner gets the buffer that drives its clock pin one size up, for up to
# four rounds, and where that buffer is at the largest size, the register moves to the net ahead
# of it. The parent times every port from the mean arrival. After a swap the rounds here
# read the latest register up to 8 ps later than sign-off does (g22-04), so only sign-off's
# figure is reported.

source flow/lib/clock_report.tcl

# The ECO times scan_en as a signal, which makes every scan flop a port register, so it is held
# low here as in the functional mode.
set_case_analysis 0 [get_ports scan_en]

set skew_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set port_registers [path_registers [concat [all_paths 1 -from [all_inputs -no_clocks]] \
                                            [all_paths 100 -to [all_outputs]]]]
set skew_resized {}
set skew_lines {}
set skew_rehung {}
for {set round 1} {$round <= 4} {incr round} {
    set late_drivers {}
    set late_pins [dict create]
    set worst 0.0
    dict for {clock pins} $port_registers {
        set members {}
        foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
            if {![get_property [get_property $pin instance] is_macro]} {
                lappend members $pin
            }
        }
        set mean [mean_arrival $members slow]
        foreach pin $pins {
            set late [expr {[clock_arrival $pin slow] - $mean}]
            set worst [expr {max($worst, $late)}]
            if {$late > $port_skew_limit} {
                set driver [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
                lappend late_drivers $driver
                dict lappend late_pins $driver [sta::sta_to_db_pin $pin]
            }
        }
    }
    lappend skew_lines [format "port skew round %d: latest port register %.1f ps after its clock's mean" \
        $round $worst]
    if {[llength $late_drivers] == 0} {
        break
    }
    foreach driver [lsort -unique $late_drivers] {
        set index [lsearch -exact $skew_sizes [[$driver getMaster] getName]]
        if {$index < 0 || $index == [llength $skew_sizes] - 1} {
            # A leaf buffer at the largest size hands its late port registers to the net that
            # drives it, one level up the branch.
            set input [$driver findITerm A]
            if {$index < 0 || $input eq "NULL" || [$input getNet] eq "NULL"} {
                lappend skew_lines "  [$driver getName] ([[$driver getMaster] getName]) cannot go up"
                continue
            }
            foreach clock_pin [dict get $late_pins $driver] {
                $clock_pin disconnect
                $clock_pin connect [$input getNet]
                lappend skew_rehung [$clock_pin getInst]
                lappend skew_lines "  [[$clock_pin getInst] getName] from [$driver getName] to [[$input getNet] getName]"
            }
            continue
        }
        set bigger [lindex $skew_sizes [expr {$index + 1}]]
        lappend skew_lines "  [$driver getName] [[$driver getMaster] getName] -> $bigger"
        $driver swapMaster [[ord::get_db] findMaster $bigger]
        lappend skew_resized $driver
    }
}
unset_case_analysis [get_ports scan_en]
