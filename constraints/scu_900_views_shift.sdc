# Hessite-SCU scan shift mode for the timing views of the 900 MHz grade (ps, fF)

source [file join [file dirname [info script]] scu_900_shift.sdc]

# The 50 ps between the clock pins is taken out again, as in the functional view, because a parent
# that times the block flat has the real skew in its own clock arrivals. The crossings take the
# capturing clock's own figures.
set_clock_uncertainty -setup 60 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 30 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 8 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 8 -from [get_clocks axi_clk] -to [get_clocks clk]
