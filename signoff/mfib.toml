# Sign-off of the top, with the eight shards as hardened blocks
include = "signoff/mfib.limits.toml"
design = "designs/mfib.json"
patience = 4

[files]
synth = "build/flow_top/results/asap7/mfib/base/1_2_yosys.v"
odb = "build/flow_top/results/asap7/mfib/base/6_final.odb"
gds = "build/flow_top/results/asap7/mfib/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "mfib_shard"
lef = "build/flow_top/shard/mfib_shard.lef"
gds = "build/flow/mfib_shard/results/asap7/mfib_shard/base/6_final.gds"
lib = { slow = "build/flow_top/shard/mfib_shard_slow.lib", fast = "build/flow_top/shard/mfib_shard_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/mfib.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mfib_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
