# Scoring tile of the compound mask search unit: limits from the specification
kind = "block"
kit = "asap7"

# Ceiling at twice the tile's estimate of 25,000 cells
cells = 50000

[limits]
# The 3% static drop of each rail is shared between the levels
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Cycles from a block's last beat at the tile inputs to its final sums at the tile outputs
[[goal]]
figure = "bench_tile_latency"
max = 7

# Outline at 58% utilization for the design frozen at RTL freeze: 1,474 um2 of placed
# cells, a 1.5:1 core of 2,542 um2 and a 0.54 um margin, rounded up to 10 um2
[[goal]]
figure = "die_area_um2"
max = 2660
