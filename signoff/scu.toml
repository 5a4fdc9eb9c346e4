# Sign-off configuration of the scu block; the limits are the specification's.
include = "signoff/scu.limits.toml"
design = "design.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flow/scu/synth.v"
def = "build/flow/scu/detail_place.def"

[[mode]]
name = "func"
sdc = ["constraints/scu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scu_shift.sdc"]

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
