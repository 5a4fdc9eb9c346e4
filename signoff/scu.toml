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
