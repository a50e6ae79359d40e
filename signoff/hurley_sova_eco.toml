# Hurley-SOVA write-verify detector, release 1.1: sign-off configuration of the first-error ECO
# on release 1.0's routed layout. The design is the patched copy that make writes to
# build/eco/src (eco/*.patch); the limits are the same locked file as release 1.0's.
include = "signoff/hurley_sova.limits.toml"
name = "hurley_sova-eco"
design = "build/eco/src/design.json"
patience = 2

# aclk is a phase-aligned divide by two of clk, made outside the block
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/eco/synth/hurley_sova.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

# Release 1.0's routed layout after its timing ECO stage is the start. The ECO adds cells in
# free sites and joins its new flops to the clock leaves of their neighbours, so the tree
# changes only by those sinks.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_grading.u_grader.first_*", "u_grading.u_verdict_queue.first_entry*", "u_grading.u_verdict_queue.out_first*"]
reason = "the first-error field's new flops (the grader's positions, candidates, minima and found flags, the queue's entries and output register) are added sinks of existing clock leaves"

# Bounds of the ECO, set from the patch script's estimate of the patched logic: 177 flops,
# 382 gates and 3 port buffers (562 cells), and some 870 nets whose pins change; repair and the
# router's moves of neighbouring wires are allowed for. Slack may fall at most 5 ps below
# release 1.0's signed-off +14.2 ps setup (SS) and +9.2 ps hold (FF), in every mode.
[[goal]]
figure = "cells_added"
max = 650

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1100

[[goal]]
figure = "setup_slack_ns"
min = 0.0092

[[goal]]
figure = "hold_slack_ns"
min = 0.0042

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
