kind = "block"
kit = "asap7"
cells = 45000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 3.0 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline of the partition at the specification's 52% starting utilization,
# as frozen with the RTL: 209.4 x 133.9 um.
[[goal]]
figure = "die_area_um2"
max = 28100
