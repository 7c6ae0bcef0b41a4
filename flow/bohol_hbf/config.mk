# bohol_hbf top: four hbf_subarray partitions and six weight SRAMs

export PLATFORM         = asap7
export DESIGN_NAME      = bohol_hbf
export DESIGN_NICKNAME  = bohol_hbf

LEVEL_CONFIG_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
PROJECT_ROOT ?= $(abspath $(LEVEL_CONFIG_DIR)/../..)
FLOW_SCRIPTS  = $(PROJECT_ROOT)/flow/scripts
LEVEL_BUILD  ?= $(PROJECT_ROOT)/build/bohol_hbf

# Partition views, from its routed database (or its placed one, for CI's
# early top), and its layout. The top is built on the budget views, in which
# every partition port is held to the partition's port budget
# (flow/scripts/view_patch.py): the top then meets the budgets that the
# partition was signed off with, not only the partition's own slack.
# Sign-off reads the partition's sign-off views.
PARTITION_VIEWS ?= $(PROJECT_ROOT)/build/hbf_subarray/views
PARTITION_FLOW_VIEWS ?= $(PARTITION_VIEWS)/budget/hbf_subarray
PARTITION = $(PARTITION_VIEWS)/hbf_subarray
PARTITION_GDS = $(PROJECT_ROOT)/build/hbf_subarray/results/asap7/hbf_subarray/base/6_final.gds
SRAM_LEF  = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SRAM_LIB  = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Synthesis
DESIGN_FILES = $(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/bohol_hbf.json)
# The partition enters as its Liberty cell, so its own RTL top is left out.
# slang would otherwise give each instance the RTL's TAPS parameter, which
# the cell does not have.
export VERILOG_FILES      ?= $(addprefix $(PROJECT_ROOT)/,$(filter-out rtl/hbf_subarray.sv,$(DESIGN_FILES)))
export SDC_FILE           ?= $(PROJECT_ROOT)/constraints/bohol_hbf.sdc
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
# The partition is a Liberty cell here. The rest of its RTL is still
# parsed, and the register file must be known for that.
export ADDITIONAL_LEFS     = $(SRAM_LEF) $(PARTITION).lef
export ADDITIONAL_LIBS     = $(SRAM_LIB) $(PARTITION_FLOW_VIEWS)_slow.lib \
                             $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Timing corners: the SRAM has a typical view only, the partition one view
# a corner
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(PARTITION_FLOW_VIEWS)_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(PARTITION_FLOW_VIEWS)_fast.lib

# Floorplan: outline, macros and pins come from floorplan.py
-include $(LEVEL_BUILD)/floorplan/outline.mk
export MACRO_PLACEMENT_TCL = $(LEVEL_BUILD)/floorplan/macros.tcl
export IO_CONSTRAINTS      = $(LEVEL_BUILD)/floorplan/pins.tcl
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 1.08
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_swap.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn_bohol_hbf.tcl
# Setup repair before placement sees no wires, so it waits for placement
export SETUP_SLACK_MARGIN  = -1000
export MAX_ROUTING_LAYER   = M7

# Placement
# The top's own cells fill about 1% of its core. At the stock target
# density global placement spreads them thinly and needs thousands of
# iterations, so they are kept at a working density near their pins.
export PLACE_DENSITY = 0.55
# With so few cells the density penalty starts near 1e-13, and each
# routability round set it back there for another thousand iterations.
# The top's routes are short and few, so it is placed for wirelength and
# timing alone, from a penalty that lets it spread within a few hundred.
export GPL_ROUTABILITY_DRIVEN = 0
export GLOBAL_PLACEMENT_ARGS = -init_density_penalty 1e-5
# Chains are stitched by location after the first placement, so that the
# timing-driven placement sees them. Each clock port has its own chains.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS     = core_clk {20 21} reg_clk 22
export SCAN_CHAIN_FILE = $(LEVEL_BUILD)/scan/chains.json
# Long nets across the top gained slew once routed: 72 pins over the 320 ps
# limit in run top-c2, the worst 118 ps over. Repair keeps 30% in hand.
export SLEW_MARGIN = 30
export CAP_MARGIN  = 20
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/place_bohol_hbf.tcl
export POST_RESIZE_TCL        = $(FLOW_SCRIPTS)/place_repair.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_SCRIPTS)/place_repair.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Clock tree and after
# The flow's hold at the fronthaul inputs read 10 ps better than sign-off's
# (run top-r2), so the top repairs hold to 15 ps. Setup is repaired to a
# guard band of 10 ps after the tree, against the partitions' budget views
# too, so that the top keeps 10 ps inside each port budget.
export SETUP_GUARD_BAND  = 10
export HOLD_SLACK_MARGIN = 15
# The builder makes the top's register tree alone. POST_CTS_TCL adds the
# partitions' spine, delays the register tree to their mean register
# arrival, hangs the weight SRAMs on it at their scheduled offset, and reads
# the SDC again with the tree built before repair.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL   = $(FLOW_SCRIPTS)/cts_prepare_bohol_hbf.tcl
export POST_CTS_TCL  = $(FLOW_SCRIPTS)/cts_repair_bohol_hbf.tcl
# The routed partition's mean register arrival from its clock pin at the
# slow corner (flow/scripts/write_arrival.tcl), which the register tree is
# balanced to, after the tree and again in the ECO
export PARTITION_ARRIVAL = $(PROJECT_ROOT)/build/hbf_subarray/views/hbf_subarray_slow.arrival
export LEVEL_SDC     = $(SDC_FILE)
export SKEW_SCHEDULE = $(PROJECT_ROOT)/flow/skew_schedule.csv
export CTS_BUF_LIST  = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# Each weight SRAM's branch from the register tree has a buffer at least
# every 40 um of its way and at least three segments, so four buffers or
# more, each a flavour step for the ECO
export SRAM_HOP      = 40
export SRAM_SEGMENTS = 3

# Routing
# The timing repair at global route removed 77 buffers of the design
# repair's in run top-rc1, and sign-off found two pins over the slew limit
# at SS where the ECO had no faster flavour left. The top keeps the design
# repair's buffers in this stage, and repairs slew once more after the
# timing repair.
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/route_prepare_bohol_hbf.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/slew_repair.tcl

# ECO
# The routed top works hold up to 10 ps at FF and setup up to 10 ps at SS,
# the partition's guard bands, and strengthens drivers within 5% of the
# 320 ps slew limit
export ECO_HOLD_MARGIN     = 10
export ECO_HOLD_KEEP_SETUP = 20
export ECO_SETUP_MARGIN    = 10
export ECO_SLEW_LIMIT      = 320
# The top's registers spread over 87.6 ps of late arrival at SS and the
# partitions' over 56.3 ps, the top's reaching later. With the two means
# equal, skew across the hierarchy came to 100.4 ps, the top's latest
# register 100.4 ps after the partitions' earliest (run top-r5). The ECO
# sets the top's mean register arrival 10 ps before the partitions'.
export ECO_TREE_OFFSET     = -10
# The ECO closes sign-off's own hold and slew, so it times the partitions
# by their sign-off views. Timed through the budget views, the modulator
# inputs' paths looked short of setup and kept their fast flavours, and
# sign-off then found hold 4.2 ps short there at FF (run top-r8).
ifeq ($(ECO_SESSION),1)
override PARTITION_FLOW_VIEWS = $(PARTITION_VIEWS)/hbf_subarray
endif

# Finishing
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS  = $(PARTITION_GDS)
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_prepare.tcl

# Views
# The chip's views of the top are written at the typical corner too
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIB) $(PARTITION)_typ.lib
