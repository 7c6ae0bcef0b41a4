# hbf_subarray constraints, in ps and fF

# Mode
# Sign-off names the mode in HBF_SDC_MODE (func or shift). The flow leaves it
# unset and gets functional clocks with scan_en free, so that repair sees the
# functional paths and the shift paths together.
if {[info exists ::env(HBF_SDC_MODE)]} {
  set sdc_mode $::env(HBF_SDC_MODE)
} else {
  set sdc_mode flow
}
if {$sdc_mode ni {func shift flow}} {
  error "HBF_SDC_MODE is $sdc_mode; it must be func, shift or flow"
}

# Clocks
# The functional clocks come first, because the flow takes the first -period
# in this file as the synthesis target.
if {$sdc_mode ne "shift"} {
  create_clock -name core_clk -period 1000 [get_ports core_clk]
  create_clock -name dfe_clk -period 2034.5 [get_ports dfe_clk]
  set_clock_uncertainty -setup 30 [get_clocks core_clk]
  set_clock_uncertainty -setup 61 [get_clocks dfe_clk]
} else {
  create_clock -name core_clk -period 5000 [get_ports core_clk]
  create_clock -name dfe_clk -period 5000 [get_ports dfe_clk]
  set_clock_uncertainty -setup 150 [all_clocks]
}
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable
# scan_en is the scan flops' shift enable and the clock gates' test enable.
# Each sign-off mode holds it at its own value, and the flow leaves it free.
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register files have a typical view only, so they take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Port drivers and loads
# These come ahead of every port delay, because at_mean_arrival times the
# clock tree and a later load would not reach it.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk dfe_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# Port budgets
# Every budget counts from the mean clock arrival at our registers, as the
# top's do at its own. The -max figures are the top's share of the cycle
# outside our port; the -min figures bound its shortest path: a negative
# output minimum is a hold time that we keep after our edge, and a negative
# input minimum lets the top's data change that much before it.
#
# South edge: mod_* and lane_* reach the top's ports through a buffer in the
# top's 15 um strip along the die edge. The top has 450 ps on mod_* each way
# and 1000 ps out on the lane. On the lane we take 1050 ps, 50 ps for the
# strip. On the modulator outputs the flat run of runs top-r9 and hs-e2
# needed 546.9 ps outside (flat_correlation.py), since the strip also holds
# the hold delay of the output ports' zero minimum, so the top gets 600 ps;
# the partition's own outputs had 214.6 ps of setup to spare at SS there.
# The modulator inputs keep 500 ps for setup (52.7 ps to spare inside), and
# their data may change 15 ps before our edge, so that the strip's single
# buffer needs no hold delay: the flat run's earliest was 2.0 ps before it.
#
# North edge: re_*, cfg_* and sym_* are launched by top flops and cross the
# top to our edge, and re_stall and cfg_r* end at top flops. Of the 970 ps
# that setup uncertainty leaves, the top's clock-to-output and route get
# about half, 500 ps in and out. The outputs' route to the top's register
# bus and ingress needed 556.4 ps in the same flat run, with 286.5 ps to
# spare inside, so they get 600 ps too.
#
# Both groups of outputs keep their data 35 ps after our edge, where they
# had 47.9 and 52.6 ps of hold to spare inside at FF. Without that the top
# put in its hold delay at every modulator output port (264 buffers in run
# top-r9).
#
# In shift mode every port has 2000 ps, 40% of the period. The tester holds
# the functional ports, and the top's scan ports keep 1500 ps, which leaves
# 500 ps for the route across the top.
#
# Four groups then got more of the cycle where the top used nearly all of
# its share and we had slack to spare. The top's flat paths used 498.9 ps of
# the modulator inputs' 500, 591.3 ps of the north outputs' 600 and 493.7
# ps of the scan inputs' 500 in runs top-rc2 and hs-rc2, and a clean
# rebuild of the same commit used 500.7 ps at the modulator inputs. Those
# go to 520, 620 and 540 ps, and the lane outputs, which used 1039.6 ps of
# 1050, to 1100 ps, so that a rebuild that moves by a few ps still meets
# them. On our side the modulator inputs had the least to spare, about
# 11 ps at SS in hs-rc2, so the flow's repair takes up the other 9 ps.
#
# The minimums are the same in both modes. The top is built once for both,
# and its paths to and from us do not change with the mode: with a zero
# minimum in shift mode, the modulator inputs' data, allowed 15 ps early in
# functional mode, reached our port 4.5 ps before the edge in the flat run of
# runs top-rc1 and hs-rc1, a failure in shift mode only.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set dfe_edge [at_mean_arrival dfe_clk]

