# Sign-off of the top, with the eight shards as hardened blocks
include = ["signoff/mfib.limits.toml", "signoff/mfib.settings.toml"]

# Build folders, for runs on another build: -D top_build=... -D shard_build=...
# The frozen top is the variant eco8, which make top-eco writes from the routed
# base variant in seven rounds and a Vt stage (-D top_variant=base reads the routed top before its ECO).
[vars]
top_build = "build/flow_top"
top_variant = "eco8"
shard_build = "build/flow/mfib_shard"

[files]
synth = "$top_build/results/asap7/mfib/base/1_2_yosys.v"
odb = "$top_build/results/asap7/mfib/$top_variant/6_final.odb"
gds = "$top_build/results/asap7/mfib/$top_variant/6_final.gds"

[[macro]]
name = "mfib_shard"
lef = "$top_build/shard/mfib_shard.lef"
gds = "$shard_build/results/asap7/mfib_shard/eco/6_final.gds"
lib = { slow = "$top_build/shard/mfib_shard_slow.lib", typical = "$top_build/shard/mfib_shard_typical.lib", fast = "$top_build/shard/mfib_shard_fast.lib" }

# Pin order table, written from the final database by make handoff-pins
[[rebuilt]]
committed = "doc/pins/mfib.csv"
built = "build/handoff/$top_variant/mfib/mfib_pins.csv"
