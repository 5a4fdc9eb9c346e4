# Hessite-SCU functional mode for the timing views of the 900 MHz grade (ps, fF)

# The timing model writer counts the driving cell of the clock port into every arc, about 25 ps on
# this kit. The functional constraints are therefore read with set_driving_cell turned into a no-op,
# and the parent puts its own drivers on the ports.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] scu_900_func.sdc]
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell

# The 50 ps between the clock pins is taken out again, because a parent that times the block flat
# has the real skew in its own clock arrivals. The crossings take the capturing clock's own figures.
set_clock_uncertainty -setup 60 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 30 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 8 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 8 -from [get_clocks axi_clk] -to [get_clocks clk]
