# Mean register arrival of the routed partition from its clock port, at
# one corner (ORFS 'make run' with CORNERS set to that corner alone), for
# the top's tree (cts_repair_bohol_hbf.tcl) and its timing ECO
#   VIEW_SOURCE  stage whose database is read, such as 6_final
#   VIEW_SPEF    its extracted parasitics
#   VIEW_DIR     folder that receives DESIGN_NAME_CORNER.arrival
#
# The view's clock tree paths give only the earliest and the latest
# register (200.3 and 268.4 ps at slow), whose middle lay 25.7 ps before
# the mean that sign-off measures (260.1 ps in run hs-e2). The top balanced
# to that middle put its registers about 40 ps before the partitions' (run
# top-r4). The mean here is the one that the SDC's port budgets use
# (mean_clock_arrival, midway between early and late).

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb
read_spef $::env(VIEW_SPEF)
# The level's own constraints in the functional mode, as sign-off reads
# them (the stage's SDC has its port budgets already resolved)
set ::env(HBF_SDC_MODE) func
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

set corner [lindex $::env(CORNERS) 0]
set mean [mean_clock_arrival core_clk]
if { ![string is double -strict $mean] || $mean <= 0 } {
  utl::error FLW 940 "write_arrival: no core_clk register arrival ($mean)"
}
file mkdir $::env(VIEW_DIR)
set stream [open $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.arrival w]
puts $stream [format "core_clk %.2f" $mean]
close $stream
utl::info FLW 941 [format "write_arrival: core_clk registers at %.2f ps mean at %s" $mean $corner]
