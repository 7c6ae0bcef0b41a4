# Timing ECO on the routed level, a scripted stage between detailed routing
# and finishing ('make eco-LEVEL').
#
# It reads the router's output (5_3_fillcell.odb), extracts it, and times it
# in the functional mode at both corners. Cells on paths under
# ECO_HOLD_MARGIN at the fast corner take a slower flavour where their setup
# slack stays above ECO_HOLD_KEEP_SETUP, and cells on paths under
# ECO_SETUP_MARGIN at the slow corner take their SLVT flavour. The flavours
# of a cell share one layout, so no wire changes. eco_apply.tcl then writes
# 5_route.odb, from which the finishing stage starts.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

set block [ord::get_db_block]
set original_masters [dict create]
foreach inst [$block getInsts] {
  dict set original_masters [$inst getName] [[$inst getMaster] getName]
}
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set report [open $::env(ECO_REPORT) w]

proc ::eco_note { text } {
  upvar #0 report report
  puts $report $text
  flush $report
  utl::info FLW 960 "eco: $text"
}

# Functional constraints with the tree built, as sign-off reads them
set ::env(HBF_SDC_MODE) func
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

proc ::eco_extract { name } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(OBJECTS_DIR)/$name.spef
  }
}

# Worst slack from a path search at one corner
proc ::eco_worst { delay corner } {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $delay -corner $corner \
                  -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr { min($worst, [get_property $path slack]) }]
  }
  return $worst
}

proc ::eco_count { delay corner limit } {
  llength [find_timing_paths -path_delay $delay -corner $corner -slack_max $limit \
             -group_path_count 100000 -endpoint_path_count 1]
}

proc ::net_driver_iterm { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  utl::error FLW 961 "eco: net [$net getName] has no driving cell"
}

proc ::eco_figures { label } {
  upvar #0 hold_margin hold_margin setup_margin setup_margin
  eco_note [format "%s: setup %.2f ps at slow (%d endpoints under %.0f ps), hold %.2f ps at fast (%d under %.0f ps), %d instances" \
    $label [eco_worst max slow] [eco_count max slow $setup_margin] $setup_margin \
    [eco_worst min fast] [eco_count min fast $hold_margin] $hold_margin \
    [llength [[ord::get_db_block] getInsts]]]
}

eco_extract eco_before
eco_figures before

# Register tree delay
# cts_repair_bohol_hbf.tcl delays the top's register tree by a chain of
# buffers (clkbuf_tree_delay_*) until its mean register arrival meets the
# partitions', on placement estimates. Routed, the top's registers came out
# 20 ps earlier than estimated (run top-r4). Here the chain's buffers take a
# slower or a faster flavour, one at a time, while that brings the top's
# mean arrival at the slow corner nearer the partitions' (each partition
# pin's arrival plus PARTITION_ARRIVAL, the partition's own mean), moved by
# ECO_TREE_OFFSET (ps, negative is early).
proc ::eco_mid_arrival { pin_name } {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $times core_clk slow]]
}

proc ::eco_tree_error { partition_pins inside } {
  set arrivals [lmap pin_name $partition_pins { eco_mid_arrival $pin_name }]
  set offset [expr { [env_var_exists_and_non_empty ECO_TREE_OFFSET] ? $::env(ECO_TREE_OFFSET) : 0 }]
  set target [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $inside + $offset }]
  return [list [expr { [mean_clock_arrival core_clk slow] - $target }] $target]
}

# The next flavour of a cell towards slower (1) or faster (-1), or NULL
proc ::eco_step_flavour { inst direction } {
  set order {SL L R}
  set name [[$inst getMaster] getName]
  if { ![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem flavour] } {
    return "NULL"
  }
  set index [expr { [lsearch -exact $order $flavour] + $direction }]
  if { $index < 0 || $index >= [llength $order] } {
    return "NULL"
  }
  return [[ord::get_db] findMaster $stem[lindex $order $index]]
}

set delay_buffers {}
foreach inst [$block getInsts] {
  if { [string match clkbuf_tree_delay_* [$inst getName]] } {
    lappend delay_buffers [$inst getName]
  }
}
set delay_buffers [lsort -dictionary $delay_buffers]
if { [env_var_exists_and_non_empty PARTITION_ARRIVAL] && [llength $delay_buffers] > 0 } {
  set stream [open $::env(PARTITION_ARRIVAL)]
  if { ![regexp {core_clk\s+([0-9.]+)} [read $stream] -> inside] } {
    utl::error FLW 962 "eco: no core_clk arrival in $::env(PARTITION_ARRIVAL)"
  }
  close $stream
  set partition_pins {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == "hbf_subarray" } {
      lappend partition_pins "[$inst getName]/core_clk"
    }
  }
  lassign [eco_tree_error $partition_pins $inside] error target
  set first_error $error
  set tree_swaps 0
  while { 1 } {
    set direction [expr { $error < 0 ? 1 : -1 }]
    set moved 0
    foreach name $delay_buffers {
      set inst [$block findInst $name]
      set next [eco_step_flavour $inst $direction]
      if { $next == "NULL" } {
        continue
      }
      set previous [$inst getMaster]
      $inst swapMaster $next
      lassign [eco_tree_error $partition_pins $inside] new_error target
      if { abs($new_error) < abs($error) } {
        set error $new_error
        incr tree_swaps
        set moved 1
      } else {
        $inst swapMaster $previous
      }
      break
    }
    if { !$moved } {
      break
    }
  }
  eco_note [format "tree: top registers %.1f ps from their target of %.1f ps; %d delay buffer flavour steps leave %.1f" \
    $first_error $target $tree_swaps $error]
}

