kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

[[timing.port]]
name = ["req*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.405]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["res*"]
modes = ["func"]
output_ns = [0.0, 0.405]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.405]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[goal]]
figure = "bench_uniform_lookups_per_cycle"
min = 3.99

[[goal]]
figure = "bench_hot_shard_lookups_per_cycle"
min = 0.99

# Outline of the top at 1.25:1 around eight partitions at 52% starting
# utilization, as frozen with the RTL: 495.9 x 619.9 um.
[[goal]]
figure = "die_area_um2"
max = 307500
