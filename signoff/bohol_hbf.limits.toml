# Bohol-HBF hybrid beamforming expander, top level: the specification's limits.
# The top holds four copies of the hbf_subarray partition.

kind = "block"
kit = "asap7"

# Planned 10,000 cells of the top's own; the bar is twice that, since
# synthesis settings alone move the count by half.
cells = 20000

[limits]
# The 3% static drop per rail is shared between the levels: 2% here, 1% in a partition.
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.0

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

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.600]

# Scan shift mode: every clock at 200 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# Fronthaul RE stream, north edge, core_clk
[[timing.port]]
name = "fh_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Weight stream, north edge, core_clk
[[timing.port]]
name = "wt_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Symbol strobe, north edge, core_clk
[[timing.port]]
name = "sym_strobe"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Modulator interfaces, south edge, core_clk
[[timing.port]]
name = "mod*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# DFE lanes, south edge, each on its own dfe_clk
[[timing.port]]
name = "lane*"
modes = ["func"]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Register port, east edge, reg_clk
[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Throughput: one RE pair every two core cycles at the fronthaul port
[[goal]]
figure = "bench_re_interval_cycles"
max = 2.0

# Sustained output rate of every DFE lane: 491.52 MS/s with no bubble
[[goal]]
figure = "bench_lane_msps"
min = 491.5

# Outline fixed at RTL freeze: 542.16 x 178.20 um die, four partitions in a
# row along the south edge with 10 um channels, about 3:1
[[goal]]
figure = "die_area_um2"
max = 96613.0
