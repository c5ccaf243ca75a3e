# Settings of the top's sign-off, shared by its builds
design = "designs/mfib.json"
patience = 4

[[macro]]
name = "fakeram_256x128"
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
