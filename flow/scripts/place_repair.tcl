# Setup repair on the placed netlist, which the stock flow leaves to the
# clock tree step. Run after global placement (POST_RESIZE_TCL) and again
# after legalization (POST_DETAIL_PLACE_TCL), since legalization moves the
# upsized cells.

estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 10 -skip_last_gasp -verbose

detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

global_connect
