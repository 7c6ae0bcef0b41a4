# Slew repair after the timing repair at global route (POST_GLOBAL_ROUTE_TCL
# of the top)
#
# The stock global route stage repairs slew and capacitance, then timing.
# In run top-rc1 the timing repair took out 77 of the buffers that the
# design repair had put in and sized up 266 cells, and at the end of the
# stage 39 pins were over the 320 ps limit at the slow corner on the global
# routes' parasitics, two of them still over sign-off's limit after the
# ECO. This repeats the design repair with the level's margins on the final
# global routes, and routes the nets that it changed.

global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
