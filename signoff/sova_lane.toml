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

# Port budgets: the time that the top level takes outside the lane, set from the top level's
# placement. A check of the project's own holds them to the top level's timing.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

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
