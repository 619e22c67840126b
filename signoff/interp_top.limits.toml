# Interpolator top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 60000                     # twice the corrected 30,000-cell estimate: 18,000 as built and 12,000 for the return store

[limits]
ir_drop_pct = 2.0                 # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_2048x39 = 4.0 }

# Core clock: 1.0 GHz at SS in func, 100 MHz in scan shift
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Ring clock: 100 MHz in both modes, asynchronous to clk
[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["pix*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["frame_sync"]
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Throughput of the four stripes together on the one read port (3.0 Gpixel/s)
[[goal]]
figure = "bench_pixels_per_kilocycle"
min = 3000

[[goal]]
figure = "bench_occluded_per_mille"
min = 250

# Outline: four stripes of the 52% outline in a row with 12 um channels, the west column and the north strip,
# about 2:1 (about 590 x 288 um); the ceiling allows the stripe's 50% outline
[[goal]]
figure = "die_area_um2"
max = 172500
