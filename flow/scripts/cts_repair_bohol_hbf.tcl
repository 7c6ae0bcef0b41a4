# Spine, weight SRAM and DFE clocks, constraints, offsets and repair after
# the top's tree (POST_CTS_TCL, with SKIP_CTS_REPAIR_TIMING = 1)
#
# cts_prepare.tcl takes every macro clock pin off core_clk, so the builder
# makes the tree of the top's own registers alone. Here the partitions get a
# buffered spine from the port, the register tree is delayed to their mean
# register arrival, and each weight SRAM gets a buffered branch from the
# register tree net whose arrival comes nearest its scheduled offset.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]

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

# Leaf nets below root_net through buffers that reach a flop's clock pin.
# Leaves of clock gates are left out, as in cts_repair.tcl, and so are the
# SRAM buffers' own nets.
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
      set master [[$iterm getInst] getMaster]
      if { [string match BUF* [$master getName]] } {
        foreach out [[$iterm getInst] getITerms] {
          if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
            lappend pending [$out getNet]
          }
        }
      } elseif { [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] } {
        incr registers
      }
    }
    if { $registers > 0 && $net != $root_net } {
      lappend leaves $net
    }
  }
  return $leaves
}

# A leaf net and the nets above it, up to the first one not driven by a buffer
proc ::nets_above { net } {
  set chain [list $net]
  while { 1 } {
    set driver [net_driver $net]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set net [buffer_input_net [$driver getInst]]
    if { $net == "NULL" } {
      break
    }
    lappend chain $net
  }
  return $chain
}

# Clock arrival in ps at a pin at the slow corner, midway between early and
# late, as the SDC's port budgets measure the registers
proc ::slow_arrival { pin_name clock } {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $times $clock slow]]
}

# The same for the one clock that reaches the pin, whichever it is
proc ::any_slow_arrival { pin_name } {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if { [dict size $times] != 1 } {
    utl::error FLW 949 "cts_repair: $pin_name has [dict size $times] clocks"
  }
  return [sta::time_sta_ui [dict get [lindex [dict values $times] 0] slow]]
}

# Constraints, with port budgets from the clock ports for now
# The budgets' reference registers are chosen once the tree below is
# complete, since the spine and the register tree's delay move the mean.
# SDC_FILE is gone by this stage, so the flow passes the level's SDC as
# LEVEL_SDC.
estimate_parasitics -placement
set ::clock_tree_built 0
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Partition spine
# For each pair of partitions, a buffer beside the port drives a buffer
# above the pair, which drives a buffer beside each partition's pin. Long
# wires are buffered by repair_clock_nets.
set root_net [$block findNet core_clk]
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set margin [expr { 2 * $dbu }]

proc ::clock_buffer { name x y input_net } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set margin [expr { 2 * [$block getDbUnitsPerMicron] }]
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block [string map {clkbuf clknet} $name]]
  $net setSigType CLOCK
  foreach pin [$buffer getITerms] {
    if { [$pin isInputSignal] } {
      $pin connect $input_net
    } elseif { [$pin isOutputSignal] } {
      $pin connect $net
    }
  }
  $buffer setLocation \
    [expr { max([$core xMin] + $margin, min([$core xMax] - $margin, int($x))) }] \
    [expr { max([$core yMin] + $margin, min([$core yMax] - $margin, int($y))) }]
  $buffer setPlacementStatus PLACED
  return $net
}

set partition_pins {}
set sram_pins {}
foreach entry $::macro_clock_pins {
  if { [[[[lindex $entry 0] getInst] getMaster] getName] == "hbf_subarray" } {
    if { [lindex $entry 1] == "core_clk" } {
      lappend partition_pins [lindex $entry 0]
    } else {
      [lindex $entry 0] connect [$block findNet [lindex $entry 1]]
    }
  } else {
    lappend sram_pins $entry
  }
}
set ::macro_clock_pins $sram_pins

