# Subarray partition of the Bohol-HBF expander: the specification's limits.
# Four copies of this level sit under bohol_hbf. Port budgets at this level
# follow from the top's and are kept in the partition's own configuration.

kind = "block"
kit = "asap7"

# Planned 24,000 cells; the bar is twice that, since synthesis settings
# alone move the count by half.
cells = 48000

[limits]
# The 3% static drop per rail is shared between the levels: 1% here, 2% at the top.
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 4.0

[timing]
# Longest bound on a crossing or an asynchronous input: one core_clk period.
max_delay_ns = 1.0

# Functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "dfe_clk*"
modes = ["func"]
period_ns = 2.0345
uncertainty_ns = [0.008, 0.061]

# Scan shift mode: every clock at 200 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# Sustained output rate of the DFE lane: 491.52 MS/s with no bubble
[[goal]]
figure = "bench_lane_msps"
min = 491.5

# Outline fixed at RTL freeze: 123.12 x 82.08 um die, from the synthesized
# area at 54% utilization, 3:2 width to height
[[goal]]
figure = "die_area_um2"
max = 10106.0
