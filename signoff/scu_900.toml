# Sign-off configuration of the scu block at release 2.2: a new layout of the 900 MHz grade that
# recovers power and area, with the function, outline and pins of release 2.1. The limits are the
# specification's. The layout's folder is a variable, so that a trial run can be measured with
# -D layout=FOLDER and an --out of its own.
include = ["signoff/scu_900.limits.toml", "signoff/scu.common.toml"]
design = "designs/scu_900.json"

[vars]
layout = "build/scu22"

[files]
synth = "$layout/scu/synth.v"
def = "$layout/scu/final.def"
gds = "$layout/scu/scu.gds"

# The grade's constraints, with the 50 ps between the clock pins from the first run
[[mode]]
name = "func"
sdc = ["constraints/scu_900_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scu_900_shift.sdc"]

# A chip takes the 2.2 GDS on the site of release 2.1, whose ports, pins and outline are those of
# release 1.2. make signoff builds the 1.2 layout anyway.
[frozen]
start = "build/eco12/scu/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.2 is a new layout on the ports, pins and outline of releases 1.2 to 2.1"

# Goals of the release, against release 2.1's figures (signoff-22)
# Block power on the workload at TT without the macro allowance of the limits (27.5625 mW) at most
# 29.8 mW (2.1: 32.82 mW)
[[goal]]
figure = "power_mw"
max = 57.3625

# Margins: setup at SS and hold at FF, with the 50 ps between the clock pins in the constraints
[[goal]]
figure = "setup_slack_ns"
min = 0.030

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# Clock balance at the ports: the chip balances its registers to the block's mean arrival, so each
# stays within 10 ps of release 2.1's (clk 243.8 and 149.6 ps, axi_clk 245.0 and 145.4 ps).
[[goal]]
figure = "clock_arrival_clk_func_SS_ns"
min = 0.2338
max = 0.2538

[[goal]]
figure = "clock_arrival_clk_func_FF_ns"
min = 0.1396
max = 0.1596

[[goal]]
figure = "clock_arrival_axi_clk_func_SS_ns"
min = 0.2350
max = 0.2550

[[goal]]
figure = "clock_arrival_axi_clk_func_FF_ns"
min = 0.1354
max = 0.1554

[[goal]]
figure = "port_skew_ns"
max = 0.015

# Static drop no worse than release 2.1's worst rail (VSS, 1.578%)
[[goal]]
figure = "ir_drop_pct"
max = 1.58

# Forwarding broken in one bank must fail the back-to-back run.
[[fault]]
patch = "tests/faults/forward_bank5.patch"
fails = "bench:run/test=forward2000"

# A record cut short must show in STATUS.
[[fault]]
patch = "tests/faults/short_never_set.patch"
fails = "bench:run/test=shortrec"

# Readout must not end while the stalled stream still holds records.
[[fault]]
patch = "tests/faults/readout_end_no_busy.patch"
fails = "bench:run/test=tailstall"

# One noise-map word must be written without the other.
[[fault]]
patch = "tests/faults/map_full_word.patch"
fails = "bench:run/test=tworuns"

# CLIPPED must clear at a core reset, which the STATUS read right after the reset shows.
[[fault]]
patch = "tests/faults/clipped_no_core_reset.patch"
fails = "bench:run/test=core_reset"

# The noise map's clock gates must pass every read and every write.
[[fault]]
patch = "tests/faults/map_read_gate_even.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/map_write_gate_even.patch"
fails = "bench:run/test=tworuns"

# pk_tvalid without its reset must fail the four-state reset check.
[[fault]]
patch = "tests/faults/xcheck_no_tvalid_reset.patch"
command = "make xcheck"
says = "unknown control output pk_tvalid"

# The testbench with probes bound into the bank macros and the pair clock gates: forwarding counted
# on every bank, sums checked at the macro pins, and no pair clock edge while the core is idle. The
# mutant check simulates a flattened netlist in which only macros and clock gate cells remain, so
# the probes name no signal of the design.
[[extra_bench]]
top = "scu_tb"
files = ["tb/scu_tb.sv", "tb/scu_probe_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=forward2000"]

# Fields of the peak record that the format fixes: FORMAT (1 in bit 124, 0 above), the bit above
# the centroid (below 2^22 after rounding), the top bit of the width and the two area bits above
# 2^46.
[[allow]]
what = "constant_output"
names = ["pk_tdata[127]", "pk_tdata[126]", "pk_tdata[125]", "pk_tdata[124]", "pk_tdata[87]",
         "pk_tdata[86]", "pk_tdata[39]", "pk_tdata[23]"]
reason = "the record format fixes these bits, because FORMAT is 1 and the fields never reach the others"
