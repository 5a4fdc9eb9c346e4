# Hessite-SCU limits of the 900 MHz grade (release 2.0), from the specification
kind = "block"
kit = "asap7"

# Planned size, corrected after trial synthesis, is about 25,000 cells
# at nine smoothing taps; this is a ceiling at twice that.
cells = 50000

[limits]
ir_drop_pct = 2.0

# Static drop is judged with these macro powers added: the specification's
# 3 mW a bank and 0.5 mW for the noise map at 800 MHz, scaled to 900 MHz.
[power]
macro_mw.fakeram7_2048x39 = 3.375
macro_mw.fakeregfile_128x64 = 0.5625

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock, 900 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

# AXI clock, 450 MHz, divided by two from the core clock outside the block
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.060]

# Scan shift drives both clock ports at 100 MHz.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# ADC samples and record strobe
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Raw record bus
[[timing.port]]
name = "raw_in*"
modes = ["func"]
input_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "raw_out*"
modes = ["func"]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Peak stream
[[timing.port]]
name = "pk_tready"
modes = ["func"]
input_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "pk_*"
modes = ["func"]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# AXI4-Lite register port
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Readout throughput: cycles from the first to the last peak record of a
# spectrum with peaks at both ends. Four bins a cycle give at most 4,096;
# the lower bound holds the measurement to the whole spectrum.
[[goal]]
figure = "bench_readout_cycles"
min = 4000
max = 4096

# The outline of the 800 MHz grade, frozen at RTL freeze: die 276.912 x
# 231.660 um (core 272.592 x 227.340 um, 1.199:1, with a 2.16 um margin),
# sized from the routed area at 53% utilization. The faster grade takes the
# same site in the chip, so the band holds the die to that outline.
[[goal]]
figure = "die_area_um2"
min = 64140
max = 64160
