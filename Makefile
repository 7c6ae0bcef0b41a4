# Bohol-HBF build: synthesis, floorplan and placement of both levels
#
# Each stage runs when the content of its inputs changes. build/LEVEL/stamps
# holds a hash of each stage's inputs, rewritten only when it differs.

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

ROOT := $(CURDIR)
BUILD := $(ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
OPENROAD_EXE ?= $(shell command -v openroad)
YOSYS_EXE ?= $(shell command -v yosys)
PYTHON ?= python3

# Threads a tool may use: 4 for CI-size runs, 8 for a full placement
NUM_CORES ?= 4

# The platform sets DONT_USE_CELLS itself, so ours goes on the command line.
# DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) \
  PROJECT_ROOT=$(ROOT) LEVEL_BUILD=$(BUILD)/$(1) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)' NUM_CORES=$(2) PARTITION_VIEWS=$(TOP_VIEWS_DIR) \
  PARTITION_FLOW_VIEWS=$(TOP_FLOW_VIEWS) \
  OPENROAD_EXE=$(OPENROAD_EXE) YOSYS_EXE=$(YOSYS_EXE)

results = $(BUILD)/$(1)/results/asap7/$(1)/base
# Host and tool versions of each stage, for the hand-off manifest
environment = $(PYTHON) scripts/build_environment.py --out $(BUILD)/$(1)/environment/$(2).csv
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# The top is synthesized on the partition's views, and every top stage
# follows their content: the routed partition's, or with TOP_VIEWS=placed
# the placed one's. The top's flow reads the routed partition's budget views
# (flow/scripts/view_patch.py), which hold each partition port to its
# budget; sign-off and our checks read its sign-off views beside them.
ifeq ($(TOP_VIEWS),placed)
TOP_VIEWS_DIR := $(BUILD)/hbf_subarray/views_placed
TOP_FLOW_VIEWS := $(TOP_VIEWS_DIR)/hbf_subarray
TOP_VIEWS_STAMP := $(BUILD)/hbf_subarray/stamps/abstract.done
else
TOP_VIEWS_DIR := $(BUILD)/hbf_subarray/views
TOP_FLOW_VIEWS := $(TOP_VIEWS_DIR)/budget/hbf_subarray
TOP_VIEWS_STAMP := $(BUILD)/hbf_subarray/stamps/views.done
endif
TOP_VIEW_FILES := $(TOP_VIEWS_DIR)/hbf_subarray.lef $(addprefix $(TOP_FLOW_VIEWS),_slow.lib _typ.lib _fast.lib)

# Inputs of each stage
synth_inputs = designs/$(1).json $(call design_files,$(1)) constraints/$(1).sdc \
  flow/scripts/synth.tcl $(if $(filter bohol_hbf,$(1)),$(TOP_VIEW_FILES))
floorplan_inputs = flow/scripts/floorplan.py flow/scripts/scan_swap.tcl flow/scripts/pdn_$(1).tcl
place_inputs = flow/scripts/scan_stitch.tcl flow/scripts/supply_connect.tcl flow/scripts/place_repair.tcl \
  $(if $(filter bohol_hbf,$(1)),flow/scripts/place_bohol_hbf.tcl)

.PHONY: FORCE
FORCE:

# Stamps stay in place between runs
.SECONDARY:

# Settings of some stages: the lines of config.mk under their headings
STAGE_HEADINGS := Synthesis|Timing corners|Floorplan|Placement|Clock tree|Routing|ECO|Finishing|Views
config_section = awk 'BEGIN { keep = 1 } /^\# ($(STAGE_HEADINGS))/ { keep = /^\# ($(2))/ } keep' flow/$(1)/config.mk

# $(1) level, $(2) stage, $(3) input files, $(4) config.mk headings
define stage_hash
$(BUILD)/$(1)/stamps/$(2).hash: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(3); $(call config_section,$(1),$(4)); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

