# Hessite-SCU functional mode, release 1.1: the 1.0 constraints with the clock pins apart (ps, fF)

source [file join [file dirname [info script]] .. .. constraints scu_func.sdc]

# Clock pin skew
# The chip may deliver clk and axi_clk up to 50 ps apart, either one first. The crossing paths sit
# inside the block and do not show in its timing models, so they carry that skew as inter-clock
# uncertainty. An inter-clock figure replaces the capturing clock's own on those paths, so it is
# given as that figure (setup 30 ps on clk, 60 ps on axi_clk, hold 8 ps) plus 50 ps.
set_clock_uncertainty -setup 110 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 80 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 58 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 58 -from [get_clocks axi_clk] -to [get_clocks clk]
