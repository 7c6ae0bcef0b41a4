# Abstract and timing model of the routed top for the chip, one corner a
# session (ORFS 'make run' with CORNERS set to that corner alone)
#   VIEW_SPEF  the top's extracted parasitics
#   VIEW_DIR   folder that receives the LEF and, unless VIEW_LIB names
#              another file, the corner's Liberty
#   VIEW_LIB   the Liberty as write_timing_model writes it (optional);
#              flow/scripts/view_patch.py corrects it for the chip

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Constraints without drivers
# write_timing_model counts a port's driving cell into every arc, 25 ps for
# a clock port's, and the chip's own drivers act through the model's input
# slew tables. The final SDC is read without its set_driving_cell lines,
# into a copy of each corner's own, since make may run the corners at once.
set corner [lindex $::env(CORNERS) 0]
if { [llength $::env(CORNERS)] != 1 } {
  utl::error FLW 951 "write_top_views: CORNERS must name one corner, not $::env(CORNERS)"
}
set model_sdc $::env(OBJECTS_DIR)/top_views_$corner.sdc
set source [open $::env(RESULTS_DIR)/6_final.sdc]
set target [open $model_sdc w]
set dropped 0
foreach line [split [read $source] "\n"] {
  if { [regexp {^\s*set_driving_cell\s} $line] } {
    incr dropped
  } else {
    puts $target $line
  }
}
close $source
close $target
if { $dropped == 0 } {
  utl::error FLW 950 "write_top_views: no set_driving_cell in 6_final.sdc, so the constraints are not the top's"
}
read_sdc $model_sdc

# Routed parasitics and the built tree
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set lib $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
if { [info exists ::env(VIEW_LIB)] } {
  set lib $::env(VIEW_LIB)
}
file mkdir $::env(VIEW_DIR) [file dirname $lib]
write_timing_model -scene $corner $lib

# Every session writes the same LEF, so each writes its own copy and renames it
set lef $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
write_abstract_lef -bloat_occupied_layers $lef.$corner
file rename -force $lef.$corner $lef
utl::info FLW 952 "write_top_views: $dropped driving cells left out, $corner view written"