set ordered {}
foreach iterm $partition_pins {
  lappend ordered [list [lindex [$iterm getAvgXY] 1] $iterm]
}
set ordered [lmap item [lsort -integer -index 0 $ordered] { lindex $item 1 }]
for { set index 0 } { $index < [llength $ordered] } { incr index 2 } {
  set pair [lrange $ordered $index [expr { $index + 1 }]]
  set pair_x 0
  set pair_y 0
  foreach iterm $pair {
    lassign [$iterm getAvgXY] found x y
    set pair_x [expr { $pair_x + $x / [llength $pair] }]
    set pair_y [expr { max($pair_y, $y) }]
  }
  set trunk [clock_buffer clkbuf_spine_root_$index [$port_box xCenter] [expr { [$port_box yMin] - 2 * $dbu }] $root_net]
  set branch [clock_buffer clkbuf_spine_$index $pair_x [expr { $pair_y + 4 * $dbu }] $trunk]
  foreach iterm $pair {
    lassign [$iterm getAvgXY] found x y
    set leaf [clock_buffer clkbuf_spine_[[$iterm getInst] getName] $x [expr { $y + 2 * $dbu }] $branch]
    $iterm connect $leaf
  }
}
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# Far registers
# The builder hangs a few registers far from their leaf buffer, such as the
# sym_commit and sym_release port registers beside each partition's pin, and
# their clock slew reached 146 to 222 ps at SS (run top-r1 before this step,
# 60 ps allowed at TT). The registers of a leaf net that lie over 35 um from
# its driver get a buffer of their own for each 40 um square they occupy,
# fed through a chain with a buffer at least every 40 um, since one long
# branch slowed every sink of its net (126 um gave 108 ps at SS). Clock gates
# keep their place in the tree: moved behind such a chain, the ingress gate
# clocked the fronthaul port registers 50 ps after the mean (run top-r2).
# A chain fed from the leaf net adds its own delay to the leaf's, which put
# these registers up to 99 ps after the mean (run top-r3). So each chain is
# tried from the leaf net and from each buffered net above it, beginning
# beside that net's driver, and the feed whose chain ends nearest the leaf
# driver's own arrival is kept.
set far_limit [expr { 35 * $dbu }]
set square [expr { 40 * $dbu }]
set hop [expr { 40 * $dbu }]

# Buffers from (start_x, start_y) to the group's centre, the first beside
# the start when tap is set; returns the last net and the buffers' names
proc ::far_chain { prefix feed start_x start_y tap center_x center_y members } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set hop [expr { 40 * $dbu }]
  set names {}
  if { $tap } {
    set start_x [expr { $start_x + 2 * $dbu }]
    set feed [clock_buffer ${prefix}_tap $start_x $start_y $feed]
    lappend names ${prefix}_tap
  }
  set hops [expr { max(1, int(ceil((abs($center_x - $start_x) + abs($center_y - $start_y)) / double($hop)))) }]
  for { set step 1 } { $step < $hops } { incr step } {
    set feed [clock_buffer ${prefix}_$step \
      [expr { $start_x + ($center_x - $start_x) * $step / $hops }] \
      [expr { $start_y + ($center_y - $start_y) * $step / $hops }] $feed]
    lappend names ${prefix}_$step
  }
  set leaf [clock_buffer $prefix $center_x $center_y $feed]
  lappend names $prefix
  foreach iterm $members {
    $iterm connect $leaf
  }
  return [list $leaf $names]
}

proc ::remove_chain { names members net } {
  set block [ord::get_db_block]
  foreach iterm $members {
    $iterm connect $net
  }
  foreach name $names {
    odb::dbInst_destroy [$block findInst $name]
    odb::dbNet_destroy [$block findNet [string map {clkbuf clknet} $name]]
  }
}

proc ::pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A new buffer of master on input_net that drives the loads through a new
# net of its own; returns the buffer
proc ::buffer_loads { master name input_net net_name loads } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $net_name]
  foreach buffer_pin [$buffer getITerms] {
    if { [$buffer_pin isInputSignal] } {
      $buffer_pin connect $input_net
    } elseif { [$buffer_pin isOutputSignal] } {
      $buffer_pin connect $net
    }
  }
  foreach load $loads {
    $load connect $net
  }
  return $buffer
}

