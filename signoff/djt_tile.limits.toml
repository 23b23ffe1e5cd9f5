# djt_tile: one of the eight identical tiles of murex-djt

kind = "block"
kit = "asap7"

# about 24,000 cells planned at first; ceiling at twice that
cells = 48000

[limits]
# 3% static drop shared as 1% in the tile and 2% in the top
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.893
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# outline at the starting utilization of 54%: 73.8 x 145.5 um, set at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 10800

# throughput and latency, from the sustained workload
[[goal]]
figure = "bench_crossing_interval_cycles"
max = 28

[[goal]]
figure = "bench_latency_cycles"
max = 64