LEVELS := hbf_subarray bohol_hbf
$(foreach level,$(LEVELS),$(eval $(call stage_hash,$(level),synth,$(call synth_inputs,$(level)),Synthesis|Timing corners)))
$(foreach level,$(LEVELS),$(eval $(call stage_hash,$(level),floorplan,$(call floorplan_inputs,$(level)),Floorplan)))
$(foreach level,$(LEVELS),$(eval $(call stage_hash,$(level),place,$(call place_inputs,$(level)),Placement)))
$(eval $(call stage_hash,hbf_subarray,abstract,flow/scripts/write_views.tcl,Timing corners))

# Synthesis
$(BUILD)/%/stamps/synth.done: $(BUILD)/%/stamps/synth.hash
	$(call environment,$*,synth)
	$(call orfs,$*,$(NUM_CORES)) clean_synth
	$(call orfs,$*,$(NUM_CORES)) synth
	touch $@

# Floorplan: outline, macros and pins from the synthesized database, then
# the stock steps with our hooks
$(BUILD)/%/stamps/floorplan.done: $(BUILD)/%/stamps/synth.done $(BUILD)/%/stamps/floorplan.hash
	$(call environment,$*,floorplan)
	$(OPENROAD_EXE) -python -exit -no_splash flow/scripts/floorplan.py $* \
	  $(call results,$*)/1_synth.odb $(BUILD)/$*/floorplan
	$(call orfs,$*,$(NUM_CORES)) do-floorplan
	touch $@

