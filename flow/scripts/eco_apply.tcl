# Flavour swaps of eco_timing.tcl on the router's output, written as 5_route.odb

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

set block [ord::get_db_block]
set swaps [open $::env(OBJECTS_DIR)/eco_swaps.txt]
set count 0
foreach line [split [read $swaps] "\n"] {
  if { $line == "" } {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if { $inst == "NULL" || $master == "NULL" } {
    utl::error FLW 961 "eco_apply: no instance $name or master $master_name"
  }
  $inst swapMaster $master
  incr count
}
close $swaps
utl::info FLW 962 "eco_apply: $count flavour swaps"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
