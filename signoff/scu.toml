# Sign-off configuration of the scu block at release 1.2: the clipped-sample counter and the spare
# cells added by ECO to the routed 1.1 layout. The limits are the specification's.
include = ["signoff/scu.limits.toml", "signoff/scu.common.toml", "signoff/scu_frozen.toml"]
design = "design.json"

[files]
synth = "build/flow/scu/synth.v"
def = "build/eco12/scu/final.def"
gds = "build/eco12/scu/scu.gds"

# The release 1.1 constraints, with the 50 ps between the clock pins
[[mode]]
name = "func"
sdc = ["eco/constraints/scu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/constraints/scu_shift.sdc"]

# No cell of the 1.1 layout moves. The clock tree gains the new registers as sinks.
[frozen]
start = "build/base/eco/scu/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

[[goal]]
figure = "cells_moved"
max = 0

# The ECO's size, recorded so that a later run that changes it shows in the record check
[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "nets_rerouted"

# The RTL of release 1.2 is the copy that eco/rtl20.patch gives back from the head's, so its faults
# are the head's patches moved onto the copy (make release12-faults). Its records carry FORMAT 0,
# which the testbench checks when RECORD_FORMAT is 0.

# Forwarding broken in one bank must fail the back-to-back run.
[[fault]]
patch = "tests/faults/release12/forward_bank5.patch"
fails = "bench:run/test=forward2000"

# A record cut short must show in STATUS.
[[fault]]
patch = "tests/faults/release12/short_never_set.patch"
fails = "bench:run/test=shortrec"

# Readout must not end while the stalled stream still holds records.
[[fault]]
patch = "tests/faults/release12/readout_end_no_busy.patch"
fails = "bench:run/test=tailstall"

# One noise-map word must be written without the other.
[[fault]]
patch = "tests/faults/release12/map_full_word.patch"
fails = "bench:run/test=tworuns"

# pk_tvalid without its reset must fail the four-state reset check.
[[fault]]
patch = "tests/faults/release12/xcheck_no_tvalid_reset.patch"
command = "make xcheck XCHECK_RTL_LIST=build/rtl20/files.f"
says = "unknown control output pk_tvalid"

# The testbench with probes bound into the bank macros and the pair clock gates: forwarding counted
# on every bank, sums checked at the macro pins, and no pair clock edge while the core is idle. The
# mutant check simulates a flattened netlist in which only macros and clock gate cells remain, so
# the probes name no signal of the design.
[[extra_bench]]
top = "scu_tb"
files = ["tb/scu_tb.sv", "tb/scu_probe_tb.sv"]
defines = { RECORD_FORMAT = "0" }
timescale = "1ns/1ps"
plusargs = ["+test=forward2000"]

# Fields of the peak record that the format fixes at zero: the top byte, the bit above the
# centroid (below 2^22 after rounding), the top bit of the width and the two area bits above 2^46.
[[allow]]
what = "constant_output"
names = ["pk_tdata[127]", "pk_tdata[126]", "pk_tdata[125]", "pk_tdata[124]", "pk_tdata[123]",
         "pk_tdata[122]", "pk_tdata[121]", "pk_tdata[120]", "pk_tdata[87]", "pk_tdata[86]",
         "pk_tdata[39]", "pk_tdata[23]"]
reason = "the record format fixes these bits at zero, because the fields never reach them"
