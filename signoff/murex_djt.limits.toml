# murex_djt: top level with eight djt_tile partitions

kind = "block"
kit = "asap7"

# about 12,000 cells planned for the top's own logic; ceiling at twice that
cells = 24000

[limits]
# 3% static drop shared as 1% in the tile and 2% in the top
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 2.5

# clocks by mode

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

[[timing.clock]]
name = "cfg_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# port budgets by interface

[[timing.port]]
name = "trk_*"
modes = ["func"]
input_ns = [0.0, 0.313]

[[timing.port]]
name = "jet_*"
modes = ["func"]
input_ns = [0.0, 0.446]

[[timing.port]]
name = "rjet_*"
modes = ["func"]
output_ns = [0.0, 0.402]

[[timing.port]]
name = ["cfg_in", "cfg_shift", "cfg_update"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "cfg_out"
modes = ["func", "shift"]
output_ns = [0.0, 4.0]

# throughput: one crossing of 224 tracks every 28 cycles, from the sustained workload
[[goal]]
figure = "bench_crossing_interval_cycles"
max = 28

# latency: first track read of a crossing to its ranked jets at the output
[[goal]]
figure = "bench_latency_cycles"
max = 64

# bounding box of the L outline with the tiles at 54% and 8 um channels, 752.5 x 240.0 um, set at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 183000