# Far groups first, before any chain changes the nets
set far_groups {}
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver [net_driver $net]
  if { $driver == "NULL" || [$driver getInst] == "NULL" } {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set groups [dict create]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { ![$iterm isInputSignal] || ![$master isSequential] || [string match ICG* [$master getName]] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if { abs($x - $driver_x) + abs($y - $driver_y) > $far_limit } {
      dict lappend groups [list [expr { $x / $square }] [expr { $y / $square }]] $iterm
    }
  }
  dict for {key members} $groups {
    lappend far_groups [list $net $members]
  }
}

set far_count 0
foreach group $far_groups {
  lassign $group net members
  set sum_x 0
  set sum_y 0
  foreach iterm $members {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set count [llength $members]
  set center_x [expr { $sum_x / $count }]
  set center_y [expr { $sum_y / $count }]
  set leaf_driver [net_driver $net]
  set best "NULL"
  foreach candidate [nets_above $net] {
    set driver [net_driver $candidate]
    if { $driver == "NULL" || [$driver getInst] == "NULL" } {
      break
    }
    lassign [$driver getAvgXY] found start_x start_y
    set tap [expr { $candidate != $net }]
    lassign [far_chain clkbuf_try_far $candidate $start_x $start_y $tap $center_x $center_y $members] leaf names
    estimate_parasitics -placement
    set arrival [any_slow_arrival clkbuf_try_far/Y]
    set target [any_slow_arrival [pin_name $leaf_driver]]
    remove_chain $names $members $net
    set error [expr { abs($arrival - $target) }]
    if { $best == "NULL" || $error < [lindex $best 0] } {
      set best [list $error $candidate $start_x $start_y $tap $arrival $target]
    }
    if { $arrival <= $target } {
      break
    }
  }
  if { $best == "NULL" } {
    continue
  }
  lassign $best error candidate start_x start_y tap arrival target
  far_chain clkbuf_far_$far_count $candidate $start_x $start_y $tap $center_x $center_y $members
  utl::info FLW 959 [format "cts_repair: %d far registers of %s from %s, chain end at %.1f ps, leaf driver at %.1f" \
    $count [$net getName] [$candidate getName] $arrival $target]
  incr far_count
}
detailed_placement
utl::info FLW 958 "cts_repair: $far_count buffer chains for registers far from their leaf buffer"
estimate_parasitics -placement

# Partitions' mean register arrival
# The partition's mean register arrival from its clock port comes from its
# routed database (flow/scripts/write_arrival.tcl), the mean that the port
# budgets use. The middle of the view's earliest and latest register,
# used before, lay 25.7 ps before it and put the top's registers about 40
# ps before the partitions' (run top-r4).
proc ::partition_arrival {} {
  set stream [open $::env(PARTITION_ARRIVAL)]
  set text [read $stream]
  close $stream
  if { ![regexp {core_clk\s+([0-9.]+)} $text -> value] } {
    utl::error FLW 956 "cts_repair: no core_clk arrival in $::env(PARTITION_ARRIVAL)"
  }
  return $value
}
set partition_register_arrival [partition_arrival]
proc ::partition_mean { pins inside } {
  set arrivals {}
  foreach iterm $pins {
    lappend arrivals [slow_arrival "[[$iterm getInst] getName]/core_clk" core_clk]
  }
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $inside }]
  return [list $mean $arrivals]
}