# Scheduled clock offsets
# Each macro on this level's rows of SKEW_SCHEDULE is clocked through a
# branch of buffers of its own from the register tree
# (cts_repair_bohol_hbf.tcl), chosen on placement estimates in the LVT
# flavour. Routed, the weight SRAMs came out 52.4 to 81.5 ps early against
# the planned 60 (run top-r3), and 24.3 ps early where a branch's wire ran
# 150 um unbuffered (run top-rc8). Here the branch's buffers take slower or
# faster flavours (RVT, LVT, SLVT), one step of one buffer at a time: at
# each turn the step that brings the macro's offset from the mean arrival
# of the level's unscheduled registers at the slow corner nearest the plan,
# until no step brings it nearer. The flavours share one layout, so no wire
# changes.
proc ::eco_schedule_rows {} {
  set rows {}
  if { ![env_var_exists_and_non_empty SKEW_SCHEDULE] } {
    return $rows
  }
  set stream [open $::env(SKEW_SCHEDULE)]
  foreach line [split [read $stream] "\n"] {
    lassign [split $line ,] level pattern direction offset
    if { $level == $::env(DESIGN_NAME) } {
      lappend rows [list $pattern [expr { $direction == "early" ? -$offset : $offset }]]
    }
  }
  close $stream
  return $rows
}

proc ::eco_register_mean { scheduled } {
  set arrivals {}
  foreach cell [all_registers -cells -clock core_clk] {
    set ref_name [get_property $cell ref_name]
    set name [get_full_name $cell]
    if { [string match ICG* $ref_name] || [[[sta::sta_to_db_inst $cell] getMaster] isBlock] } {
      continue
    }
    if { [lsearch -exact $scheduled $name] >= 0 } {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
      if { [get_property $pin is_clock] } {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
  }
  return [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
}

# The buffers of a macro's own branch, from its clock pin up: each buffer
# whose output net has that one load, up to the first net with more
proc ::eco_branch { iterm } {
  set branch {}
  set net [$iterm getNet]
  while { $net != "NULL" } {
    set loads 0
    set driver "NULL"
    foreach net_pin [$net getITerms] {
      if { [$net_pin isOutputSignal] } {
        set driver [$net_pin getInst]
      } elseif { [$net_pin isInputSignal] } {
        incr loads
      }
    }
    if { $loads != 1 || $driver == "NULL" || ![string match BUF* [[$driver getMaster] getName]] } {
      break
    }
    lappend branch $driver
    set net "NULL"
    foreach buffer_pin [$driver getITerms] {
      if { [$buffer_pin isInputSignal] && [$buffer_pin getNet] != "NULL" } {
        set net [$buffer_pin getNet]
      }
    }
  }
  return $branch
}

set schedule_rows [eco_schedule_rows]
set scheduled_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach row $schedule_rows {
    if { ![string match [lindex $row 0] [$inst getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "CLOCK" } {
        lappend scheduled_pins [list $iterm [lindex $row 1]]
      }
    }
  }
}
if { [llength $scheduled_pins] > 0 } {
  set scheduled_names [lsort -unique [lmap entry $scheduled_pins { [[lindex $entry 0] getInst] getName }]]
  set mean [eco_register_mean $scheduled_names]
  foreach entry $scheduled_pins {
    lassign $entry iterm planned
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set branch [eco_branch $iterm]
    if { [llength $branch] == 0 } {
      utl::error FLW 976 "eco: $pin_name has no branch of its own to set"
    }
    set before [expr { [get_property [get_pins $pin_name] arrival_max_rise] - $mean }]
    set offset $before
    set steps 0
    while { 1 } {
      set best {}
      foreach inst $branch {
        foreach direction {1 -1} {
          set next [eco_step_flavour $inst $direction]
          if { $next == "NULL" } {
            continue
          }
          set previous [$inst getMaster]
          $inst swapMaster $next
          set trial [expr { [get_property [get_pins $pin_name] arrival_max_rise] - $mean }]
          $inst swapMaster $previous
          if { abs($trial - $planned) < abs($offset - $planned) - 0.05
               && ($best == {} || abs($trial - $planned) < [lindex $best 0]) } {
            set best [list [expr { abs($trial - $planned) }] $inst $next $trial]
          }
        }
      }
      if { $best == {} } {
        break
      }
      lassign $best error inst next offset
      $inst swapMaster $next
      incr steps
    }
    set offset [expr { [get_property [get_pins $pin_name] arrival_max_rise] - $mean }]
    eco_note [format "schedule: %s %.1f ps from the register mean, planned %.1f; %d flavour steps over its %d buffers (%s) give %.1f" \
      $pin_name $before $planned $steps [llength $branch] \
      [join [lmap inst $branch { regsub {^.*_ASAP7_75t_} [[$inst getMaster] getName] {} }] " "] $offset]
  }
}

# Hold
# Cells on paths under the hold margin at the fast corner take a slower
# flavour (SLVT to LVT, LVT to RVT) where their setup slack allows. A first
# version inserted delay cells and routed the touched nets again; on the
# partition the router took the whole design and crashed after 30 minutes
# (checkConnectivity break on net re_weight[32]), so the ECO keeps every wire.
proc ::eco_slower { inst } {
  set name [[$inst getMaster] getName]
  if { [regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} other] == 0 &&
       [regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} other] == 0 } {
    return "NULL"
  }
  return [[ord::get_db] findMaster $other]
}

proc ::eco_setup_slack { inst } {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] == "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND} } {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if { $pin == "" } {
      continue
    }
    set slack [get_property $pin slack_max]
    if { [string is double -strict $slack] } {
      set worst [expr { min($worst, $slack) }]
    }
  }
  return $worst
}

