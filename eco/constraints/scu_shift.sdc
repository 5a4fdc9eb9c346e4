# Hessite-SCU scan shift mode, release 1.1: the 1.0 constraints with the clock pins apart (ps, fF)

source [file join [file dirname [info script]] .. .. constraints scu_shift.sdc]

# Clock pin skew
# The tester's clock reaches clk and axi_clk through the chip's two clock branches, so the pins
# can be 50 ps apart in shift as well. The figures are those of the functional mode.
set_clock_uncertainty -setup 110 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 80 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 58 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 58 -from [get_clocks axi_clk] -to [get_clocks clk]
