# Compound mask search unit, top level: limits from the specification
kind = "block"
kit = "asap7"

# Ceiling at twice the estimate of 19,000 cells of the top's own
cells = 38000

[limits]
# The 3% static drop of each rail is shared between the levels
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Register port clock, asynchronous to the core clock
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Load port: motion compensation abuts
[[timing.port]]
name = "ld_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Result port: mode decision sits farther away
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Register port, on the register clock
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# A 32x32 pass every 512 cycles with two pixel lanes, back to back
[[goal]]
figure = "bench_pass_cycles"
max = 512

# Passes of mixed sizes also run back to back: cycles between the first and the last
# record, less the replay cycles (w*h/LANES) of every pass after the first, with the
# load port offered a beat every cycle and the result port always ready
[[goal]]
figure = "bench_mixed_lost_cycles"
max = 0

# Outline at 54% utilization for the design frozen at RTL freeze: 31,123 um2 of
# placed cells with the tiles and SRAMs at full outline, a 1.3:1 core of 57,635 um2
# and a 0.54 um margin, rounded up to 100 um2
[[goal]]
figure = "die_area_um2"
max = 58200

# Drivers and loads of every other port, in both modes
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Estimated power of each SRAM, for the static drop
[power]
macro_mw.fakeram_256x128 = 5.0
