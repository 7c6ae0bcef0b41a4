# Register file clocks, constraints, offsets and repair after the tree
# (POST_CTS_TCL, with SKIP_CTS_REPAIR_TIMING = 1)

set block [ord::get_db_block]

# Leaf nets of a tree: nets below root_net, through buffers only, that
# reach a flop's clock pin. Leaves that feed clock gates are left out,
# because the builder clocks them early by the delay of the gated branch.
proc ::tree_leaves { root_net } {
  set leaves {}
  set pending [list $root_net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [string match BUF* [$master getName]] } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
            lappend pending [$out getNet]
          }
        }
      } elseif { [$master isSequential] && ![string match ICG* [$master getName]] } {
        incr registers
      }
    }
    if { $registers > 0 && $net != $root_net } {
      lappend leaves $net
    }
  }
  return $leaves
}

proc ::net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc ::buffer_input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Register file clocks
# Each register file gets a buffer of its own beside its clock pins, the
# largest of CTS_BUF_LIST, driven from two levels above the nearest leaf.
# Its two 25 fF pins take that buffer about 70 ps at SS, against 30 for a
# leaf of flops. Hung on a leaf net, or one level up, the register file was
# clocked 50 to 65 ps after the flops, and its inputs took chains of five
# to nine hold buffers.
set dbu [$block getDbUnitsPerMicron]
set pins_of {}
foreach entry $::macro_clock_pins {
  lassign $entry iterm root_name
  dict lappend pins_of [[$iterm getInst] getName] $entry
}
dict for {macro entries} $pins_of {
  lassign [lindex $entries 0] iterm root_name
  set root [$block findNet $root_name]
  lassign [$iterm getAvgXY] found x y
  set best "NULL"
  set best_distance 0
  foreach leaf [tree_leaves $root] {
    set driver [net_driver $leaf]
    if { $driver == "NULL" } {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr { abs($driver_x - $x) + abs($driver_y - $y) }]
    if { $best == "NULL" || $distance < $best_distance } {
      set best $driver
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    utl::error FLW 931 "cts_repair: no leaf of $root_name for $macro"
  }

  set leaf_buffer [$best getInst]
  set parent [buffer_input_net $leaf_buffer]
  set driver [net_driver $parent]
  if { $driver != "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    set parent [buffer_input_net [$driver getInst]]
  }
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]
  set name "clkbuf_macro_[llength [$block getInsts]]"
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "clknet_macro_[string map {/ _} $macro]"]
  $net setSigType CLOCK
  foreach buffer_pin [$buffer getITerms] {
    if { [$buffer_pin isInputSignal] } {
      $buffer_pin connect $parent
    } elseif { [$buffer_pin isOutputSignal] } {
      $buffer_pin connect $net
    }
  }
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  # Beside the pins, east of the halo; legalized with the repair buffers
  $buffer setLocation [expr { $x + 3 * $dbu }] $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 932 [format "cts_repair: %s clocked by %s from %s, beside %s" \
    $macro $name [$parent getName] [$leaf_buffer getName]]
}

# Constraints with the tree built
# Port budgets now count from the mean register arrival. SDC_FILE is gone
# by this stage, so the flow passes the level's SDC as LEVEL_SDC.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Scheduled offsets
# The partition's paths met timing at placement without offsets, so its
# schedule has no rows and none are applied. Stop if one appears.
set schedule [open $::env(SKEW_SCHEDULE)]
foreach line [split [read $schedule] "\n"] {
  if { [lindex [split $line ,] 0] == $::env(DESIGN_NAME) } {
    utl::error FLW 933 "cts_repair: [file tail $::env(SKEW_SCHEDULE)] schedules\
      [lindex [split $line ,] 1] at $::env(DESIGN_NAME), and this flow applies no offsets"
  }
}
close $schedule

# Gated branches
# The builder balances the clock gates, on a tree of their own, against the
# register tree from its own estimate of each gated branch's delay, and
# misses by up to 80 ps at SS: in run hs-rc7 the gates of u_sine and of one
# Farrow stage clocked their 55 registers 85 ps before the latest sink. Here
# each group of sinks, those below one clock gate or else on one leaf net,
# whose earliest arrival is more than CTS_BALANCE_WINDOW ps before the
# latest sink's gets a delay buffer ahead of its gate or leaf buffer, one
# more a round, as long as its latest sink stays within the level's latest.
# The clock network from the clock ports down: its buffers, inverters and
# gates, and the clock pins of the registers and macros that it reaches
proc ::clock_network { clocks } {
  set block [ord::get_db_block]
  set cells {}
  set sinks {}
  set pending {}
  foreach clock $clocks {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if { $bterm != "NULL" && [$bterm getNet] != "NULL" } {
        lappend pending [$bterm getNet]
      }
    }
  }
  set seen {}
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [regexp {^(BUF|INV|CKINV|ICG)} [$master getName]] } {
        if { [string match ICG* [$master getName]] && [[$iterm getMTerm] getName] != "CLK" } {
          continue
        }
        dict set cells [$inst getName] $inst
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
            lappend pending [$out getNet]
          }
        }
      } elseif { [$master isSequential] || [$master isBlock] } {
        lappend sinks $iterm
      }
    }
  }
  return [list $sinks [dict values $cells]]
}

