kind = "block"
kit = "asap7"
cells = 56000

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[goal]]
figure = "bench_latency_cycles"
max = 96

[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

[[goal]]
figure = "bench_interval_cycles"
max = 48

[[goal]]
figure = "die_area_um2"
max = 10600
