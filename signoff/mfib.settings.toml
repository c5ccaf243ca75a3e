# Settings of the top's sign-off, shared by its builds
design = "designs/mfib.json"
patience = 4

# The SRAMs sit inside the shards' GDS as empty cells. Their LEF and Liberty
# are named here so that the top's drc may read them as black boxes, as the
# shard's own run does; the M4.W.3 row in signoff/pending gives what it read.
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"
model = ["sim/fakeram_256x128.v"]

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
