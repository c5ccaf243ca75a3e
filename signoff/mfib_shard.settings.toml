# Settings of the shard partition's sign-off, shared by its builds
design = "designs/mfib_shard.json"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/mfib_shard.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mfib_shard.sdc"]

# Boundary budgets: 300 ps outside on each side, the first allocation of the plan
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.30]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
