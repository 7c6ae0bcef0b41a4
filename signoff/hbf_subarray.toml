# Sign-off of the hbf_subarray partition
include = "signoff/hbf_subarray.limits.toml"
design = "designs/hbf_subarray.json"

[files]
synth = "build/hbf_subarray/results/asap7/hbf_subarray/base/1_2_yosys.v"
odb = "build/hbf_subarray/results/asap7/hbf_subarray/base/6_final.odb"
gds = "build/hbf_subarray/results/asap7/hbf_subarray/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/hbf_subarray.sdc"]
vars = { HBF_SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/hbf_subarray.sdc"]
vars = { HBF_SDC_MODE = "shift" }

# Port budgets
# The top's budgets less its south strip and route, as derived in the SDC:
# the outputs leave the top 600 ps (the north outputs 620) and keep their
# data 35 ps after the edge, and the modulator inputs get 520 ps and may
# change 15 ps before it.
[[timing.port]]
name = ["core_clk", "dfe_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["re_*", "cfg_*", "sym_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [-0.035, 0.62]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["mod_*"]
modes = ["func"]
input_ns = [-0.015, 0.52]
output_ns = [-0.035, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["lane_*"]
modes = ["func"]
output_ns = [0.0, 1.1]
load_ff = 5.0

# Resets are bounded by set_max_delay.
[[timing.port]]
name = ["core_rst_n", "dfe_rst_n"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan ports keep a budget outside shift mode too, so that the chains' ends
# are constrained endpoints in every mode.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.54]
output_ns = [0.0, 0.54]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Macros
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# The weight SRAMs stand in the top's part of the bench.
[[macro]]
name = "fakeram_256x64"

# The partition's own bench drives hbf_subarray alone and checks its ports in
# every cycle, resets included, which the top's bench can't see.
[[extra_bench]]
top = "hbf_subarray_tb"
files = ["tb/hbf_subarray_tb.sv"]
plusargs = ["+test=registers", "+test=reset"]

# A fault that only the partition's bench shows
[[fault]]
patch = "tests/cases/cfg_rvalid_in_reset.patch"
command = "make ci-bench-partition"
says = "cfg_rvalid 1 with no request two cycles earlier"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_fifo.write_gray*"]
reason = "lane FIFO write pointer, Gray coded, into dfe_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_fifo.read_gray*"]
reason = "lane FIFO read pointer, Gray coded, back into core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_lane_fifo.g_entry*"]
reason = "lane FIFO storage, read on dfe_clk only once the synchronized write pointer covers the entry"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "dfe_rst_n"]
reason = "asynchronous reset ports, each synchronized into both clocks"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement"

# Register bus bits above the widest partition register (DELAY, 25 bits)
[[allow]]
what = "constant_output"
names = ["cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "the partition's widest register has 25 bits, and the specification reads unlisted bits as 0"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the register bus carries the top's 32-bit write data, and no partition register has bits above 24"

# Hand-off views
# The views committed under handoff/ against the ones that make signoff
# has just written
[[rebuilt]]
committed = "handoff/hbf_subarray/*.lef"
built = "build/handoff/hbf_subarray/*.lef"

[[rebuilt]]
committed = "handoff/hbf_subarray/*.lib"
built = "build/handoff/hbf_subarray/*.lib"

[[rebuilt]]
committed = "handoff/hbf_subarray/*.sdc"
built = "build/handoff/hbf_subarray/*.sdc"
