# Sign-off of the shard after the kit update, an ECO on its frozen layout
include = ["signoff/mfib_shard.limits.toml", "signoff/mfib_shard.settings.toml",
           "signoff/mfib_shard_kit.except.toml"]

# The ECO starts from the frozen shard, the timing ECO on the routed base
# build, so its netlist is proved against the base build's synthesis.
[files]
synth = "build/flow/mfib_shard/results/asap7/mfib_shard/base/1_2_yosys.v"
odb = "build/flow/mfib_shard/results/asap7/mfib_shard/kit/6_final.odb"
gds = "build/flow/mfib_shard/results/asap7/mfib_shard/kit/6_final.gds"

# Pin order table: the kit build keeps the frozen shard's pins
[[rebuilt]]
committed = "doc/pins/mfib_shard.csv"
built = "build/handoff/kit/mfib_shard/mfib_shard_pins.csv"

# Extraction rules of the kit update, with wire capacitance raised by 10% on
# M1 to M3 and by 6% on M4 to M7, written by make kit-update
[[corner]]
name = "SS"
rcx = "build/kit_update/asap7/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit_update/asap7/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit_update/asap7/rcx_patterns.rules"

# The excepted cells are in the included list, written by the ECO
[frozen]
start = "build/flow/mfib_shard/results/asap7/mfib_shard/eco/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement"]
reason = """the kit update bans the cells that these replace or resize: the \
smallest drives of BUF, INV, NAND2 and NOR2 take the next allowed drive in \
place, and four-input AOI and OAI gates become the AO or OA gate of the same \
inputs with an inverter; where the new cell is wider, legalization moved it \
to the nearest free sites, with every unchanged cell locked. Cells resized \
by the timing repair under the raised capacitance moved for the same reason."""
