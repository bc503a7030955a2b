# Wrasse-PMV sign-off limits

kind = "block"
kit = "ihp-sg13g2"

# Twice the planned 31,000 standard-cell instances
cells = 62000

# Static drop is 2% per rail at 1.25 times search-phase power. Drop scales
# with current, so the limit at the search-phase power itself is 2.0 / 1.25.
[limits]
ir_drop_pct = 1.6

[power]
from_ns = "search_start_ns"
to_ns = "search_end_ns"

# TopMetal2 belongs to the chip
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Clocks
[[timing.clock]]
name = "clk_pix"
modes = ["func", "func_off"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "clk_ahb"
modes = ["func", "func_off"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

# Pixel input from the adjacent filter
[[timing.port]]
name = "pix_*"
modes = ["func", "func_off"]
input_ns = [0.0, 3.2]

# Verdict to the head interface across the die
[[timing.port]]
name = "vrd_*"
modes = ["func", "func_off"]
output_ns = [0.0, 4.0]

# AHB-Lite fabric
[[timing.port]]
name = "ahb_*"
modes = ["func", "func_off"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Drivers and loads at every port
[[timing.port]]
name = "*"
modes = ["func", "func_off", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20

# Outline at 52% utilization, 2:1, fixed at RTL freeze. Room for the 32 lanes
# that the requirements ask, which add about 3% of standard-cell area to the
# 30-lane outline of 4,279,919 um2 (about 4,330,000 um2 at 52%).
[[goal]]
figure = "die_area_um2"
max = 4400000

# Verdict latency and search length
[[goal]]
figure = "bench_latency_cycles"
min = 6400
max = 6400

[[goal]]
figure = "bench_search_cycles"
min = 5760
max = 5760

# Sustained throughput, 12,288 pixel beats and 6,400 cycles a window
[[goal]]
figure = "bench_window_cycles"
max = 18688
