# Sign-off of the shard partition, placed eight times in the top
include = "signoff/mfib_shard.limits.toml"
design = "designs/mfib_shard.json"

[files]
synth = "build/flow/mfib_shard/results/asap7/mfib_shard/base/1_2_yosys.v"
odb = "build/flow/mfib_shard/results/asap7/mfib_shard/base/6_final.odb"
gds = "build/flow/mfib_shard/results/asap7/mfib_shard/base/6_final.gds"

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

# Pin order table, written from the final database by make handoff-pins
[[rebuilt]]
committed = "doc/pins/mfib_shard.csv"
built = "build/handoff/base/mfib_shard/mfib_shard_pins.csv"
