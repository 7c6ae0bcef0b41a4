# Sign-off of both levels and our own checks on the routed results

CHECKS := $(BUILD)/checks
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_LIBS := $(KIT_LIB)/fakeram_256x64.lib $(KIT_LIB)/fakeregfile_128x64.lib

# Liberty of one corner (SS, TT or FF), $(2) the folder of the SEQ files
kit_libs = $(foreach vt,RVT LVT SLVT,$(KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(2)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

# Each check writes its report, whose last line is PASS or FAIL with the
# reason. A script that stops without a verdict gets a FAIL line, and the
# recipe always succeeds, so that every check of a target runs.
define run_check
	@mkdir -p $(@D)
	@echo "$(@F): $(strip $(1))"
	@( $(1) ) > $@ 2>&1; status=$$?; last=$$(tail -n 1 $@); \
	  if [ $$status -ne 0 ] && [[ $$last != FAIL* ]]; then echo "FAIL: stopped with exit status $$status" >> $@; fi; \
	  if [ $$status -eq 0 ] && [ "$$last" != PASS ]; then echo "FAIL: no verdict" >> $@; fi
endef

# Once every check has run: the last line of each report, and a failure if
# any of them is not PASS
define judge_checks
	@failed=0; for report in $(filter %.rpt,$^); do \
	  last=$$(tail -n 1 $$report); echo "$$report: $$last"; \
	  [ "$$last" = PASS ] || failed=1; \
	done; exit $$failed
endef

# Checks of each level

# The top is timed on the partition's views that it was built on
CHECK_VIEWS ?= $(TOP_VIEWS_DIR)

partition_results := $(call results,hbf_subarray)
top_results := $(call results,bohol_hbf)
partition_checks := $(addprefix $(CHECKS)/hbf_subarray/,cell_mix.rpt clock_tree.rpt scan_shift.rpt floorplan.rpt)
top_checks := $(addprefix $(CHECKS)/bohol_hbf/,cell_mix.rpt clock_tree.rpt scan_shift.rpt floorplan.rpt \
  four_state_rtl.rpt four_state_netlist.rpt bump_sources.rpt)

# The partition's views against its layout as sign-off exported and
# extracted it, in both modes, at each corner
view_name_SS := slow
view_name_TT := typ
view_name_FF := fast
partition_checks += $(addprefix $(CHECKS)/hbf_subarray/,view_check_SS.rpt view_check_TT.rpt view_check_FF.rpt)

$(CHECKS)/hbf_subarray/view_check_%.rpt: $(CHECKS)/liberty/copied FORCE
	$(call run_check,env VC_LIBERTY='$(call kit_libs,$*,$(CHECKS)/liberty) $(MACRO_LIBS)' \
	  VC_NETLIST=$(PARTITION_SIGNOFF)/layout/final.v VC_SPEF=$(PARTITION_SIGNOFF)/parasitics/$*.spef \
	  VC_VIEW=$(CHECK_VIEWS)/hbf_subarray_$(view_name_$*).lib VC_SDC=constraints/hbf_subarray.sdc \
	  VC_CORNER=$* VC_WORK=$(@D)/view_check_$* sta -no_splash -threads 4 -exit scripts/view_check.tcl)

# Supply bumps
# Sign-off's IR check feeds the top at the bumps in signoff/bohol_hbf_bumps.toml,
# which must be the array that the routed top's M9 straps give.
BUMP_SOURCES := signoff/bohol_hbf_bumps.toml
bump-sources:
	$(OPENROAD_EXE) -python -exit -no_splash scripts/bump_sources.py $(top_results)/6_final.odb $(BUMP_SOURCES)

$(CHECKS)/bohol_hbf/bump_sources.rpt: FORCE
	$(call run_check,$(OPENROAD_EXE) -python -exit -no_splash scripts/bump_sources.py \
	  $(top_results)/6_final.odb $(@D)/bumps.toml $(BUMP_SOURCES))

$(CHECKS)/%/cell_mix.rpt: FORCE
	$(call run_check,$(PYTHON) scripts/cell_mix.py $(call results,$*)/6_final.odb --level $*)

$(CHECKS)/%/floorplan.rpt: FORCE
	$(call run_check,$(OPENROAD_EXE) -python -exit -no_splash scripts/check_floorplan.py $* \
	  flow/$*/config.mk $(call results,$*)/2_floorplan.odb $(call results,$*)/6_final.odb)

# Insertion, skew and the skew table at SS on the extracted level
$(CHECKS)/hbf_subarray/clock_tree.rpt: FORCE
	$(call run_check,env CTR_LIBERTY='$(call kit_libs,SS,$(KIT_LIB)) $(MACRO_LIBS)' \
	  CTR_ODB=$(partition_results)/6_final.odb CTR_SPEF=$(partition_results)/6_final.spef \
	  CTR_SDC=constraints/hbf_subarray.sdc CTR_LEVEL=hbf_subarray CTR_TABLE=$(@D)/skew_table.csv \
	  $(OPENROAD_EXE) -exit -no_splash -threads 4 scripts/clock_tree_report.tcl)

# The top's own registers and SRAMs. A partition's clock pin is no sink
# here, since its view hides the partition's own tree, and the flat report
# judges the hierarchy as a whole. The top's sinks take the skew limit of
# the hierarchy. The skew table takes its hold columns from a run at FF.
top_clock_tree = env CTR_LIBERTY='$(call kit_libs,$(1),$(KIT_LIB)) $(MACRO_LIBS) $(CHECK_VIEWS)/hbf_subarray_$(2).lib' \
  CTR_ODB=$(top_results)/6_final.odb CTR_SPEF=$(top_results)/6_final.spef \
  CTR_SDC=constraints/bohol_hbf.sdc CTR_LEVEL=bohol_hbf CTR_SKIP_CELLS=hbf_subarray CTR_MAX_SKEW_PS=100 \
  $(OPENROAD_EXE) -exit -no_splash -threads 4 scripts/clock_tree_report.tcl

$(CHECKS)/bohol_hbf/clock_tree_ff.rpt: FORCE
	$(call run_check,CTR_ROLE=hold CTR_TABLE=$(@D)/skew_table_ff.csv $(call top_clock_tree,FF,fast))

$(CHECKS)/bohol_hbf/clock_tree.rpt: $(CHECKS)/bohol_hbf/clock_tree_ff.rpt FORCE
	$(call run_check,CTR_HOLD_TABLE=$(@D)/skew_table_ff.csv CTR_TABLE=$(@D)/skew_table.csv \
	  $(call top_clock_tree,SS,slow))

$(CHECKS)/hbf_subarray/scan_shift.rpt: FORCE
	$(call run_check,$(PYTHON) scripts/scan_shift.py --netlist $(partition_results)/6_final.v \
	  --chains $(BUILD)/hbf_subarray/scan/chains.json --out $(@D)/scan_shift)

$(CHECKS)/bohol_hbf/scan_shift.rpt: FORCE
	$(call run_check,$(PYTHON) scripts/scan_shift.py --netlist $(top_results)/6_final.v \
	  --netlist $(partition_results)/6_final.v --chains $(BUILD)/bohol_hbf/scan/chains.json \
	  --partition-chains $(BUILD)/hbf_subarray/scan/chains.json --out $(@D)/scan_shift)

$(CHECKS)/bohol_hbf/four_state_rtl.rpt: FORCE
	$(call run_check,$(PYTHON) scripts/four_state_reset.py --out $(@D)/four_state_rtl)

$(CHECKS)/bohol_hbf/four_state_netlist.rpt: FORCE
	$(call run_check,$(PYTHON) scripts/four_state_reset.py --netlist $(top_results)/6_final.v \
	  --netlist $(partition_results)/6_final.v --out $(@D)/four_state_netlist)

# Known-risk paths by name on each level's sign-off export, setup at SS and
# hold at FF in both modes, and the lane FIFO crossings' max delay at each
RISK_CORNERS := SS FF
risk_reports = $(foreach mode,func shift,$(foreach corner,$(RISK_CORNERS),$(CHECKS)/$(1)/risk_paths_$(mode)_$(corner).rpt))
partition_checks += $(call risk_reports,hbf_subarray)
top_checks += $(call risk_reports,bohol_hbf)

risk_mode = $(word 1,$(subst _, ,$*))
risk_corner = $(word 2,$(subst _, ,$*))
risk_view = $(CHECK_VIEWS)/hbf_subarray_$(if $(filter FF,$(1)),fast,$(if $(filter SS,$(1)),slow,typ)).lib
risk_paths = env RP_MODE=$(risk_mode) RP_CORNER=$(risk_corner) \
  RP_LIBERTY='$(call kit_libs,$(risk_corner),$(CHECKS)/liberty) $(MACRO_LIBS) $(1)' \
  sta -no_splash -threads 4 -exit scripts/risk_paths.tcl

$(CHECKS)/hbf_subarray/risk_paths_%.rpt: $(CHECKS)/liberty/copied FORCE
	$(call run_check,RP_LEVEL=hbf_subarray RP_NETLISTS=$(PARTITION_SIGNOFF)/layout/final.v \
	  RP_SPEF=$(PARTITION_SIGNOFF)/parasitics/$(risk_corner).spef RP_SDC=constraints/hbf_subarray.sdc \
	  $(call risk_paths))

# The weight fan-out ends at the partitions' pins, as the view times them
$(CHECKS)/bohol_hbf/risk_paths_%.rpt: $(CHECKS)/liberty/copied FORCE
	$(call run_check,RP_LEVEL=bohol_hbf RP_NETLISTS=$(TOP_SIGNOFF)/layout/final.v \
	  RP_SPEF=$(TOP_SIGNOFF)/parasitics/$(risk_corner).spef RP_SDC=constraints/bohol_hbf.sdc \
	  $(call risk_paths,$(call risk_view,$(risk_corner))))

.PHONY: checks-hbf_subarray checks-bohol_hbf checks-flat signoff bump-sources
checks-hbf_subarray: $(partition_checks)
	$(judge_checks)

checks-bohol_hbf: $(top_checks)
	$(judge_checks)

# Flat checks of the hierarchy

# Both levels as their sign-off runs exported and extracted them, each
# partition copy with the partition's SPEF
PARTITION_SIGNOFF ?= $(BUILD)/signoff/hbf_subarray
TOP_SIGNOFF ?= $(BUILD)/signoff/bohol_hbf
FLAT_TOP_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
FLAT_NETLISTS = $(FLAT_TOP_NETLIST) $(PARTITION_SIGNOFF)/layout/final.v
flat_top_spef = $(or $(FLAT_TOP_SPEF),$(TOP_SIGNOFF)/parasitics/$(1).spef)
flat_spef = $(call flat_top_spef,$(1)) $(foreach n,0 1 2 3,u_subarray$(n)=$(PARTITION_SIGNOFF)/parasitics/$(1).spef)
FLAT_SDC := constraints/bohol_hbf.sdc constraints/bohol_hbf_flat.sdc
FLAT_CORNERS ?= SS FF TT
flat_timing := $(foreach mode,func shift,$(foreach corner,$(FLAT_CORNERS),$(CHECKS)/flat/timing_$(mode)_$(corner).rpt))

# OpenSTA passes no clock edge through an ICG whose output arc has this
# 'when' condition once SE is held at 1, which leaves every gated register
# untimed in shift mode. The flat run reads copies of the kit's SEQ
# Liberty without the condition.
%/liberty/copied:
	mkdir -p $(@D)
	for lib in $(KIT_LIB)/asap7sc7p5t_SEQ_{RVT,LVT,SLVT}_{SS,TT,FF}_nldm_220123.lib; do \
	  sed '/when : "(ENA) + (!ENA \* SE)";/d' $$lib > $(@D)/$$(basename $$lib) || exit 1; \
	done
	touch $@

flat_mode = $(word 1,$(subst _, ,$*))
flat_corner = $(word 2,$(subst _, ,$*))
$(CHECKS)/flat/timing_%.rpt: $(CHECKS)/liberty/copied FORCE
	$(call run_check,env FT_LIBERTY='$(call kit_libs,$(flat_corner),$(CHECKS)/liberty) $(MACRO_LIBS)' \
	  FT_NETLISTS='$(FLAT_NETLISTS)' FT_SPEF='$(call flat_spef,$(flat_corner))' FT_SDC='$(FLAT_SDC)' \
	  FT_MODE=$(flat_mode) FT_CORNER=$(flat_corner) sta -no_splash -threads 4 -exit scripts/flat_timing.tcl)

# Insertion and skew across the hierarchy, and within each partition copy,
# with the skew table's hold columns from a run at FF
flat_clock_tree = env CTR_LIBERTY='$(call kit_libs,$(1),$(CHECKS)/liberty) $(MACRO_LIBS)' \
  CTR_NETLISTS='$(FLAT_NETLISTS)' CTR_TOP=bohol_hbf CTR_SPEF='$(call flat_spef,$(1))' CTR_SDC='$(FLAT_SDC)' \
  CTR_PARTITIONS='u_subarray0 u_subarray1 u_subarray2 u_subarray3' CTR_MAX_SKEW_PS=100 \
  sta -no_splash -threads 4 -exit scripts/clock_tree_report.tcl

$(CHECKS)/flat/clock_tree_ff.rpt: $(CHECKS)/liberty/copied FORCE
	$(call run_check,CTR_ROLE=hold CTR_TABLE=$(@D)/skew_table_ff.csv $(call flat_clock_tree,FF))

$(CHECKS)/flat/clock_tree.rpt: $(CHECKS)/liberty/copied $(CHECKS)/flat/clock_tree_ff.rpt FORCE
	$(call run_check,CTR_HOLD_TABLE=$(@D)/skew_table_ff.csv CTR_TABLE=$(@D)/skew_table.csv $(call flat_clock_tree,SS))

# Known-risk paths across the hierarchy: every partition copy's, and the
# weight fan-out through the partitions' pins to their input registers
flat_risk := $(foreach mode,func shift,$(foreach corner,$(RISK_CORNERS),$(CHECKS)/flat/risk_paths_$(mode)_$(corner).rpt))

$(CHECKS)/flat/risk_paths_%.rpt: $(CHECKS)/liberty/copied FORCE
	$(call run_check,RP_LEVEL=flat RP_NETLISTS='$(FLAT_NETLISTS)' RP_SPEF='$(call flat_spef,$(risk_corner))' \
	  RP_SDC='$(FLAT_SDC)' $(call risk_paths))

# Each level's worst endpoints against the flat run, and the partition's
# port budgets against the share that the flat paths use
$(CHECKS)/flat/correlation.rpt: $(CHECKS)/liberty/copied FORCE
	$(call run_check,$(PYTHON) scripts/flat_correlation.py --mode func --mode shift \
	  --partition-signoff $(PARTITION_SIGNOFF) --top-signoff $(TOP_SIGNOFF) \
	  --flat-top-netlist $(FLAT_TOP_NETLIST) $(if $(FLAT_TOP_SPEF),--flat-top-spef $(FLAT_TOP_SPEF)) \
	  --flat-liberty-ss '$(call kit_libs,SS,$(CHECKS)/liberty) $(MACRO_LIBS)' \
	  --flat-liberty-ff '$(call kit_libs,FF,$(CHECKS)/liberty) $(MACRO_LIBS)' --work $(@D)/correlation)

checks-flat: $(flat_timing) $(CHECKS)/flat/clock_tree.rpt $(flat_risk) $(CHECKS)/flat/correlation.rpt
	$(judge_checks)

# make signoff: every level from the sources to GDS, sign-off and checks.
# Each level's hand-off views are written ahead of its sign-off run, which
# compares them with the committed ones (make handoff collects the rest).

# A step that fails to build ends the chain. A sign-off verdict other than
# PASS, or a failed check, is recorded and the chain goes on, and the
# target fails at the end.
#
# The partition's sign-off run and checks need only its own build, so they
# run beside the top's build, which keeps FULL_CORES threads while they
# have SIDE_CORES, within the machine's 15 cores. The checks read the
# sign-off runs' exports, so the top's checks and the flat run follow the
# top's sign-off run, side by side in one make. Run one after the other,
# the release build of runs hs-rc1 and top-rc1 took 5.5 h.
SUMMARY := $(BUILD)/signoff_summary.txt
FULL_CORES := 8
SIDE_CORES := 6
now := date -u '+%Y-%m-%d %H:%M:%S UTC'

# Each of these is one shell command, so that steps can run side by side.
define build_cmd
{ echo "$(1): started $$($(now))" >> $(SUMMARY); \
  $(MAKE) --no-print-directory -j 1 NUM_CORES=$(FULL_CORES) $(2) > $(BUILD)/signoff_$(3).log 2>&1; status=$$?; \
  if [ $$status -eq 0 ]; then echo "$(1): done $$($(now))" >> $(SUMMARY); \
  else echo "$(1): FAIL, exit status $$status, see $(BUILD)/signoff_$(3).log" >> $(SUMMARY); fi; \
  [ $$status -eq 0 ]; }
endef

define signoff_cmd
{ echo "sign-off of $(1): started $$($(now))" >> $(SUMMARY); \
  signoff run signoff/$(1).toml --record -j $(2) > $(BUILD)/signoff_$(1).log 2>&1; \
  verdict=$$(grep '^SIGNOFF ' $(BUILD)/signoff_$(1).log | tail -n 1); \
  echo "sign-off of $(1): $${verdict:-FAIL, no verdict} $$($(now))" >> $(SUMMARY); }
endef

# $(1): log name, $(2): check targets, made in one make so that the
# checks they share are made once
define check_cmd
{ echo "$(1): started $$($(now))" >> $(SUMMARY); \
  $(MAKE) --no-print-directory -k -j $(words $(2)) $(2) > $(BUILD)/signoff_$(1).log 2>&1; status=$$?; \
  grep '^$(CHECKS)/.*\.rpt: ' $(BUILD)/signoff_$(1).log | sed 's|^$(CHECKS)/||' >> $(SUMMARY); \
  if [ $$status -eq 0 ]; then echo "$(2): PASS $$($(now))" >> $(SUMMARY); \
  else echo "$(2): FAIL $$($(now))" >> $(SUMMARY); fi; }
endef

signoff:
	@mkdir -p $(BUILD)
	@echo "make signoff started $$($(now))" > $(SUMMARY)
	@$(call build_cmd,partition to GDS,$(BUILD)/hbf_subarray/stamps/final.done,partition_gds)
	@$(call build_cmd,partition views,views-hbf_subarray,partition_views)
	@$(call build_cmd,partition hand-off views,handoff-views-hbf_subarray,partition_handoff)
	@( $(call signoff_cmd,hbf_subarray,$(SIDE_CORES)); \
	   $(call check_cmd,checks-hbf_subarray,checks-hbf_subarray) ) & side=$$!; \
	  $(call build_cmd,top to GDS,final-bohol_hbf,top_gds) && \
	  $(call build_cmd,top hand-off views,handoff-views-bohol_hbf,top_handoff); status=$$?; \
	  wait $$side; exit $$status
	@$(call signoff_cmd,bohol_hbf,$(FULL_CORES))
	@$(call check_cmd,checks-bohol_hbf,checks-bohol_hbf checks-flat)
	@echo "make signoff ended $$($(now))" >> $(SUMMARY)
	@cat $(SUMMARY)
	@! grep -q -E 'FAIL|OPEN|ERROR|PARTIAL' $(SUMMARY)
