# Hessite-SCU clock trees, first version: clk and axi_clk from the north pins, rooted in the strip

set layout [ord::get_db_block]

# Tree cells and wires
# The trunks run on M5, whose resistance is far below the platform's estimate for clock wires.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root BUFx12f_ASAP7_75t_L
set_wire_rc -clock -layer M5

# Macro clock pins
# The tree builder would put the macros on a tree of their own, clocked well ahead of their
# registers. Their clock pins leave the net for the build and then join the leaf net of the pin
# register nearest to them, so that each bank takes its clock from the branch of its own pin
# registers at a short wire. Names are matched without escapes and synthesis's tags ($_DFF_P_).
set macro_clock_peers {}
for {set pair 0} {$pair < 4} {incr pair} {
    for {set group 0} {$group < 2} {incr group} {
        set prefix "g_pair\\\[$pair\\\].u_bank_pair"
        set peers [lmap register {ram_ce ram_we ram_addr} {string cat $prefix.$register "\\\[$group\\\]*"}]
        lappend macro_clock_peers [list "$prefix.g_bank\\\[$group\\\].u_ram.u_macro" clk $peers]
    }
}
lappend macro_clock_peers {u_noise_map.u_macro rclk {u_run_ctrl.map_ren u_run_ctrl.map_raddr*}}
lappend macro_clock_peers {u_noise_map.u_macro wclk {u_axi_regs.map_wen_q}}

set plain_names {}
foreach inst [$layout getInsts] {
    lappend plain_names [list [string map {\\ {}} [regsub {\$[^$]*$} [$inst getName] {}]] $inst]
}

set parked {}
foreach entry $macro_clock_peers {
    lassign $entry macro pin patterns
    set macro_inst [lindex [lsearch -inline -index 0 $plain_names $macro] 1]
    set macro_pin [$macro_inst findITerm $pin]
    set pin_box [$macro_pin getBBox]
    set nearest ""
    foreach pattern $patterns {
        foreach match [lsearch -all -inline -glob -index 0 $plain_names $pattern] {
            set box [[lindex $match 1] getBBox]
            set distance [expr {abs([$box xCenter] - [$pin_box xCenter]) + abs([$box yCenter] - [$pin_box yCenter])}]
            if {$nearest eq "" || $distance < [lindex $nearest 1]} {
                set nearest [list [lindex $match 1] $distance]
            }
        }
    }
    if {$nearest eq ""} {
        error "no register for the clock of $macro/$pin"
    }
    lappend parked [list $macro_pin [lindex $nearest 0]]
    $macro_pin disconnect
}

clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers -sink_clustering_enable \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40
repair_clock_nets

foreach entry $parked {
    lassign $entry macro_pin peer
    $macro_pin connect [[$peer findITerm CLK] getNet]
}

# Constraints behind the tree
# Port budgets now count from the mean arrival at the registers, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc_func
