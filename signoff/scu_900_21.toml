# Sign-off configuration of the scu block at release 2.1, as released: the run-quality flags, a
# metal-only ECO of the release 2.0 layout of the 900 MHz grade. Its RTL is the copy in build/rtl21
# that eco/rtl21.patch gives back from the head's. The limits are the specification's.
include = ["signoff/scu_900.limits.toml", "signoff/scu.common.toml"]
design = "designs/scu_900_21.json"

[files]
synth = "build/scu21/scu/synth.v"
def = "build/eco21/scu/final.def"
gds = "build/eco21/scu/scu.gds"

# The grade's constraints, with the 50 ps between the clock pins from the first run
[[mode]]
name = "func"
sdc = ["constraints/scu_900_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scu_900_shift.sdc"]

# A metal-only change: the cells, fill and clock tree of release 2.0 stay where they are, and so do
# the masks from V5 up. The ports, their pins and the outline are those of release 1.2, which 2.0
# kept.
[frozen]
start = "build/scu900/scu/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 2.1 changes only the wires and vias from M1 to M5 of the 2.0 layout"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The ECO's size, recorded so that a later run that changes it shows in the record check
[[goal]]
figure = "nets_rerouted"

# The RTL of release 2.1 is the copy that eco/rtl21.patch gives back from the head's, so its faults
# are the head's patches moved onto the copy (make release21-faults).

# Forwarding broken in one bank must fail the back-to-back run.
[[fault]]
patch = "tests/faults/release21/forward_bank5.patch"
fails = "bench:run/test=forward2000"

# A record cut short must show in STATUS.
[[fault]]
patch = "tests/faults/release21/short_never_set.patch"
fails = "bench:run/test=shortrec"

# Readout must not end while the stalled stream still holds records.
[[fault]]
patch = "tests/faults/release21/readout_end_no_busy.patch"
fails = "bench:run/test=tailstall"

# One noise-map word must be written without the other.
[[fault]]
patch = "tests/faults/release21/map_full_word.patch"
fails = "bench:run/test=tworuns"

# CLIPPED must clear at a core reset, which the STATUS read right after the reset shows.
[[fault]]
patch = "tests/faults/release21/clipped_no_core_reset.patch"
fails = "bench:run/test=core_reset"

# pk_tvalid without its reset must fail the four-state reset check.
[[fault]]
patch = "tests/faults/release21/xcheck_no_tvalid_reset.patch"
command = "make xcheck XCHECK_RTL_LIST=build/rtl21/files.f"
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
