# Hessite-SCU scan shift mode, 900 MHz grade (ps, fF)

# Clocks
# The tester drives the same 100 MHz scan clock into both clock ports.
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name axi_clk -period 10000 -waveform {0 5000} [get_ports axi_clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# Clock pin skew
# The tester's clock reaches clk and axi_clk through the chip's two clock branches, so the pins
# can be 50 ps apart in shift as well. The figures are those of the functional mode.
set_clock_uncertainty -setup 110 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 80 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 58 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 58 -from [get_clocks axi_clk] -to [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan_en is held high for the whole shift, which selects the scan input of every flop and opens
# every clock gate.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] scu_io.sdc]

# Scan ports
# A quarter of the 10 ns shift period is left on each side for the chip's pads and the tester.
set_input_delay {*}$core_clock -max 2500 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 2500 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]
