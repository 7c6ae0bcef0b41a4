# bohol_hbf constraints, in ps and fF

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

set partitions {0 1 2 3}

# Clocks
# The functional clocks come first, because the flow takes the first -period
# in this file as the synthesis target.
if {$sdc_mode ne "shift"} {
  create_clock -name core_clk -period 1000 [get_ports core_clk]
  foreach n $partitions {
    create_clock -name dfe_clk$n -period 2034.5 [get_ports dfe_clk$n]
  }
  create_clock -name reg_clk -period 20000 [get_ports reg_clk]
  set_clock_uncertainty -setup 30 [get_clocks core_clk]
  set_clock_uncertainty -setup 61 [get_clocks dfe_clk*]
  set_clock_uncertainty -setup 600 [get_clocks reg_clk]
} else {
  create_clock -name core_clk -period 5000 [get_ports core_clk]
  foreach n $partitions {
    create_clock -name dfe_clk$n -period 5000 [get_ports dfe_clk$n]
  }
  create_clock -name reg_clk -period 5000 [get_ports reg_clk]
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

# The weight SRAMs have a typical view only, so they take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Port drivers and loads
# These come ahead of every port delay, because at_mean_arrival times the
# clock tree and a later load would not reach it.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk dfe_clk* reg_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# Port budgets
# Every budget counts from the mean clock arrival at the top's own
# registers. In shift mode every port has 1500 ps, 30% of the period, and
# the partitions' scan ports have 2000 ps, which leaves 500 ps for the route
# from the west edge to the far partition.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set reg_edge [at_mean_arrival reg_clk]
foreach n $partitions {
  set dfe_edge($n) [at_mean_arrival dfe_clk$n]
}

set shifting [expr {$sdc_mode eq "shift"}]

# Fronthaul RE stream, north edge, core_clk
set budget [expr {$shifting ? 1500 : 650}]
set_input_delay {*}$core_edge -max $budget [get_ports -filter "direction == input" fh_*]
set_input_delay {*}$core_edge -min 0 [get_ports -filter "direction == input" fh_*]
set_output_delay {*}$core_edge -max $budget [get_ports fh_ready]
set_output_delay {*}$core_edge -min 0 [get_ports fh_ready]

# Weight stream, north edge, core_clk
set budget [expr {$shifting ? 1500 : 500}]
set_input_delay {*}$core_edge -max $budget [get_ports -filter "direction == input" wt_*]
set_input_delay {*}$core_edge -min 0 [get_ports -filter "direction == input" wt_*]
set_output_delay {*}$core_edge -max $budget [get_ports wt_ready]
set_output_delay {*}$core_edge -min 0 [get_ports wt_ready]

# Symbol strobe, north edge, core_clk
set budget [expr {$shifting ? 1500 : 450}]
set_input_delay {*}$core_edge -max $budget [get_ports sym_strobe]
set_input_delay {*}$core_edge -min 0 [get_ports sym_strobe]

# Modulators, south edge, core_clk
set budget [expr {$shifting ? 1500 : 450}]
set_input_delay {*}$core_edge -max $budget [get_ports -filter "direction == input" mod*]
set_input_delay {*}$core_edge -min 0 [get_ports -filter "direction == input" mod*]
set_output_delay {*}$core_edge -max $budget [get_ports -filter "direction == output" mod*]
set_output_delay {*}$core_edge -min 0 [get_ports -filter "direction == output" mod*]

# DFE lanes, south edge, each on its own dfe_clk
set budget [expr {$shifting ? 1500 : 1000}]
foreach n $partitions {
  set_output_delay {*}$dfe_edge($n) -max $budget [get_ports lane${n}_*]
  set_output_delay {*}$dfe_edge($n) -min 0 [get_ports lane${n}_*]
}

# Register port, east edge, reg_clk
set budget [expr {$shifting ? 1500 : 8000}]
set_input_delay {*}$reg_edge -max $budget [get_ports -filter "direction == input" csr_*]
set_input_delay {*}$reg_edge -min 0 [get_ports -filter "direction == input" csr_*]
set_output_delay {*}$reg_edge -max $budget [get_ports -filter "direction == output" csr_*]
set_output_delay {*}$reg_edge -min 0 [get_ports -filter "direction == output" csr_*]

# Scan chains
# Partition n has chains 5n to 5n+3 on core_clk and chain 5n+4 on its
# dfe_clk. Chains 20 and 21 are the top's on core_clk, and chain 22 is on
# reg_clk. The ports keep a budget in every mode, so that the ends of every
# chain are constrained endpoints and no exception is needed. While shifting
# it is 1500 ps, 30% of the period. Outside shift mode the chains carry no
# data (scan_en low selects D), and a token 100 ps outside leaves the rest of
# the core cycle to the route across the top: from the west edge to the far
# partition, the 500 ps of a functional port's budget left u_subarray3's
# chain ends 87 ps short (run top-c2).
if {$shifting} {
  set scan_budget 1500
} else {
  set scan_budget 100
}

foreach n $partitions {
  for {set chain [expr {5 * $n}]} {$chain < 5 * $n + 4} {incr chain} {
    set_input_delay {*}$core_edge -max $scan_budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$core_edge -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$core_edge -max $scan_budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$core_edge -min 0 [get_ports "scan_out\[$chain\]"]
  }
  set chain [expr {5 * $n + 4}]
  set_input_delay {*}$dfe_edge($n) -max $scan_budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$dfe_edge($n) -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$dfe_edge($n) -max $scan_budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$dfe_edge($n) -min 0 [get_ports "scan_out\[$chain\]"]
}
foreach chain {20 21} {
  set_input_delay {*}$core_edge -max $scan_budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$core_edge -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$core_edge -max $scan_budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$core_edge -min 0 [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$reg_edge -max $scan_budget [get_ports {scan_in[22]}]
set_input_delay {*}$reg_edge -min 0 [get_ports {scan_in[22]}]
set_output_delay {*}$reg_edge -max $scan_budget [get_ports {scan_out[22]}]
set_output_delay {*}$reg_edge -min 0 [get_ports {scan_out[22]}]

# In the flow's own mode scan_en is free, and its paths are repaired like the
# others. The enable must reach the partitions' pins, which the spine clocks
# about 250 ps ahead of the top's registers that its budget counts from, so
# it keeps no budget outside and has the whole core cycle on chip. (Half the
# cycle outside stalled repair at global route in run top-c1.) This is the
# only timing that scan_en gets. Both sign-off modes hold it by case
# analysis, so sign-off times no path from it, and the integration notes
# give the tester's rule instead.
if {$sdc_mode eq "flow"} {
  set_input_delay {*}$core_edge -max 0 [get_ports scan_en]
  set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
  set_input_delay {*}$reg_edge -max 0 -add_delay [get_ports scan_en]
  set_input_delay {*}$reg_edge -min 0 -add_delay [get_ports scan_en]
  foreach n {0 1 2 3} {
    set_input_delay {*}$dfe_edge($n) -max 0 -add_delay [get_ports scan_en]
    set_input_delay {*}$dfe_edge($n) -min 0 -add_delay [get_ports scan_en]
  }

  # Each of these delays is meant for its own clock's registers. Between two
  # of these clocks the edges have no fixed phase, and without this the timer
  # pairs edges 25 ps apart, so that scan_en from dfe_clk0 missed reg_clk
  # registers by 1.5 ns and placement repair chased it.
  set scan_clocks [list core_clk reg_clk dfe_clk0 dfe_clk1 dfe_clk2 dfe_clk3]
  foreach launch $scan_clocks {
    foreach capture $scan_clocks {
      if {$launch ne $capture} {
        set_false_path -from [get_clocks $launch] -through [get_ports scan_en] -to [get_clocks $capture]
      }
    }
  }
}

# Register port crossing
# The request crosses into core_clk and the acknowledge back into reg_clk
# through two-flop synchronizers. Address, write flag and write data, and the
# read data on the way back, are held by the handshake and sampled only
# after the synchronized request or acknowledge. These are the only paths
# between the two clocks at this level. Each is bounded to one core_clk
# period without clock latency, and has no hold check, since the clocks have
# no fixed phase.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# Resets
# Every reset port is asynchronous and reaches only reset synchronizers, at
# this level or in a partition. They are bounded like the crossings, with no
# hold check.
set reset_ports [get_ports {core_rst_n dfe_rst_n* reg_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
