# Hurley-SOVA write-verify detector: sign-off configuration of the implementation
include = "signoff/hurley_sova.limits.toml"
design = "design.json"
patience = 2

# aclk is a phase-aligned divide by two of clk, made outside the block
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/synth/hurley_sova.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "asynchronous reset inputs, each through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the tester controls reset"

[[allow]]
what = "constant_output"
names = ["vrd_data[53]", "vrd_data[54]", "vrd_data[55]", "vrd_data[56]", "vrd_data[57]", "vrd_data[58]", "vrd_data[59]", "vrd_data[60]", "vrd_data[61]", "vrd_data[62]", "vrd_data[63]"]
reason = "reserved verdict bits, zero by the verdict format"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "byte-offset bits of the 32-bit register addresses, which the register map ignores"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first global placement"

[power]
workload = "test=workload"
