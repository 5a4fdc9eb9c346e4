# Hessite-SCU functional mode, 900 MHz grade (ps, fF)

# Clocks
# axi_clk is divided by two outside and its rising edges fall on every second clk edge, so both
# start at 0 and crossings are timed at one core period.
create_clock -name clk -period 1111 -waveform {0 555.5} [get_ports clk]
create_clock -name axi_clk -period 2222 -waveform {0 1111} [get_ports axi_clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# Clock pin skew
# The chip may deliver clk and axi_clk up to 50 ps apart, either one first. The crossing paths sit
# inside the block and do not show in its timing models, so they carry that skew as inter-clock
# uncertainty. An inter-clock figure replaces the capturing clock's own on those paths, so it is
# given as that figure (setup 30 ps on clk, 60 ps on axi_clk, hold 8 ps) plus 50 ps.
set_clock_uncertainty -setup 110 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 80 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 58 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 58 -from [get_clocks axi_clk] -to [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan_en is held low in functional mode, which keeps every scan flop on its data input and
# leaves the clock gates to their functional enables.
set_case_analysis 0 [get_ports scan_en]

# The port environment and budgets in ps are those of the 800 MHz grade.
source [file join [file dirname [info script]] scu_io.sdc]

# Scan ports
# They carry no data in this mode. They take the core pins' budget so that the chain ends are
# timed and stay near their pins.
set_input_delay {*}$core_clock -max 450 [get_ports {scan_in* scan_en}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$core_clock -max 450 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]
