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
