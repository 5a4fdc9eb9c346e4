# Hessite-SCU functional mode (ps, fF)

# Clocks
# axi_clk is divided by two outside and its rising edges fall on every second clk edge, so both
# start at 0 and crossings are timed at one core period.
create_clock -name clk -period 1250 -waveform {0 625} [get_ports clk]
create_clock -name axi_clk -period 2500 -waveform {0 1250} [get_ports axi_clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan_en is held low in functional mode, which keeps every scan flop on its data input and
# leaves the clock gates to their functional enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] scu_io.sdc]

# Scan ports
# They carry no data in this mode. They take the core pins' budget so that the chain ends are
# timed and stay near their pins.
set_input_delay {*}$core_clock -max 450 [get_ports {scan_in* scan_en}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$core_clock -max 450 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]