# Driving cells on a path, from its start, leaving out the clock network,
# macros and clock gates
proc ::eco_path_cells { path } {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [$pin is_top_level_port] } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { [$iterm getNet] == "NULL" || [[$iterm getNet] getSigType] == "CLOCK" || ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

set keep_setup $::env(ECO_HOLD_KEEP_SETUP)
set hold_swaps 0
for { set round 1 } { $round <= 4 } { incr round } {
  set paths [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin \
               -group_path_count 5000 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    break
  }
  # A swap retimes the design and leaves the paths found before it
  # dangling, so each round reads every path's cells first.
  set path_cells [lmap path $paths { eco_path_cells $path }]
  set changed 0
  foreach cells $path_cells {
    foreach inst [lreverse $cells] {
      set original [$inst getMaster]
      set slower [eco_slower $inst]
      if { $slower == "NULL" } {
        continue
      }
      $inst swapMaster $slower
      if { [eco_setup_slack $inst] < $keep_setup } {
        $inst swapMaster $original
        continue
      }
      incr changed
    }
  }
  incr hold_swaps $changed
  if { $changed == 0 } {
    break
  }
}
eco_note "hold: $hold_swaps cells to a slower flavour"
eco_figures "after hold"

# Slew
# Where ECO_SLEW_LIMIT is set, the driver of each net with a pin within 5%
# of it at the slow corner takes its SLVT flavour, which drives harder.
# Detours of the router gave the top 2 pins over the 320 ps limit (run
# top-r2) after repair had kept 30% in hand.
proc ::eco_slvt { inst } {
  set name [[$inst getMaster] getName]
  if { ![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} other] } {
    return 0
  }
  set master [[ord::get_db] findMaster $other]
  if { $master == "NULL" } {
    return 0
  }
  $inst swapMaster $master
  return 1
}

if { [env_var_exists_and_non_empty ECO_SLEW_LIMIT] } {
  set slew_bound [expr { 0.95 * $::env(ECO_SLEW_LIMIT) }]
  set slew_swaps 0
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    set driver "NULL"
    set worst 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if { $pin != "" } {
        set slew [get_property $pin slew_max]
        if { [string is double -strict $slew] } {
          set worst [expr { max($worst, $slew) }]
        }
      }
    }
    if { $driver != "NULL" && $worst > $slew_bound && ![[$driver getMaster] isBlock] && [eco_slvt $driver] } {
      incr slew_swaps
    }
  }
  eco_note "slew: $slew_swaps drivers to SLVT"
}

# Setup
# The flavours of a cell share one layout, so a swap changes no wire.
set swapped 0
for { set round 1 } { $round <= 20 } { incr round } {
  set paths [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
               -group_path_count 1000 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    break
  }
  set path_cells [lmap path $paths { eco_path_cells $path }]
  set changed 0
  foreach cells $path_cells {
    foreach inst $cells {
      if { [eco_slvt $inst] } {
        incr changed
      }
    }
  }
  incr swapped $changed
  if { $changed == 0 } {
    break
  }
}
eco_note "setup: $swapped cells to SLVT"
eco_extract eco_after
eco_figures after
close $report

# Swaps for eco_apply.tcl
# Extraction drops the router's patches from the database in memory, so
# this session writes no database. A fresh one applies the swaps to the
# router's output.
set swaps [open $::env(OBJECTS_DIR)/eco_swaps.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [dict get $original_masters [$inst getName]] != $master } {
    puts $swaps [list [$inst getName] $master]
  }
}
close $swaps
