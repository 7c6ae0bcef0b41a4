# Abstract and timing model of the partition, one corner a session
# (ORFS 'make run' with CORNERS set to that corner alone)
#   VIEW_SOURCE  stage whose database is written out, such as 3_place
#   VIEW_SPEF    extracted parasitics of a routed VIEW_SOURCE (optional)
#   VIEW_DIR     folder that receives the LEF and the corner's Liberty

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

# write_timing_model counts a port's driving cell into every arc, so the
# views are written from the constraints without set_driving_cell
set sdc [open $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).sdc]
set views_sdc [open $::env(OBJECTS_DIR)/views.sdc w]
foreach line [split [read $sdc] "\n"] {
  if { ![string match "set_driving_cell*" [string trim $line]] } {
    puts $views_sdc $line
  }
}
close $sdc
close $views_sdc
read_sdc $::env(OBJECTS_DIR)/views.sdc

# A routed partition has its tree, so its clocks are propagated
if { [info exists ::env(VIEW_SPEF)] } {
  read_spef $::env(VIEW_SPEF)
  set_propagated_clock [all_clocks]
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
file mkdir $::env(VIEW_DIR)
write_timing_model -scene $corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