# Global placement, the part that CI runs
$(BUILD)/%/stamps/global_place.done: $(BUILD)/%/stamps/floorplan.done $(BUILD)/%/stamps/place.hash
	$(call environment,$*,global_place)
	$(call orfs,$*,$(NUM_CORES)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

# Detailed placement, with setup repair ahead of it (place_repair.tcl)
$(BUILD)/%/stamps/place.done: $(BUILD)/%/stamps/global_place.done
	$(call environment,$*,place)
	$(call orfs,$*,$(NUM_CORES)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

# Placed timing, size and Vt mix, and a picture of the placement
$(BUILD)/%/placed_timing.rpt: $(BUILD)/%/stamps/place.done flow/scripts/report_placed.tcl \
    flow/scripts/layout_picture.py flow/scripts/picture_canvas.py
	$(call orfs,$*,$(NUM_CORES)) run RUN_SCRIPT=$(ROOT)/flow/scripts/report_placed.tcl \
	  RUN_LOG_NAME_STEM=report_placed PLACED_STAGE=3_place REPORT_FILE=$@
	$(OPENROAD_EXE) -python -exit -no_splash flow/scripts/layout_picture.py \
	  $(call results,$*)/3_place.odb $(BUILD)/$*/placed.png > $(BUILD)/$*/placed_colours.txt

# Partition views for the top, one corner per session so that each view
# keeps its own corner's clock-to-output. The placed partition's go to
# views_placed (CI's early top), the routed one's to views.
$(BUILD)/hbf_subarray/stamps/abstract.done: $(BUILD)/hbf_subarray/stamps/place.done \
    $(BUILD)/hbf_subarray/stamps/abstract.hash
	for corner in slow typ fast; do \
	  $(call orfs,hbf_subarray,$(NUM_CORES)) run RUN_SCRIPT=$(ROOT)/flow/scripts/write_views.tcl \
	    RUN_LOG_NAME_STEM=write_views_$$corner CORNERS=$$corner VIEW_SOURCE=3_place \
	    VIEW_DIR=$(BUILD)/hbf_subarray/views_placed || exit 1; \
	done
	touch $@

# The top's synthesis hash reads the views, so they come first
$(BUILD)/bohol_hbf/stamps/synth.hash: $(TOP_VIEWS_STAMP)


# CI checks on the globally placed partition
.PHONY: check-placed-hbf_subarray
check-placed-hbf_subarray: $(BUILD)/hbf_subarray/stamps/global_place.done
	$(call orfs,hbf_subarray,$(NUM_CORES)) run RUN_SCRIPT=$(ROOT)/flow/scripts/check_placed.tcl \
	  RUN_LOG_NAME_STEM=check_placed CHECK_SDC=$(ROOT)/constraints/hbf_subarray.sdc \
	  PLACED_ODB=$(call results,hbf_subarray)/3_3_place_gp.odb
	$(OPENROAD_EXE) -python -exit -no_splash scripts/check_floorplan.py hbf_subarray \
	  flow/hbf_subarray/config.mk $(call results,hbf_subarray)/2_floorplan.odb \
	  $(call results,hbf_subarray)/3_3_place_gp.odb

# Targets
.PHONY: help synth-hbf_subarray place-hbf_subarray abstract-hbf_subarray \
  synth-bohol_hbf place-bohol_hbf ci-flow
help:
	@echo "targets: synth-hbf_subarray place-hbf_subarray abstract-hbf_subarray"
	@echo "         cts-hbf_subarray grt-hbf_subarray route-hbf_subarray final-hbf_subarray"
	@echo "         views-hbf_subarray check-routed-hbf_subarray signoff-hbf_subarray"
	@echo "         synth-bohol_hbf place-bohol_hbf cts-bohol_hbf grt-bohol_hbf route-bohol_hbf"
	@echo "         final-bohol_hbf ci-flow ci proofs"
	@echo "variables: NUM_CORES=$(NUM_CORES)"

synth-hbf_subarray: $(BUILD)/hbf_subarray/stamps/synth.done
place-hbf_subarray: $(BUILD)/hbf_subarray/placed_timing.rpt
abstract-hbf_subarray: $(BUILD)/hbf_subarray/stamps/abstract.done
synth-bohol_hbf: $(BUILD)/bohol_hbf/stamps/synth.done
place-bohol_hbf: $(BUILD)/bohol_hbf/placed_timing.rpt

# Sign-off's early checks on the same database
.PHONY: early-hbf_subarray
early-hbf_subarray: $(BUILD)/hbf_subarray/stamps/global_place.done
	signoff run signoff/hbf_subarray.toml --early $(call results,hbf_subarray)/3_3_place_gp.odb

ci-flow: check-placed-hbf_subarray early-hbf_subarray

# Partition from the clock tree to GDS

cts_inputs = flow/scripts/cts_prepare.tcl flow/scripts/cts_repair.tcl constraints/hbf_subarray.sdc \
  flow/skew_schedule.csv
$(eval $(call stage_hash,hbf_subarray,cts,$(cts_inputs),Clock tree))
$(eval $(call stage_hash,hbf_subarray,route,flow/scripts/route_prepare.tcl flow/scripts/vt_recover.tcl,Routing))
$(eval $(call stage_hash,hbf_subarray,final,/dev/null,Finishing))
views_inputs = flow/scripts/write_views.tcl flow/scripts/view_patch.py scripts/view_check.tcl \
  scripts/sta_util.tcl constraints/hbf_subarray.sdc
$(eval $(call stage_hash,hbf_subarray,views,$(views_inputs),Views))

# Clock tree, with setup and hold repair in its POST_CTS_TCL
$(BUILD)/hbf_subarray/stamps/cts.done: $(BUILD)/hbf_subarray/stamps/place.done \
    $(BUILD)/hbf_subarray/stamps/cts.hash
	$(call environment,hbf_subarray,cts)
	$(call orfs,hbf_subarray,$(NUM_CORES)) do-4_1_cts do-4_cts
	touch $@

# Global route, kept apart so that a run can be judged before detailed
# routing. It runs on one thread: at 8, the timing repair on incremental
# global routes came out two ways from one database (runs/release-1.0.1.rst).
GRT_CORES := 1
$(BUILD)/hbf_subarray/stamps/grt.done: $(BUILD)/hbf_subarray/stamps/cts.done \
    $(BUILD)/hbf_subarray/stamps/route.hash
	$(call environment,hbf_subarray,grt)
	$(call orfs,hbf_subarray,$(GRT_CORES)) do-5_1_grt
	touch $@

# Detailed route and filler cells
$(BUILD)/hbf_subarray/stamps/route.done: $(BUILD)/hbf_subarray/stamps/grt.done
	$(call environment,hbf_subarray,route)
	$(call orfs,hbf_subarray,$(NUM_CORES)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Timing ECO on each routed level: slower flavours where the fast corner's
# hold is under its margin, SLVT on the slow corner's paths under theirs. It
# reads the router's output and writes 5_route.odb, so it repeats exactly.
eco_inputs = flow/scripts/eco_timing.tcl flow/scripts/eco_apply.tcl constraints/$(1).sdc flow/skew_schedule.csv
$(foreach level,$(LEVELS),$(eval $(call stage_hash,$(level),eco,$(call eco_inputs,$(level)),ECO)))
$(BUILD)/%/stamps/eco.done: $(BUILD)/%/stamps/route.done $(BUILD)/%/stamps/eco.hash
	$(call environment,$*,eco)
	$(call orfs,$*,$(NUM_CORES)) run RUN_SCRIPT=$(ROOT)/flow/scripts/eco_timing.tcl ECO_SESSION=1 \
	  RUN_LOG_NAME_STEM=5_4_eco ECO_REPORT=$(BUILD)/$*/eco.rpt
	$(call orfs,$*,$(NUM_CORES)) run RUN_SCRIPT=$(ROOT)/flow/scripts/eco_apply.tcl ECO_SESSION=1 \
	  RUN_LOG_NAME_STEM=5_5_eco_apply
	touch $@

# Extraction, final report and GDS
$(BUILD)/hbf_subarray/stamps/final.done: $(BUILD)/hbf_subarray/stamps/eco.done \
    $(BUILD)/hbf_subarray/stamps/final.hash
	$(call environment,hbf_subarray,final)
	$(call orfs,hbf_subarray,$(NUM_CORES)) do-finish do-gds
	touch $@

# Views of the routed partition for the top, one corner per session:
# write_timing_model's view with the port budgets (write_views.tcl), then
# the layout and that view timed in both modes under the partition's
# constraints (view_check.tcl, which stops there with VC_MEASURE_ONLY), and
# from those timings the sign-off view with derates, early clock-to-output
# and the reset bound, and the budget view for the top's flow
# (view_patch.py). The layout is timed on the flow's own extraction, which
# write_views.tcl reads too.
VIEWS := $(BUILD)/hbf_subarray/views
VIEW_SEQ_LIBS := $(BUILD)/checks/liberty
# Ports that the budget views leave as they are, set with the views'
# settings in config.mk, which the stage's hash reads
view_budget_keep := $(shell sed -n 's/^export VIEW_BUDGET_KEEP *= *//p' flow/hbf_subarray/config.mk)
view_kit_slow := SS
view_kit_typ := TT
view_kit_fast := FF
view_measure = env VC_LIBERTY='$(call kit_libs,$(view_kit_$(1)),$(VIEW_SEQ_LIBS)) $(MACRO_LIBS)' \
  VC_NETLIST=$(call results,hbf_subarray)/6_final.v VC_SPEF=$(call results,hbf_subarray)/6_final.spef \
  VC_VIEW=$(VIEWS)/plain/hbf_subarray_$(1).lib VC_SDC=constraints/hbf_subarray.sdc \
  VC_CORNER=$(view_kit_$(1)) VC_WORK=$(VIEWS)/measure_$(1) VC_MEASURE_ONLY=1 \
  sta -no_splash -threads 4 -exit scripts/view_check.tcl > $(VIEWS)/measure_$(1).log 2>&1

$(BUILD)/hbf_subarray/stamps/views.done: $(BUILD)/hbf_subarray/stamps/final.done \
    $(BUILD)/hbf_subarray/stamps/views.hash $(VIEW_SEQ_LIBS)/copied
	rm -rf $(VIEWS)/plain $(VIEWS)/budget $(VIEWS)/measure_*
	for corner in slow typ fast; do \
	  $(call orfs,hbf_subarray,$(NUM_CORES)) run RUN_SCRIPT=$(ROOT)/flow/scripts/write_views.tcl \
	    RUN_LOG_NAME_STEM=write_views_$$corner CORNERS=$$corner VIEW_SOURCE=6_final \
	    VIEW_SPEF=$(call results,hbf_subarray)/6_final.spef VIEW_DIR=$(VIEWS) \
	    VIEW_LIB=$(VIEWS)/plain/hbf_subarray_$$corner.lib || exit 1; \
	done
	$(call view_measure,slow) & slow=$$!; $(call view_measure,typ) & typ=$$!; \
	  $(call view_measure,fast) & fast=$$!; status=0; \
	  for pid in $$slow $$typ $$fast; do wait $$pid || status=1; done; \
	  if [ $$status -ne 0 ]; then tail -n 3 $(VIEWS)/measure_*.log; exit 1; fi
	mkdir -p $(VIEWS)/budget
	for corner in slow typ fast; do \
	  $(PYTHON) flow/scripts/view_patch.py --plain $(VIEWS)/plain/hbf_subarray_$$corner.lib \
	    --measure $(VIEWS)/measure_$$corner --budgets $(VIEWS)/hbf_subarray_$$corner.budgets \
	    --out $(VIEWS)/hbf_subarray_$$corner.lib --budget-out $(VIEWS)/budget/hbf_subarray_$$corner.lib \
	    --keep $(foreach pattern,$(view_budget_keep),'$(pattern)') \
	    > $(VIEWS)/view_patch_$$corner.rpt || exit 1; \
	done
	touch $@

# The routed partition's mean register arrival at the slow corner, which
# the top's tree is balanced to
$(eval $(call stage_hash,hbf_subarray,arrival,flow/scripts/write_arrival.tcl,Views))
$(BUILD)/hbf_subarray/stamps/arrival.done: $(BUILD)/hbf_subarray/stamps/final.done \
    $(BUILD)/hbf_subarray/stamps/arrival.hash
	$(call orfs,hbf_subarray,$(NUM_CORES)) run RUN_SCRIPT=$(ROOT)/flow/scripts/write_arrival.tcl \
	  RUN_LOG_NAME_STEM=write_arrival_slow CORNERS=slow VIEW_SOURCE=6_final \
	  VIEW_SPEF=$(call results,hbf_subarray)/6_final.spef VIEW_DIR=$(BUILD)/hbf_subarray/views
	touch $@

# Insertion delay, skew and the skew table at the slow corner: estimated
# after the tree, extracted once routed
clock_tree_report = $(call orfs,hbf_subarray,$(NUM_CORES)) run \
  RUN_SCRIPT=$(ROOT)/scripts/clock_tree_report.tcl RUN_LOG_NAME_STEM=clock_tree_$(1) \
  CTR_LIBERTY='$$(SLOW_LIB_FILES)' CTR_ODB=$(call results,hbf_subarray)/$(2).odb \
  CTR_SDC=$(ROOT)/constraints/hbf_subarray.sdc CTR_LEVEL=hbf_subarray \
  CTR_SCHEDULE=$(ROOT)/flow/skew_schedule.csv CTR_TABLE=$(BUILD)/hbf_subarray/skew_table_$(1).csv $(3)

$(BUILD)/hbf_subarray/clock_tree_cts.rpt: $(BUILD)/hbf_subarray/stamps/cts.done scripts/clock_tree_report.tcl
	$(call clock_tree_report,cts,4_cts) > $@.new
	mv $@.new $@

$(BUILD)/hbf_subarray/clock_tree_final.rpt: $(BUILD)/hbf_subarray/stamps/final.done scripts/clock_tree_report.tcl
	$(call clock_tree_report,final,6_final,CTR_SPEF=$(call results,hbf_subarray)/6_final.spef) > $@.new
	mv $@.new $@

# The project's own checks on the routed partition, and its picture
$(BUILD)/hbf_subarray/cell_mix_final.rpt: $(BUILD)/hbf_subarray/stamps/final.done scripts/cell_mix.py
	$(PYTHON) scripts/cell_mix.py $(call results,hbf_subarray)/6_final.odb --level hbf_subarray > $@.new
	mv $@.new $@

$(BUILD)/hbf_subarray/routed.png: $(BUILD)/hbf_subarray/stamps/final.done flow/scripts/layout_picture.py \
    flow/scripts/picture_canvas.py
	$(OPENROAD_EXE) -python -exit -no_splash flow/scripts/layout_picture.py \
	  $(call results,hbf_subarray)/6_final.odb $@ 1600 > $(BUILD)/hbf_subarray/routed_colours.txt

.PHONY: cts-hbf_subarray grt-hbf_subarray route-hbf_subarray eco-hbf_subarray final-hbf_subarray views-hbf_subarray \
  check-routed-hbf_subarray signoff-hbf_subarray
cts-hbf_subarray: $(BUILD)/hbf_subarray/clock_tree_cts.rpt
grt-hbf_subarray: $(BUILD)/hbf_subarray/stamps/grt.done
route-hbf_subarray: $(BUILD)/hbf_subarray/stamps/route.done
eco-hbf_subarray: $(BUILD)/hbf_subarray/stamps/eco.done
final-hbf_subarray: $(BUILD)/hbf_subarray/stamps/final.done
views-hbf_subarray: $(BUILD)/hbf_subarray/stamps/views.done
check-routed-hbf_subarray: $(BUILD)/hbf_subarray/clock_tree_final.rpt \
    $(BUILD)/hbf_subarray/cell_mix_final.rpt $(BUILD)/hbf_subarray/routed.png

# The whole sign-off of the partition takes several minutes
signoff-hbf_subarray: $(BUILD)/hbf_subarray/stamps/views.done
	signoff run signoff/hbf_subarray.toml

# Top from the clock tree to GDS, on the routed partition's views

top_cts_inputs = flow/scripts/cts_prepare.tcl flow/scripts/cts_prepare_bohol_hbf.tcl flow/scripts/cts_repair_bohol_hbf.tcl \
  constraints/bohol_hbf.sdc flow/skew_schedule.csv
$(eval $(call stage_hash,bohol_hbf,cts,$(top_cts_inputs),Clock tree))
$(eval $(call stage_hash,bohol_hbf,route,flow/scripts/route_prepare.tcl flow/scripts/route_prepare_bohol_hbf.tcl flow/scripts/slew_repair.tcl,Routing))
$(eval $(call stage_hash,bohol_hbf,final,flow/scripts/final_prepare.tcl,Finishing))

# Clock tree of the top's registers, then the partitions' spine, the weight
# SRAMs, the DFE clock buffers and the repair in its POST_CTS_TCL
$(BUILD)/bohol_hbf/stamps/cts.done: $(BUILD)/bohol_hbf/stamps/place.done \
    $(BUILD)/bohol_hbf/stamps/cts.hash $(BUILD)/hbf_subarray/stamps/views.done \
    $(BUILD)/hbf_subarray/stamps/arrival.done
	$(call environment,bohol_hbf,cts)
	$(call orfs,bohol_hbf,$(NUM_CORES)) do-4_1_cts do-4_cts
	touch $@

$(BUILD)/bohol_hbf/stamps/grt.done: $(BUILD)/bohol_hbf/stamps/cts.done \
    $(BUILD)/bohol_hbf/stamps/route.hash
	$(call environment,bohol_hbf,grt)
	$(call orfs,bohol_hbf,$(GRT_CORES)) do-5_1_grt
	touch $@

$(BUILD)/bohol_hbf/stamps/route.done: $(BUILD)/bohol_hbf/stamps/grt.done
	$(call environment,bohol_hbf,route)
	$(call orfs,bohol_hbf,$(NUM_CORES)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# The GDS merge takes the partition's own layout
$(BUILD)/bohol_hbf/stamps/final.done: $(BUILD)/bohol_hbf/stamps/eco.done \
    $(BUILD)/bohol_hbf/stamps/final.hash $(BUILD)/hbf_subarray/stamps/final.done
	$(call environment,bohol_hbf,final)
	$(call orfs,bohol_hbf,$(NUM_CORES)) do-finish do-gds
	touch $@

# Pictures of the routed top, 2400 pixels wide since its own logic is
# sparse beside the partitions
$(BUILD)/bohol_hbf/routed.png: $(BUILD)/bohol_hbf/stamps/final.done flow/scripts/layout_picture.py \
    flow/scripts/picture_canvas.py
	$(OPENROAD_EXE) -python -exit -no_splash flow/scripts/layout_picture.py \
	  $(call results,bohol_hbf)/6_final.odb $@ 2400 > $(BUILD)/bohol_hbf/routed_colours.txt

$(BUILD)/bohol_hbf/clock_tree.png: $(BUILD)/bohol_hbf/stamps/final.done flow/scripts/clock_tree_picture.py \
    flow/scripts/picture_canvas.py
	$(OPENROAD_EXE) -python -exit -no_splash flow/scripts/clock_tree_picture.py \
	  $(call results,bohol_hbf)/6_final.odb $@ 2400 core_clk > $(BUILD)/bohol_hbf/clock_tree.txt

$(BUILD)/bohol_hbf/density.png: $(BUILD)/bohol_hbf/stamps/final.done flow/scripts/density_picture.py \
    flow/scripts/picture_canvas.py
	$(OPENROAD_EXE) -python -exit -no_splash flow/scripts/density_picture.py \
	  $(call results,bohol_hbf)/6_final.odb $@ 2400 > $(BUILD)/bohol_hbf/density.txt

.PHONY: cts-bohol_hbf grt-bohol_hbf route-bohol_hbf eco-bohol_hbf final-bohol_hbf
cts-bohol_hbf: $(BUILD)/bohol_hbf/stamps/cts.done
grt-bohol_hbf: $(BUILD)/bohol_hbf/stamps/grt.done
route-bohol_hbf: $(BUILD)/bohol_hbf/stamps/route.done
eco-bohol_hbf: $(BUILD)/bohol_hbf/stamps/eco.done
final-bohol_hbf: $(BUILD)/bohol_hbf/routed.png $(BUILD)/bohol_hbf/clock_tree.png $(BUILD)/bohol_hbf/density.png

# Continuous integration: the README's test command. The bench and mutants
# run at both levels, the partition goes through global placement with its
# checks and early sign-off, and the top is synthesized on the partition's
# placement views for its own early sign-off.
.PHONY: ci ci-model ci-signoff early-bohol_hbf
ci: ci-model ci-signoff ci-bench-partition ci-flow proofs
	$(MAKE) --no-print-directory early-bohol_hbf TOP_VIEWS=placed

ci-model:
	$(PYTHON) -m pytest -q tests

# Equivalence proofs of the mutants that the testbench cannot catch
.PHONY: proofs
proofs:
	$(PYTHON) formal/run_proofs.py --out $(BUILD)/formal

# The reset, vector and delay tests with the partitions at TAPS 4 to 8, and
# the partition's own bench at the same TAPS
.PHONY: bench-taps ci-bench-partition
bench-taps:
	$(PYTHON) scripts/bench_taps.py --taps 4 5 6 7 8 --out $(BUILD)/bench_taps --jobs $(NUM_CORES)
	$(PYTHON) scripts/bench_taps.py --bench partition --taps 4 5 6 7 8 --out $(BUILD)/bench_partition --jobs $(NUM_CORES)

# Sign-off counts the partition's bench for coverage and mutants but doesn't
# run it as a bench check, so CI runs it as configured and at the widest TAPS
ci-bench-partition:
	$(PYTHON) scripts/bench_taps.py --bench partition --taps 4 8 --out $(BUILD)/bench_partition --jobs $(NUM_CORES)

ci-signoff:
	signoff run signoff/hbf_subarray.toml --only lock,design,bench,coverage,mutants,faults --out build/signoff/ci_hbf_subarray
	signoff run signoff/bohol_hbf.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_bohol_hbf

# Sign-off reads the partition's views from views/, where CI, which routes
# no partition, puts the placed ones
early-bohol_hbf: $(BUILD)/bohol_hbf/stamps/synth.done
	if [ "$(TOP_VIEWS)" = placed ] && [ ! -e $(BUILD)/hbf_subarray/stamps/views.done ]; then \
	  mkdir -p $(BUILD)/hbf_subarray/views && cp $(TOP_VIEW_FILES) $(BUILD)/hbf_subarray/views/; fi
	signoff run signoff/bohol_hbf.toml --early $(call results,bohol_hbf)/1_2_yosys.v \
	  --out build/signoff/early_bohol_hbf

# Sign-off of both levels, our own checks and make signoff
include mk/signoff.mk

# Hand-off views of both levels for the chip
.PHONY: handoff handoff-views-hbf_subarray handoff-views-bohol_hbf handoff-update handoff-compare
include mk/handoff.mk

# Tables of the integration notes
include mk/integration.mk
