# Hurley-SOVA detector lane, the hardened partition of the four-lane derivative: sign-off
# configuration of its implementation. The lane is tested where it stands, by the top level's
# bench on the derivative's sources (build/x4/src, written by make).
include = "signoff/sova_lane.limits.toml"
design = "designs/sova_lane.json"
patience = 2

[files]
synth = "build/x4/lane/synth/sova_lane.v"
def = "build/x4/lane/flow/final.def"
gds = "build/x4/lane/flow/final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# the coefficient table's memory, in the top level's RTL that the bench runs around the lane
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/sova_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sova_lane/shift.sdc"]

# Port budgets: the time that the top level takes outside the lane, by pin group, derived from
# the top level's routed layout in the specification (Timing across the levels). The lane's SDC
# gives the same values, and a check of the project's own holds them to the top level's timing.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "feed_data*"             # from the feed stages in the hub, over the neighbouring lane for lanes 0 and 3
modes = ["func"]
input_ns = [0.0, 0.430]

[[timing.port]]
name = "feed_credit"            # to the feed stages, lane 3 the furthest
modes = ["func"]
output_ns = [-0.010, 0.490]

[[timing.port]]
name = "busy"
modes = ["func"]
output_ns = [-0.010, 0.490]

[[timing.port]]
name = "dec_*"                  # result stages that need the outputs held up to 39 ps past the lane's clock (lane 0, SS)
modes = ["func"]
output_ns = [-0.050, 0.400]

[[timing.port]]
name = "seg_*"
modes = ["func"]
output_ns = [-0.050, 0.400]

[[timing.port]]
name = "scan_in*"               # from the chain registers in the top level's west column
modes = ["func"]
input_ns = [0.0, 0.590]

[[timing.port]]
name = "scan_out*"              # to the chain registers in the west column
modes = ["func"]
output_ns = [0.0, 0.660]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched to the scan ports after the first global placement"

[power]
workload = "test=workload"
