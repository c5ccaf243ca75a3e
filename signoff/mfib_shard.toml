# Sign-off of the shard partition, placed eight times in the top
include = ["signoff/mfib_shard.limits.toml", "signoff/mfib_shard.settings.toml"]

# The frozen shard is the timing ECO (variant eco) on the routed base build
[files]
synth = "build/flow/mfib_shard/results/asap7/mfib_shard/base/1_2_yosys.v"
odb = "build/flow/mfib_shard/results/asap7/mfib_shard/eco/6_final.odb"
gds = "build/flow/mfib_shard/results/asap7/mfib_shard/eco/6_final.gds"

# Pin order table, written from the final database by make handoff-pins
[[rebuilt]]
committed = "doc/pins/mfib_shard.csv"
built = "build/handoff/eco/mfib_shard/mfib_shard_pins.csv"
