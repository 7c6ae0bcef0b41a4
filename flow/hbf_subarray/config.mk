# hbf_subarray partition

export PLATFORM         = asap7
export DESIGN_NAME      = hbf_subarray
export DESIGN_NICKNAME  = hbf_subarray

LEVEL_CONFIG_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
PROJECT_ROOT ?= $(abspath $(LEVEL_CONFIG_DIR)/../..)
FLOW_SCRIPTS  = $(PROJECT_ROOT)/flow/scripts
LEVEL_BUILD  ?= $(PROJECT_ROOT)/build/hbf_subarray

MACRO_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
MACRO_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Synthesis
DESIGN_FILES = $(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/hbf_subarray.json)
export VERILOG_FILES      ?= $(addprefix $(PROJECT_ROOT)/,$(DESIGN_FILES))
export SDC_FILE           ?= $(PROJECT_ROOT)/constraints/hbf_subarray.sdc
export SYNTH_HDL_FRONTEND  = slang
export SYNTH_SLANG_ARGS    = --no-implicit-memories
export SYNTH_SCRIPT        = $(FLOW_SCRIPTS)/synth.tcl
export SYNTH_HIERARCHICAL  = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS          = -noabc
export ADDER_MAP_FILE      =
export CORNER              = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ASAP7_USE_VT        = LVT RVT SLVT
export CLOCK_GATE_MIN_FLOPS = 4
# The sine table becomes two 512 x 15 ROMs, mapped to logic
export SYNTH_MEMORY_MAX_BITS = 8192
export ADDITIONAL_LEFS     = $(MACRO_LEF)
export ADDITIONAL_LIBS     = $(MACRO_LIB)

# Timing corners, both with the macro's only (typical) view
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIB)

# Floorplan: outline, macros and pins come from floorplan.py
-include $(LEVEL_BUILD)/floorplan/outline.mk
export MACRO_PLACEMENT_TCL = $(LEVEL_BUILD)/floorplan/macros.tcl
export IO_CONSTRAINTS      = $(LEVEL_BUILD)/floorplan/pins.tcl
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 1.08
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_swap.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn_hbf_subarray.tcl
# Setup repair before placement sees no wires, so it waits for placement
export SETUP_SLACK_MARGIN  = -1000
export MAX_ROUTING_LAYER   = M6

# Placement
export PLACE_DENSITY_LB_ADDON = 0.20
# Chains are stitched by location after the first placement, so that the
# timing-driven placement sees them. Each clock port has its own chains.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS     = core_clk {0 1 2 3} dfe_clk 4
export SCAN_CHAIN_FILE = $(LEVEL_BUILD)/scan/chains.json
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/supply_connect.tcl
export POST_RESIZE_TCL        = $(FLOW_SCRIPTS)/place_repair.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_SCRIPTS)/place_repair.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Clock tree and after
export HOLD_SLACK_MARGIN = 10
# Repair waits for POST_CTS_TCL, which reads the SDC again with the tree
# built so that port budgets count from the mean register arrival
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL   = $(FLOW_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL  = $(FLOW_SCRIPTS)/cts_repair.tcl
export LEVEL_SDC     = $(SDC_FILE)
export SKEW_SCHEDULE = $(PROJECT_ROOT)/flow/skew_schedule.csv
export CTS_BUF_LIST  = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# Groups of sinks whose earliest arrival at SS, estimated after the tree,
# is more than the window before the latest sink get delay buffers ahead of
# their clock gate or leaf buffer (cts_repair.tcl). The limit is 80 ps routed.
export CTS_BALANCE_WINDOW = 45
export CTS_BALANCE_BUFFER = BUFx2_ASAP7_75t_L

# Routing
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/vt_recover.tcl
export VT_RECOVER_PCT   = 27
export VT_RECOVER_SLACK = 30

# ECO
# Hold inside the partition reads a few ps worse in the flat top than alone
# (2.8 ps flat against 5.3 ps alone at FF on run hs-r1), so the ECO works
# hold up to 10 ps at FF by slower flavours on cells with 20 ps of setup to
# spare. Setup gets the same guard band of 10 ps at SS by SLVT, and drivers
# of pins within 5% of the 320 ps slew limit take SLVT too.
export ECO_HOLD_MARGIN     = 10
export ECO_HOLD_KEEP_SETUP = 20
export ECO_SETUP_MARGIN    = 10
export ECO_SLEW_LIMIT      = 320

# Finishing
export GDS_ALLOW_EMPTY = fake.*

# Views
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIB)
# The top has no register on dfe_clk, so its lane budget counts from the
# clock port's edge, about 94 ps before our mean dfe_clk register arrival.
# Held to our lane budget, the lane outputs could not meet the top's (67.9 ps
# short after the top's tree in run top-r7), so the top's budget views keep
# their arcs as they are and the flat run judges the lane budget.
export VIEW_BUDGET_KEEP = lane_*