# Register tree delay
# Buffers between the port and the builder's tree, one at a time, until
# the register mean is within half a buffer of the partitions' mean. The
# partitions' pins are measured again each time, since the port drives the
# spine faster once the tree has moved behind the first buffer, and each
# buffer is legalized before it is measured.
set tree_loads {}
foreach iterm [$root_net getITerms] {
  if { [$iterm isInputSignal] && ![string match clkbuf_spine_root_* [[$iterm getInst] getName]] } {
    lappend tree_loads $iterm
  }
}
set delay_net $root_net
set delay_count 0
set step 0
while { 1 } {
  lassign [partition_mean $partition_pins $partition_register_arrival] partition_mean pin_arrivals
  set register_mean [mean_clock_arrival core_clk slow]
  if { $register_mean >= $partition_mean - $step / 2 || $delay_count >= 20 } {
    break
  }
  set delay_net [clock_buffer clkbuf_tree_delay_$delay_count \
    [expr { [$port_box xCenter] + 2 * $dbu }] [expr { [$port_box yMin] - 4 * $dbu }] $delay_net]
  foreach iterm $tree_loads {
    $iterm connect $delay_net
  }
  incr delay_count
  detailed_placement
  estimate_parasitics -placement
  set step [expr { [mean_clock_arrival core_clk slow] - $register_mean }]
}
utl::info FLW 957 [format "cts_repair: partitions' pins at %s ps, their registers at %.1f ps mean (%.1f from the pin); %d delay buffers put the top's at %.1f" \
  [join [lmap value $pin_arrivals { format %.1f $value }] ", "] $partition_mean $partition_register_arrival $delay_count $register_mean]

# Scheduled offsets
# Every row of this level must match a weight SRAM, since those are the only
# sinks that this script places on the tree.
set rows {}
set schedule [open $::env(SKEW_SCHEDULE)]
foreach line [split [read $schedule] "\n"] {
  lassign [split $line ,] level pattern direction offset
  if { $level != $::env(DESIGN_NAME) } {
    continue
  }
  set signed [expr { $direction == "early" ? -$offset : $offset }]
  set matched 0
  foreach entry $::macro_clock_pins {
    if { [string match $pattern [[[lindex $entry 0] getInst] getName]] } {
      incr matched
    }
  }
  if { $matched == 0 } {
    utl::error FLW 950 "cts_repair: schedule row $pattern matches no weight SRAM"
  }
  lappend rows [list $pattern $signed]
}
close $schedule

# Weight SRAM clocks
# Each SRAM is clocked through a branch of its own: a tap buffer beside the
# driver of a register tree net, buffers along the way at least every
# SRAM_HOP um and never fewer than SRAM_SEGMENTS segments, and a buffer
# beside the SRAM's clock pin, at the top corner on the side that faces the
# logic. The way runs from the tap down to a channel below the SRAM row,
# along it, and up the gap beside the pin, so that no buffer is placed on a
# macro. A branch of one unbuffered wire from the tap to the SRAM's buffer
# came out 33 and 23 ps later when routed than on placement estimates where
# that wire ran 140 and 150 um (u_sram0 and u_sram1, run top-rc8), and the
# ECO's flavour swaps of its two buffers moved u_sram1 back 17.2 ps of the
# 35.7 needed; the branches with under 60 um of wire were within 5 ps.
# Short segments keep the wire's share of the delay, and so that error,
# small, and every buffer of the branch is one more flavour step for the
# ECO (eco_timing.tcl). The branch is built in LVT, the middle flavour, so
# that the ECO can move the routed offset either way.
# The tap moves up the tree from the nearest leaf, one net at a time, and
# with each size of CTS_BUF_LIST for the SRAM's buffer the arrival is
# measured there. The net and size that come nearest the target are kept.
set sram_masters $::env(CTS_BUF_LIST)
set sram_hop [expr { $::env(SRAM_HOP) * $dbu }]
set sram_segments $::env(SRAM_SEGMENTS)
set sram_bottom ""
foreach entry $::macro_clock_pins {
  set bottom [[[[lindex $entry 0] getInst] getBBox] yMin]
  if { $sram_bottom == "" || $bottom < $sram_bottom } {
    set sram_bottom $bottom
  }
}
set sram_channel [expr { max([$core yMin] + $margin, $sram_bottom - 2 * $dbu) }]