if {$sdc_mode eq "shift"} {
  set north_budget 2000
  set north_out_budget 2000
  set modulator_budget 2000
  set modulator_out_budget 2000
  set lane_budget 2000
  set scan_budget 2000
} else {
  set north_budget 500
  set north_out_budget 620
  set modulator_budget 520
  set modulator_out_budget 600
  set lane_budget 1100
  set scan_budget 540
}
set output_hold 35
set modulator_in_early 15

# RE broadcast, register bus and release, north edge, core_clk
set north_in [get_ports -filter "direction == input" {re_* cfg_* sym_*}]
set north_out [get_ports -filter "direction == output" {re_* cfg_*}]
set_input_delay {*}$core_edge -max $north_budget $north_in
set_input_delay {*}$core_edge -min 0 $north_in
set_output_delay {*}$core_edge -max $north_out_budget $north_out
set_output_delay {*}$core_edge -min [expr {-$output_hold}] $north_out

# Modulator, south edge, core_clk
set modulator_in [get_ports -filter "direction == input" mod_*]
set modulator_out [get_ports -filter "direction == output" mod_*]
set_input_delay {*}$core_edge -max $modulator_budget $modulator_in
set_input_delay {*}$core_edge -min [expr {-$modulator_in_early}] $modulator_in
set_output_delay {*}$core_edge -max $modulator_out_budget $modulator_out
set_output_delay {*}$core_edge -min [expr {-$output_hold}] $modulator_out

# DFE lane, south edge, dfe_clk
set_output_delay {*}$dfe_edge -max $lane_budget [get_ports lane_*]
set_output_delay {*}$dfe_edge -min 0 [get_ports lane_*]

# Scan chains
# Chains 0 to 3 are on core_clk and chain 4 on dfe_clk. The ports keep a
# budget in every mode, so that the first and last flop of each chain have a
# requirement outside shift mode too.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_edge -max $scan_budget $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max $scan_budget $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$dfe_edge -max $scan_budget [get_ports {scan_in[4]}]
set_input_delay {*}$dfe_edge -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$dfe_edge -max $scan_budget [get_ports {scan_out[4]}]
set_output_delay {*}$dfe_edge -min 0 [get_ports {scan_out[4]}]

# In the flow's own mode scan_en is free, so it takes the north budget from
# both clocks, and its paths to the scan flops and clock gates are repaired.
if {$sdc_mode eq "flow"} {
  set_input_delay {*}$core_edge -max $north_budget [get_ports scan_en]
  set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
  set_input_delay {*}$dfe_edge -max $north_budget -add_delay [get_ports scan_en]
  set_input_delay {*}$dfe_edge -min 0 -add_delay [get_ports scan_en]
}

if {$sdc_mode ne "shift"} {
  # Scan outputs are observed only while shifting. In functional mode they
  # follow the last flop of each chain and nothing reads them. Before the
  # flow stitches the chains, the scan inputs drive nothing and the outputs
  # are tied low, so there is no path to cut yet.
  if {[llength [get_pins -quiet -of_objects [get_nets -quiet scan_in*]]]} {
    set_false_path -to [get_ports scan_out*]
  }
}

# Lane FIFO crossing
# The FIFO's Gray pointers pass through two-flop synchronizers each way, and
# its storage is read on dfe_clk only once the synchronized write pointer
# covers the entry. These are the only paths between the two clocks. Each is
# bounded to one core_clk period without clock latency, and has no hold
# check, since the clocks have no fixed phase.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks dfe_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks dfe_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks dfe_clk]
set_false_path -hold -from [get_clocks dfe_clk] -to [get_clocks core_clk]

# Resets
# Both reset ports are asynchronous and reach only reset synchronizers, one
# in each clock. They are bounded like the crossings, with no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n dfe_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n dfe_rst_n}]
