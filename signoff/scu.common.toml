# Sign-off settings that the scu configurations share: the macros, scan, faults, the extra bench,
# the ports that the limits leave out and the listed structures.
related_clocks = [["clk", "axi_clk"]]

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/macros/fakeram7_2048x39.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# Scan chains are stitched after placement, so the RTL has the scan ports but no chains.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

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

# The testbench with probes bound into the bank macros and the pair clock gates: forwarding counted
# on every bank, sums checked at the macro pins, and no pair clock edge while the core is idle. The
# mutant check simulates a flattened netlist in which only macros and clock gate cells remain, so
# the probes name no signal of the design.
[[extra_bench]]
top = "scu_tb"
files = ["tb/scu_tb.sv", "tb/scu_probe_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=forward2000"]

# Ports that the locked limits leave out, held to the budgets that the SDC gives them.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "axi_rst_n"
modes = ["func"]
input_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.450]
load_ff = 5.0

[[timing.port]]
name = "*clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# pk_tvalid without its reset must fail the four-state reset check.
[[fault]]
patch = "tests/faults/xcheck_no_tvalid_reset.patch"
command = "make xcheck"
says = "unknown control output pk_tvalid"

# Fields of the peak record that the format fixes at zero: the top byte, the bit above the
# centroid (below 2^22 after rounding), the top bit of the width and the two area bits above 2^46.
[[allow]]
what = "constant_output"
names = ["pk_tdata[127]", "pk_tdata[126]", "pk_tdata[125]", "pk_tdata[124]", "pk_tdata[123]",
         "pk_tdata[122]", "pk_tdata[121]", "pk_tdata[120]", "pk_tdata[87]", "pk_tdata[86]",
         "pk_tdata[39]", "pk_tdata[23]"]
reason = "the record format fixes these bits at zero, because the fields never reach them"

# The slave answers OKAY or SLVERR only, so the low bit of each response is always zero.
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "OKAY (00) and SLVERR (10) are the only responses, so bit 0 is always 0"

# Registers are 32-bit words, so the byte offset within a word is not decoded.
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[1]", "s_axi_awaddr[0]", "s_axi_araddr[1]", "s_axi_araddr[0]"]
reason = "every access is a whole 32-bit word and the interface ignores address bits 1:0"
