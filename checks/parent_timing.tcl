# Port timing of the hand-off views at a parent, compared with the routed netlist

set top $::env(BLOCK)
set views $::env(VIEWS)
set corner $::env(CORNER)
set mode $::env(MODE)
set work $views/logs
if {[info exists ::env(PARENT_OUT)]} {
    set work $::env(PARENT_OUT)
}
set tolerance 5.0
file mkdir $work
source flow/$top/setup.tcl

# One corner a session, since a second corner loaded would give the fast model slow arcs
foreach lib $slow_libs {
    read_liberty [string map [list _SS_ _${corner}_] $lib]
}

# Design
# In model mode the block is one instance of its timing model in a parent that passes every port
# straight through, as a parent that abuts the block sees it.
if {$mode eq "netlist"} {
    read_verilog $views/$top.v
    link_design $top
    read_spef $views/$top.spef
} elseif {$mode eq "model"} {
    read_liberty $views/${top}_$corner.lib
    set stream [open $views/$top.v]
    set netlist [read $stream]
    close $stream
    set declarations {}
    set connections {}
    foreach {line direction range name} [regexp -all -inline -line \
            {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $netlist] {
        lappend declarations "  $direction $range$name;"
        lappend connections ".$name\($name\)"
    }
    set names [lmap connection $connections {regexp -inline {\w+} $connection}]
    set wrapper $work/${top}_parent.v
    set stream [open $wrapper w]
    puts $stream "module ${top}_parent ([join $names {, }]);"
    puts $stream [join $declarations \n]
    puts $stream "  $top u_block ([join $connections {, }]);"
    puts $stream "endmodule"
    close $stream
    read_verilog $wrapper
    link_design ${top}_parent
} else {
    error "MODE must be netlist or model, not $mode"
}

# Parent constraints
# The budgets are the specification's, counted from the clock edge at the block's pins, because
# a parent balances its own registers to the clock pins of the block.
# CLOCK_SDC takes the periods of a grade from its functional constraints instead of 800 MHz.
if {[info exists ::env(CLOCK_SDC)]} {
    set stream [open $::env(CLOCK_SDC)]
    set sdc [read $stream]
    close $stream
    foreach clock {clk axi_clk} {
        if {![regexp -line "^\\s*create_clock\\s+-name\\s+$clock\\s+-period\\s+(\\S+)" $sdc -> period]} {
            error "no create_clock for $clock in $::env(CLOCK_SDC)"
        }
        create_clock -name $clock -period $period -waveform [list 0 [expr {$period / 2.0}]] \
            [get_ports $clock]
        puts [format "%s %s period: %s %.1f ps" $mode $corner $clock $period]
    }
} else {
    create_clock -name clk -period 1250 -waveform {0 625} [get_ports clk]
    create_clock -name axi_clk -period 2500 -waveform {0 1250} [get_ports axi_clk]
}
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

set data_inputs [lmap port [all_inputs] {
    expr {[get_full_name $port] in {clk axi_clk} ? [continue] : $port}
}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
set_load 5 [all_outputs]

# On-chip variation
# The parent derates the block's timing model as it does its own cells. Cell-delay derates act on
# the model's clock-to-output arcs and leave its setup and hold checks, which hold the block's
# own derates, as they are.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
if {$mode eq "netlist"} {
    set macro_cells [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_128x64}]
    set_timing_derate -early 0.90 -cell_delay $macro_cells
    set_timing_derate -late 1.10 -cell_delay $macro_cells
}

# Clock insertion
# The specification's budgets count from the mean clock arrival at the block's registers, and a
# parent balances its own registers to that arrival. The model has no registers, so it takes the
# mean that the netlist run measured at the same corner.
if {$mode eq "netlist"} {
    set ::clock_tree_built 1
    source /opt/signoff/sdc.tcl
    set insertion [dict create clk [mean_clock_arrival clk] axi_clk [mean_clock_arrival axi_clk]]
} else {
    set stream [open $work/parent_netlist_$corner.txt]
    set reference [read $stream]
    close $stream
    set insertion [dict get $reference insertion]
}

# Parent built for another layout
# INSERTION_FROM names the netlist run of the layout that the parent was balanced to, and its
# insertion replaces this layout's. The netlist keeps its own mean arrival beside it, and the
# model is compared only with a netlist run at the same insertion.
if {[info exists ::env(INSERTION_FROM)]} {
    set stream [open $::env(INSERTION_FROM)]
    set parent_insertion [dict get [read $stream] insertion]
    close $stream
    if {$mode eq "netlist"} {
        set netlist_insertion $insertion
        puts [format "%s %s mean clock arrival: clk %.1f ps, axi_clk %.1f ps" $mode $corner \
            [dict get $netlist_insertion clk] [dict get $netlist_insertion axi_clk]]
    } else {
        foreach clock {clk axi_clk} {
            if {abs([dict get $insertion $clock] - [dict get $parent_insertion $clock]) > 0.05} {
                error "the netlist run in $work was timed at another $clock insertion than $::env(INSERTION_FROM)"
            }
        }
    }
    set insertion $parent_insertion
}
puts [format "%s %s insertion: clk %.1f ps, axi_clk %.1f ps" $mode $corner \
    [dict get $insertion clk] [dict get $insertion axi_clk]]

proc budget {clock direction delay ports} {
    set latency [dict get $::insertion $clock]
    if {$direction eq "input"} {
        set_input_delay -clock $clock -max [expr {$delay + $latency}] $ports
        set_input_delay -clock $clock -min $latency $ports
    } else {
        set_output_delay -clock $clock -max [expr {$delay - $latency}] $ports
        set_output_delay -clock $clock -min [expr {-$latency}] $ports
    }
}
budget clk input 450 [get_ports {adc_* raw_in* rst_n scan_in* scan_en}]
budget clk output 450 [get_ports {raw_out* scan_out*}]
budget clk input 550 [get_ports pk_tready]
budget clk output 550 [get_ports -filter "direction == output" pk_*]
budget axi_clk input 1000 [get_ports -filter "direction == input" s_axi_*]
budget axi_clk output 1000 [get_ports -filter "direction == output" s_axi_*]
budget axi_clk input 1000 [get_ports axi_rst_n]

# Worst slack of each port group
set groups [list \
    adc_raw_in from [get_ports {adc_* raw_in*}] \
    raw_out to [get_ports raw_out*] \
    stream_ready from [get_ports pk_tready] \
    stream_out to [get_ports -filter "direction == output" pk_*] \
    axi_in from [get_ports -filter "direction == input" s_axi_*] \
    axi_out to [get_ports -filter "direction == output" s_axi_*] \
    resets from [get_ports {rst_n axi_rst_n}]]
set results {}
foreach {group side ports} $groups {
    foreach delay {max min} {
        set paths [find_timing_paths -$side $ports -path_delay $delay -group_path_count 1]
        if {[llength $paths] == 0} {
            error "no $delay path for port group $group"
        }
        set worst [lindex $paths 0]
        foreach path $paths {
            if {[get_property $path slack] < [get_property $worst slack]} {
                set worst $path
            }
        }
        set slack [expr {[get_property $worst slack]}]
        dict set results $group $delay $slack
        puts [format "%s %-5s %-13s %-3s %8.1f ps  %s" $mode $corner $group $delay $slack \
            [get_full_name [get_property $worst endpoint]]]
    }
}

set stream [open $work/parent_${mode}_$corner.txt w]
if {[info exists netlist_insertion]} {
    puts $stream [dict merge $results [dict create insertion $insertion netlist_insertion $netlist_insertion]]
} else {
    puts $stream [dict merge $results [dict create insertion $insertion]]
}
close $stream

# Comparison
# The model passes when no group's slack is more than the tolerance better than the netlist's,
# since an optimistic view hides misses at the parent, and when no slack is negative.
if {$mode eq "model"} {
    set failures 0
    dict for {group slacks} $results {
        foreach delay {max min} {
            set model [dict get $slacks $delay]
            set netlist [dict get $reference $group $delay]
            set difference [expr {$model - $netlist}]
            set ok [expr {$difference <= $tolerance && $model >= 0}]
            puts [format "%s parent_%s_%s_%s: model %.1f ps, netlist %.1f ps, difference %+.1f ps (at most %+.1f)" \
                [expr {$ok ? "PASS" : "FAIL"}] $corner $group $delay $model $netlist $difference $tolerance]
            if {!$ok} {
                incr failures
            }
        }
    }
    set differences {}
    dict for {group slacks} $results {
        foreach delay {max min} {
            lappend differences [expr {[dict get $slacks $delay] - [dict get $reference $group $delay]}]
        }
    }
    set largest [tcl::mathfunc::max {*}$differences]
    puts [format "parent timing %s: %d port groups at setup and hold, model at most %+.1f ps from the netlist, %d failing" \
        $corner [dict size $results] $largest $failures]
    if {$failures} {
        error "$failures port groups of the $corner view are optimistic or failing at the parent"
    }
}
