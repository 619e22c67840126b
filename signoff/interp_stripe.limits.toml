# Stripe partition (four copies): the specification's limits
kind = "block"
kit = "asap7"
cells = 52000                     # twice the 26,000-cell estimate; the 38,500 of the read path revision lie inside

[limits]
ir_drop_pct = 1.0                 # the stripe's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 2.0 }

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

# Stripe throughput at 25% occluded pixels, and both latency bounds on cache hits
[[goal]]
figure = "bench_pixels_per_kilocycle"
min = 750

[[goal]]
figure = "bench_occluded_per_mille"
min = 250

[[goal]]
figure = "bench_refetch_cycles_max"
max = 10

[[goal]]
figure = "bench_latency_cycles_max"
max = 22

# Outline at the 52% starting utilisation for the read path revision's cells (7,585 um2 of cells and taps):
# about 14,600 um2 of rows beside the sixteen macros, so about 29,200 um2; the ceiling is the 50% end of the window
[[goal]]
figure = "die_area_um2"
max = 29800
