# Sign-off of the top after the kit update, an ECO on its frozen layout
include = ["signoff/mfib.limits.toml", "signoff/mfib.settings.toml",
           "signoff/mfib_kit.except.toml"]

[vars]
top_build = "build/flow_top"
shard_build = "build/flow/mfib_shard"
# The kit top's last round (TOP_KIT in flow/top.mk)
top_kit = "kit6"

# The ECO starts from the frozen top, whose netlist goes back to the base
# variant's synthesis, so its netlist is proved against that synthesis.
[files]
synth = "$top_build/results/asap7/mfib/base/1_2_yosys.v"
odb = "$top_build/results/asap7/mfib/$top_kit/6_final.odb"
gds = "$top_build/results/asap7/mfib/$top_kit/6_final.gds"

# The shards are the shard's kit build, with views written from it
[[macro]]
name = "mfib_shard"
lef = "$top_build/shard_kit/mfib_shard.lef"
gds = "$shard_build/results/asap7/mfib_shard/kit/6_final.gds"
lib = { slow = "$top_build/shard_kit/mfib_shard_slow.lib", typical = "$top_build/shard_kit/mfib_shard_typical.lib", fast = "$top_build/shard_kit/mfib_shard_fast.lib" }

# Pin order table: the kit build keeps the frozen top's pins
[[rebuilt]]
committed = "doc/pins/mfib.csv"
built = "build/handoff/$top_kit/mfib/mfib_pins.csv"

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
start = "$top_build/results/asap7/mfib/eco8/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement"]
reason = """the kit update bans the cells that these replace or resize: the \
smallest drives of BUF, INV, NAND2 and NOR2 take the next allowed drive in \
place, and four-input AOI and OAI gates become the AO or OA gate of the same \
inputs with an inverter; where the new cell is wider, legalization moved it \
to the nearest free sites, with every unchanged cell locked. Cells resized \
by the timing repair under the raised capacitance, in any of the kit \
build's rounds, moved for the same reason, and a register that a later \
round found over 80 um from its clock leaf's driver went back beside \
it."""