# The input pin that delays a sink's group: the clock pin of the first
# clock gate above it, or else the input of the buffer that drives its net
proc ::group_pin { iterm } {
  set net [$iterm getNet]
  set leaf "NULL"
  while { $net != "NULL" } {
    set driver [net_driver $net]
    if { $driver == "NULL" || [$driver getInst] == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    set input "NULL"
    foreach pin [$inst getITerms] {
      if { [$pin isInputSignal] && [$pin getNet] != "NULL" \
          && [[$pin getMTerm] getName] in {A CLK} } {
        set input $pin
      }
    }
    if { $input == "NULL" } {
      break
    }
    if { [string match ICG* $name] } {
      return $input
    }
    if { $leaf == "NULL" } {
      set leaf $input
    }
    set net [$input getNet]
  }
  return $leaf
}

proc ::iterm_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set balance_window $::env(CTS_BALANCE_WINDOW)
set balance_master [lindex $::env(CTS_BALANCE_BUFFER) 0]
set balance_count 0
foreach clock [all_clocks] {
  if { [llength [get_property $clock sources]] == 0 } {
    continue
  }
  set clock_name [get_name $clock]
  for { set round 0 } { $round < 8 } { incr round } {
    estimate_parasitics -placement
    lassign [clock_network [list $clock]] sinks cells
    if { [llength $sinks] == 0 } {
      utl::error FLW 971 "cts_repair: clock $clock_name reaches no register"
    }
    set groups {}
    set latest -1e30
    foreach iterm $sinks {
      set arrival [get_property [get_pins [iterm_name $iterm]] arrival_max_rise]
      if { ![string is double -strict $arrival] } {
        utl::error FLW 972 "cts_repair: no arrival at [iterm_name $iterm]"
      }
      set latest [expr { max($latest, $arrival) }]
      set group [group_pin $iterm]
      if { $group == "NULL" } {
        continue
      }
      set key [iterm_name $group]
      if { ![dict exists $groups $key] } {
        dict set groups $key [list $arrival $arrival $group]
      } else {
        lassign [dict get $groups $key] low high
        dict set groups $key [list [expr { min($low, $arrival) }] [expr { max($high, $arrival) }] $group]
      }
    }
    set early 0
    set earliest $latest
    dict for {key entry} $groups {
      lassign $entry low high
      set earliest [expr { min($earliest, $low) }]
      if { $low >= $latest - $balance_window || $high > $latest - 15.0 } {
        continue
      }
      incr balance_count
      incr early
      insert_buffer -buffer_cell $balance_master -load_pins [get_pins $key] \
        -buffer_name clkbal_$balance_count -net_name clknet_bal_$balance_count
      set buffer [[net_driver [[lindex $entry 2] getNet]] getInst]
      if { ![string match *clkbal_* [$buffer getName]] } {
        utl::error FLW 973 "cts_repair: insert_buffer put no buffer ahead of $key"
      }
      foreach pin [$buffer getITerms] {
        if { [$pin getNet] != "NULL" && [[$pin getNet] getSigType] ni {POWER GROUND} } {
          [$pin getNet] setSigType CLOCK
        }
      }
    }
    utl::info FLW 969 [format "cts_repair: %s round %d, sinks %.1f to %.1f ps, %d of %d groups delayed" \
      $clock_name $round $earliest $latest $early [dict size $groups]]
    if { $early == 0 } {
      break
    }
  }
}
if { $balance_count > 0 } {
  detailed_placement
}
# Supplies first: global_connect skips a cell that is kept as it is
global_connect

# The tree is done: repair after it, and every later stage, leaves its cells
# as they are (vt_recover.tcl and the ECO too). In run hs-rc7 the global
# route's repair swapped two buffers near the root and one leaf buffer to
# SLVT, which moved half of the tree 7 ps earlier.
# Clock gates stay free, since repair buffers their enables, and every
# other gate master is a don't-use cell, so no repair resizes them.
lassign [clock_network [all_clocks]] sinks cells
set clock_cells 0
foreach inst $cells {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    $inst setDoNotTouch 1
    incr clock_cells
  }
}
utl::info FLW 970 "cts_repair: $balance_count delay buffers on early groups, $clock_cells clock buffers and inverters kept as they are"

# Setup and hold repair
estimate_parasitics -placement
repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -verbose

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
