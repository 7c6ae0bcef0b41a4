# Sign-off of the bohol_hbf top level
# The top is fed at its bumps, each rail's 35 um apart over the die and each
# modelled as points along its M9 strap across a 16 um pad
include = ["signoff/bohol_hbf.limits.toml", "signoff/bohol_hbf_bumps.toml"]
design = "designs/bohol_hbf.json"

[files]
synth = "build/bohol_hbf/results/asap7/bohol_hbf/base/1_2_yosys.v"
odb = "build/bohol_hbf/results/asap7/bohol_hbf/base/6_final.odb"
gds = "build/bohol_hbf/results/asap7/bohol_hbf/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/bohol_hbf.sdc"]
vars = { HBF_SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/bohol_hbf.sdc"]
vars = { HBF_SDC_MODE = "shift" }

# Port budgets beside the specification's
[[timing.port]]
name = ["core_clk", "dfe_clk*", "reg_clk"]
driver = "BUFx4_ASAP7_75t_R"

# Resets are bounded by set_max_delay.
[[timing.port]]
name = ["core_rst_n", "dfe_rst_n*", "reg_rst_n"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan ports carry no data outside shift mode. They keep a token 100 ps
# outside, so that the ends of every chain are constrained endpoints in
# every mode and the route across the top has the rest of the cycle.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Macros
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# Views of the partition as its own flow writes them, one corner a session
[[macro]]
name = "hbf_subarray"
lef = "build/hbf_subarray/views/hbf_subarray.lef"
gds = "build/hbf_subarray/results/asap7/hbf_subarray/base/6_final.gds"
lib = { slow = "build/hbf_subarray/views/hbf_subarray_slow.lib", typical = "build/hbf_subarray/views/hbf_subarray_typ.lib", fast = "build/hbf_subarray/views/hbf_subarray_fast.lib" }

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_csr_port.request"]
reason = "register port request into core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_csr_port.write", "u_csr_port.address*", "u_csr_port.write_data*"]
reason = "access held by the handshake, loaded on core_clk only after the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_bus.ack"]
reason = "core acknowledge back into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_register_bus.read_data*"]
reason = "read data held until the request falls, taken on reg_clk only with the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
to = ["u_core_reset.*", "u_reg_reset.*"]
reason = "asynchronous reset ports into the top's own synchronizers"

[[crossing]]
scheme = "static"
from = ["u_subarray*.cfg_rdata[25]", "u_subarray*.cfg_rdata[26]", "u_subarray*.cfg_rdata[27]",
  "u_subarray*.cfg_rdata[28]", "u_subarray*.cfg_rdata[29]", "u_subarray*.cfg_rdata[30]",
  "u_subarray*.cfg_rdata[31]"]
to = ["u_register_bus.read_data"]
reason = "bits 31 to 25 of a partition's read data are tied low inside it, so its timing view gives them no clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "dfe_rst_n*"]
to = ["u_subarray*"]
reason = "each partition synchronizes these resets into both of its clocks, and its own sign-off checks those synchronizers"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement"

# Hand-off views
# The views committed under handoff/ against the ones that make signoff
# has just written
[[rebuilt]]
committed = "handoff/bohol_hbf/*.lef"
built = "build/handoff/bohol_hbf/*.lef"

[[rebuilt]]
committed = "handoff/bohol_hbf/*.lib"
built = "build/handoff/bohol_hbf/*.lib"

[[rebuilt]]
committed = "handoff/bohol_hbf/*.sdc"
built = "build/handoff/bohol_hbf/*.sdc"
