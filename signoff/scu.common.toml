# Sign-off settings that the scu configurations share: the macros, scan, the ports that the limits
# leave out and the listed structures. Faults, the extra bench and the record's constant bits follow
# the RTL that each configuration signs off, so they stand in its own file.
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
