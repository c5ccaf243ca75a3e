# Sign-off of the top, with the eight shards as hardened blocks
include = "signoff/mfib.limits.toml"
design = "designs/mfib.json"
patience = 4

# Build folders, for runs on another build: -D top_build=... -D shard_build=...
# The routed top is the variant base, or eco after make top-eco (-D top_variant=eco).
[vars]
top_build = "build/flow_top"
top_variant = "base"
shard_build = "build/flow/mfib_shard"

[files]
synth = "$top_build/results/asap7/mfib/base/1_2_yosys.v"
odb = "$top_build/results/asap7/mfib/$top_variant/6_final.odb"
gds = "$top_build/results/asap7/mfib/$top_variant/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "mfib_shard"
lef = "$top_build/shard/mfib_shard.lef"
gds = "$shard_build/results/asap7/mfib_shard/base/6_final.gds"
lib = { slow = "$top_build/shard/mfib_shard_slow.lib", typical = "$top_build/shard/mfib_shard_typical.lib", fast = "$top_build/shard/mfib_shard_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/mfib.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mfib_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, "mfib_shard/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement, which also joins each shard's chain input to the top's chains"

# The clock pin's reset is synchronized by two stages and then pipelined to the
# shards and strips, all on clk.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asynchronous reset, released through the two-stage synchronizer of mfib_reset"

[[allow]]
what = "unread_input"
names = ["req1_data[87]", "req2_data[87]", "req3_data[87]"]
reason = "bit 87 marks a configuration beat, which is honoured on pipe 0 only"

# Pin order table, written from the final database by make handoff-pins
[[rebuilt]]
committed = "doc/pins/mfib.csv"
built = "build/handoff/$top_variant/mfib/mfib_pins.csv"
