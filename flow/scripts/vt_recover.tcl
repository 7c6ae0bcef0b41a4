# SLVT cells with slack to spare go back to LVT (POST_GLOBAL_ROUTE_TCL)
#
# The project allows SLVT in at most 28% of the cells (scripts/cell_mix.py),
# and repair reaches for it on every path it touches. The flavours of a cell
# share one layout, so a swap moves no pin and changes no route.
#   VT_RECOVER_PCT    SLVT share to reach, in percent of the cells
#   VT_RECOVER_SLACK  setup slack in ps that a swapped cell must keep

set block [ord::get_db_block]
set db [ord::get_db]
set target_pct $::env(VT_RECOVER_PCT)
set keep_slack $::env(VT_RECOVER_SLACK)

proc ::vt_worst_slack { inst } {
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

# Worst setup slack from a path search. OpenSTA's running worst slack is
# not updated by swapMaster, and read -690 ps after the first round where
# the paths and a fresh session read -17.8.
proc ::vt_wns { } {
  set worst 1e30
  foreach path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr { min($worst, [get_property $path slack]) }]
  }
  return $worst
}

# Wire parasitics of every net on a swapped cell
# swapMaster leaves the nets of the cell without wire parasitics, so the
# timer sees pin loads only until they are estimated again. A capture clock
# leaf seen without its wire came 2 ps early, and the stage stopped on that
# false loss (runs hs-rc5 and hs-rc6).
proc ::vt_parasitics { } {
  if { [grt::have_routes] } {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

proc ::vt_swap { inst suffix } {
  set name [[$inst getMaster] getName]
  regsub {_ASAP7_75t_[A-Z]+$} $name "_ASAP7_75t_$suffix" other
  set master [[ord::get_db] findMaster $other]
  if { $master == "NULL" } {
    return 0
  }
  $inst swapMaster $master
  return 1
}

# Logic cells and the SLVT ones among them
set cells 0
set kept_slvt 0
set slvt {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] != "CORE" } {
    continue
  }
  incr cells
  # The clock tree's cells stay as cts_repair.tcl left them, and its SLVT
  # ones count against the share
  if { [$inst isDoNotTouch] } {
    if { [string match *_ASAP7_75t_SL [$master getName]] } {
      incr kept_slvt
    }
    continue
  }
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    lappend slvt $inst
  }
}
set allowed [expr { int($cells * $target_pct / 100.0) - $kept_slvt }]
set start_wns [vt_wns]
utl::info FLW 940 [format "vt_recover: %d SLVT of %d cells (%.1f%%), %d allowed, WNS %.1f ps" \
  [llength $slvt] $cells [expr { 100.0 * [llength $slvt] / $cells }] $allowed $start_wns]

set ::vt_lowered {}

# Rounds from the most slack down. Each round swaps the cells above its
# threshold, then takes back every swapped cell whose slack fell below
# VT_RECOVER_SLACK, until no more fall.
foreach threshold {300 200 150 100 70} {
  set excess [expr { [llength $slvt] - $allowed }]
  if { $excess <= 0 } {
    break
  }
  set ranked {}
  foreach inst $slvt {
    set slack [vt_worst_slack $inst]
    if { $slack > $threshold } {
      lappend ranked [list $inst $slack]
    }
  }
  set swapped {}
  foreach entry [lsort -real -decreasing -index 1 $ranked] {
    if { [llength $swapped] >= $excess } {
      break
    }
    set inst [lindex $entry 0]
    if { [vt_swap $inst L] } {
      lappend swapped $inst
    }
  }
  vt_parasitics

  set restored 0
  for { set pass 0 } { $pass < 5 } { incr pass } {
    set back {}
    foreach inst $swapped {
      if { [vt_worst_slack $inst] < $keep_slack } {
        lappend back $inst
      }
    }
    if { [llength $back] == 0 } {
      break
    }
    foreach inst $back {
      vt_swap $inst SL
      set index [lsearch -exact $swapped $inst]
      set swapped [lreplace $swapped $index $index]
    }
    vt_parasitics
    incr restored [llength $back]
  }

  set remaining {}
  foreach inst $slvt {
    if { [string match *_ASAP7_75t_SL [[$inst getMaster] getName]] } {
      lappend remaining $inst
    }
  }
  set slvt $remaining
  foreach inst $swapped {
    lappend ::vt_lowered $inst
  }
  utl::info FLW 941 [format "vt_recover: above %d ps, %d to LVT, %d of them back; SLVT %.1f%%, WNS %.1f ps" \
    $threshold [expr { [llength $swapped] + $restored }] $restored \
    [expr { 100.0 * [llength $slvt] / $cells }] [vt_wns]]
}

# Loads of the worst path
# A swapped cell slows the drivers of the nets it loads through its pin
# capacitance, however much slack it has itself, and on a clock leaf it
# moves the capture edge. Such cells on the worst path's data and clock nets
# go back, until the worst path is no worse than at the start or none is
# left.
proc ::clock_nets { inst } {
  set nets {}
  set pending {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] == "CLK" && [$iterm getNet] != "NULL" } {
      lappend pending [$iterm getNet]
    }
  }
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { [dict exists $nets [$net getName]] } {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if { ![$iterm isOutputSignal] || ![regexp {^(BUF|INV|ICG|CKINV)} [[$driver getMaster] getName]] } {
        continue
      }
      foreach input [$driver getITerms] {
        if { [$input isInputSignal] && [$input getNet] != "NULL" \
            && [[$input getNet] getSigType] ni {POWER GROUND} } {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return [dict values $nets]
}

for { set round 0 } { $round < 40 } { incr round } {
  set worst [vt_wns]
  if { $worst >= $start_wns - 1.0 } {
    break
  }
  set path_nets {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    if { [get_property $path slack] > $worst + 0.01 } {
      continue
    }
    set ends {}
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if { $iterm == "NULL" || $iterm == "" } {
        continue
      }
      lappend ends [$iterm getInst]
      set net [$iterm getNet]
      if { $net != "NULL" } {
        dict set path_nets [$net getName] $net
      }
    }
    foreach inst [list [lindex $ends 0] [lindex $ends end]] {
      if { $inst == "" } {
        continue
      }
      foreach net [clock_nets $inst] {
        dict set path_nets [$net getName] $net
      }
    }
  }
  set back 0
  dict for {name net} $path_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set index [lsearch -exact $::vt_lowered $inst]
      if { $index >= 0 } {
        vt_swap $inst SL
        set ::vt_lowered [lreplace $::vt_lowered $index $index]
        incr back
      }
    }
  }
  vt_parasitics
  utl::info FLW 968 [format "vt_recover: %d cells on the worst path's nets back to SLVT, WNS %.1f ps" \
    $back [vt_wns]]
  if { $back == 0 } {
    break
  }
}

# A swap that costs the worst path anything is a fault of this script
set end_wns [vt_wns]
if { $end_wns < $start_wns - 1.0 } {
  utl::error FLW 942 [format "vt_recover: WNS went from %.1f to %.1f ps" $start_wns $end_wns]
}