# The buffers of a branch from a tap at (tap_x, tap_y) on feed to the SRAM
# buffer's input pin, placed along the way described above; returns the
# new buffers' names
proc ::sram_branch { prefix feed tap_x tap_y end_x end_y channel hop minimum end_pin } {
  set channel [expr { min($tap_y, $channel) }]
  set points [list [list $tap_x $tap_y] [list $tap_x $channel] [list $end_x $channel] [list $end_x $end_y]]
  set length [expr { ($tap_y - $channel) + abs($end_x - $tap_x) + abs($end_y - $channel) }]
  set segments [expr { max($minimum, int(ceil($length / double($hop)))) }]
  set net [clock_buffer ${prefix}_tap $tap_x $tap_y $feed]
  set names [list ${prefix}_tap]
  for { set step 1 } { $step < $segments } { incr step } {
    # The point at this share of the way
    set left [expr { $length * $step / double($segments) }]
    for { set leg 0 } { $leg < 3 } { incr leg } {
      lassign [lindex $points $leg] x0 y0
      lassign [lindex $points [expr { $leg + 1 }]] x1 y1
      set span [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
      if { $left <= $span || $leg == 2 } {
        set share [expr { $span > 0 ? min(1.0, $left / double($span)) : 0.0 }]
        set x [expr { $x0 + ($x1 - $x0) * $share }]
        set y [expr { $y0 + ($y1 - $y0) * $share }]
        break
      }
      set left [expr { $left - $span }]
    }
    set net [clock_buffer ${prefix}_$step $x $y $net]
    lappend names ${prefix}_$step
  }
  $end_pin connect $net
  return $names
}

proc ::remove_branch { names end_pin } {
  set block [ord::get_db_block]
  $end_pin disconnect
  foreach name $names {
    odb::dbInst_destroy [$block findInst $name]
    odb::dbNet_destroy [$block findNet [string map {clkbuf clknet} $name]]
  }
}

foreach entry $::macro_clock_pins {
  lassign $entry iterm root_name
  set sram [$iterm getInst]
  set sram_name [$sram getName]
  set offset 0.0
  foreach row $rows {
    if { [string match [lindex $row 0] $sram_name] } {
      set offset [lindex $row 1]
      break
    }
  }
  set target [expr { $register_mean + $offset }]

  lassign [$iterm getAvgXY] found x y
  set best_leaf "NULL"
  set best_distance 0
  foreach leaf [tree_leaves [$block findNet $root_name]] {
    set driver [net_driver $leaf]
    if { $driver == "NULL" } {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr { abs($driver_x - $x) + abs($driver_y - $y) }]
    if { $best_leaf == "NULL" || $distance < $best_distance } {
      set best_leaf $leaf
      set best_distance $distance
    }
  }
  if { $best_leaf == "NULL" } {
    utl::error FLW 951 "cts_repair: no leaf of $root_name for $sram_name"
  }

  set index [llength [$block getInsts]]
  set prefix "clkbuf_sram_$index"
  set buffer [odb::dbInst_create $block $buffer_master $prefix]
  set net [odb::dbNet_create $block "clknet_sram_[string map {/ _} $sram_name]"]
  $net setSigType CLOCK
  foreach buffer_pin [$buffer getITerms] {
    if { [$buffer_pin isInputSignal] } {
      set buffer_input $buffer_pin
    } elseif { [$buffer_pin isOutputSignal] } {
      $buffer_pin connect $net
    }
  }
  $iterm connect $net
  set sram_box [$sram getBBox]
  if { $x > ([$sram_box xMin] + [$sram_box xMax]) / 2 } {
    set buffer_x [expr { $x + 3 * $dbu }]
  } else {
    set buffer_x [expr { $x - 3 * $dbu - [$buffer_master getWidth] }]
  }
  set buffer_y [expr { $y - 2 * $dbu }]
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED

  # The tap sits beside the driver of the net it is on, so that the tree
  # net sees one short load. Six SRAMs hung on one BUFx8 net had 374 ps of
  # slew.
  set pin_name "$sram_name/[[$iterm getMTerm] getName]"
  set chosen "NULL"
  set chosen_error 0
  foreach candidate [nets_above $best_leaf] {
    set driver [net_driver $candidate]
    if { $driver != "NULL" } {
      lassign [[$driver getInst] getLocation] driver_x driver_y
    } else {
      lassign [list [$port_box xCenter] [$port_box yMin]] driver_x driver_y
    }
    set tap_x [expr { $driver_x + 2 * $dbu }]
    set tap_y [expr { max($driver_y - 2 * $dbu, [$core yMin] + $margin) }]
    set names [sram_branch $prefix $candidate $tap_x $tap_y $buffer_x $buffer_y $sram_channel \
                 $sram_hop $sram_segments $buffer_input]
    set earliest 1e30
    foreach master_name $sram_masters {
      $buffer swapMaster [[ord::get_db] findMaster $master_name]
      estimate_parasitics -placement
      set arrival [slow_arrival $pin_name core_clk]
      set earliest [expr { min($earliest, $arrival) }]
      set error [expr { abs($arrival - $target) }]
      if { $chosen == "NULL" || $error < $chosen_error } {
        set chosen [list $candidate $tap_x $tap_y]
        set chosen_master $master_name
        set chosen_error $error
        set chosen_arrival $arrival
        set chosen_count [expr { [llength $names] + 1 }]
      }
    }
    remove_branch $names $buffer_input
    if { $earliest < $target } {
      break
    }
  }
  lassign $chosen candidate tap_x tap_y
  sram_branch $prefix $candidate $tap_x $tap_y $buffer_x $buffer_y $sram_channel \
    $sram_hop $sram_segments $buffer_input
  $buffer swapMaster [[ord::get_db] findMaster $chosen_master]
  utl::info FLW 952 [format "cts_repair: %s from %s by %d buffers, %s at the pin, at %.1f ps, target %.1f (registers %.1f, offset %.1f)" \
    $sram_name [$candidate getName] $chosen_count $chosen_master $chosen_arrival $target $register_mean $offset]
}

# DFE clock ports
# A DFE clock has one sink, its partition's pin, so the builder leaves the
# net alone. Each port gets a buffer of its own beside it.
set port_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
foreach port [get_ports dfe_clk*] {
  set port_name [get_name $port]
  set port_net [$block findNet $port_name]
  set pin_box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  set buffer [buffer_loads $port_master clkbuf_port_$port_name $port_net clknet_port_$port_name [$port_net getITerms]]
  [$block findNet clknet_port_$port_name] setSigType CLOCK
  $buffer setLocation \
    [expr { max([$core xMin] + $margin, min([$core xMax] - $margin, [$pin_box xCenter])) }] \
    [expr { max([$core yMin] + $margin, min([$core yMax] - $margin, [$pin_box yCenter])) }]
  $buffer setPlacementStatus PLACED
}

# Partition outputs
# A partition's output drives its net through the view's output arc, and
# the top cannot strengthen that driver. cfg_rdata[115] ran 128 um from
# u_subarray3's pin to the register bus and its slew reached 329.7 ps
# against 320 at SS (run top-r3). Every partition output net whose farthest
# load lies over 50 um from the pin gets a buffer beside the pin, stronger
# beyond 100 um; 60 nets in run top-r3's placement.
set output_count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "hbf_subarray" } {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
         || [llength [$net getBTerms]] > 0 } {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set loads {}
    set farthest 0
    foreach load [$net getITerms] {
      if { $load == $iterm } {
        continue
      }
      lappend loads $load
      lassign [$load getAvgXY] found x y
      set farthest [expr { max($farthest, abs($x - $pin_x) + abs($y - $pin_y)) }]
    }
    if { $farthest <= 50 * $dbu } {
      continue
    }
    set master_name [expr { $farthest > 100 * $dbu ? "BUFx8_ASAP7_75t_L" : "BUFx4f_ASAP7_75t_L" }]
    set master [[ord::get_db] findMaster $master_name]
    set buffer [buffer_loads $master "partition_out_buf_$output_count" $net "partition_out_net_$output_count" $loads]
    # Beside the pin, just outside the partition's edge that holds it
    set gap [expr { 1 * $dbu }]
    set x $pin_x
    set y $pin_y
    set edges [list [expr { $pin_x - [$box xMin] }] left [expr { [$box xMax] - $pin_x }] right \
                    [expr { $pin_y - [$box yMin] }] bottom [expr { [$box yMax] - $pin_y }] top]
    set side [lindex [lsort -real -stride 2 -index 0 $edges] 1]
    switch $side {
      left { set x [expr { [$box xMin] - $gap - [$master getWidth] }] }
      right { set x [expr { [$box xMax] + $gap }] }
      bottom { set y [expr { [$box yMin] - $gap - [$master getHeight] }] }
      top { set y [expr { [$box yMax] + $gap }] }
    }
    $buffer setLocation [expr { max([$core xMin], min([$core xMax] - [$master getWidth], int($x))) }] \
      [expr { max([$core yMin], min([$core yMax] - [$master getHeight], int($y))) }]
    $buffer setPlacementStatus PLACED
    incr output_count
  }
}
detailed_placement
utl::info FLW 948 "cts_repair: $output_count partition output nets buffered beside their pin"

# Constraints with the tree built
# Port budgets now count from the mean register arrival. The first reading
# set no reference register, so the helper lets these input delays replace
# those.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach key [lsort [array names ::clock_arrival::chosen core_clk,*]] {
  set pin_name [join [lrange [split $key ,] 1 end] ,]
  if { [catch { slow_arrival $pin_name core_clk } arrival] } {
    utl::error FLW 964 "cts_repair: no arrival at the budgets' reference $pin_name: $arrival"
  }
  utl::info FLW 963 [format "cts_repair: core_clk budgets count from %s at %.1f ps, registers' mean %.1f ps" \
    $pin_name $arrival [mean_clock_arrival core_clk slow]]
}

# Setup and hold repair
# The kit's hold buffers (HB1xp67 to HB4xp67) give more delay for their
# area than the smallest buffer, which repair uses otherwise: hold repair to
# 15 ps took 966 buffers, 9.56% of the top's cell area, in run top-r3. The
# platform keeps them from synthesis and placement, and only this repair
# may use them. Setup is first repaired to its guard band without them.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_GUARD_BAND) -repair_tns 100 -verbose
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -verbose
# Repair picks the one buffer with the most delay for its area, HB4xp67,
# and stops at endpoints where that much delay would break setup (hold 1.3
# ps at u_subarray0/mod_re_ready with 357 of them). A second pass without
# the hold buffers finishes those with the smaller delay of a plain buffer.
#
# The budget views hold each modulator input to both ends of the south
# strip, which their setup and hold checks cannot both meet, and this pass
# then left hold short there (4.2 ps at FF in sign-off, run top-r8). Hold
# is sign-off's, and sign-off's views leave those paths far more setup than
# the budget's, so the pass may buffer for hold past the budget's setup.
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing -hold -allow_setup_violations -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

detailed_placement
check_placement -verbose
global_connect

# Clock arrivals at the slow corner
estimate_parasitics -placement
foreach inst [get_cells -filter "ref_name == hbf_subarray"] {
  utl::info FLW 953 [format "cts_repair: %s/core_clk at %.1f ps" [get_name $inst] \
    [slow_arrival [get_name $inst]/core_clk core_clk]]
}
foreach entry $::macro_clock_pins {
  set iterm [lindex $entry 0]
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  utl::info FLW 954 [format "cts_repair: %s at %.1f ps" $pin_name [slow_arrival $pin_name core_clk]]
}
utl::info FLW 955 [format "cts_repair: core_clk registers at %.1f ps mean" [mean_clock_arrival core_clk slow]]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
