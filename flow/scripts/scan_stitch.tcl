# Scan chains stitched by placement (POST_GLOBAL_PLACE_SKIP_IO_TCL)

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# SCAN_CHAINS maps each clock port to its chain numbers, for example
# "core_clk {0 1 2 3} dfe_clk 4".
set chains_of_clock $::env(SCAN_CHAINS)
set chain_file $::env(SCAN_CHAIN_FILE)

# Clock root of a net: the input port reached back through buffers,
# inverters and clock gates. An odd number of inverters gives "~port".
proc ::scan_clock_root { net } {
  if { [info exists ::scan_root($net)] } {
    return $::scan_root($net)
  }
  set start $net
  set inverted 0
  set root ""
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set port ""
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        set port [$bterm getName]
      }
    }
    if { $port != "" } {
      set root [expr { $inverted ? "~$port" : $port }]
      break
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set inputs {}
    set clock_inputs {}
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
        continue
      }
      lappend inputs $iterm
      if { [[$iterm getMTerm] getSigType] == "CLOCK" } {
        lappend clock_inputs $iterm
      }
    }
    # A divided clock ends the trace at its flop
    if { [string match ICG* [[$inst getMaster] getName]] && [llength $clock_inputs] == 1 } {
      set net [[lindex $clock_inputs 0] getNet]
    } elseif { [llength $inputs] == 1 && [llength $clock_inputs] == 0 } {
      if { [string match INV* [[$inst getMaster] getName]] } {
        set inverted [expr { !$inverted }]
      }
      set net [[lindex $inputs 0] getNet]
    } else {
      break
    }
  }
  set ::scan_root($start) $root
  return $root
}

# Cells left without a load once a tie is taken off: buffers, inverters
# and tie cells back from the net
proc ::scan_remove_dangling { block net } {
  while { $net != "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      return
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } else {
        return
      }
    }
    set next "NULL"
    if { $driver != "NULL" } {
      set inst [$driver getInst]
      set inputs {}
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
          lappend inputs $iterm
        }
      }
      set master [[$inst getMaster] getName]
      if { [llength $inputs] == 1 && [regexp {^(BUF|INV)} $master] } {
        set next [[lindex $inputs 0] getNet]
      } elseif { [llength $inputs] != 0 || ![string match TIE* $master] } {
        utl::error FLW 921 "scan_stitch: [$net getName] is driven by [$inst getName] ($master), not by a tie"
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Clock domains and registers
# Every instance with a clock pin is sequential. Scan flops have SI and SE.
set domains {}
set scan_flops {}
array unset ::scan_root
array unset sequential
array unset source_domains
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set is_scan [expr { [$master findMTerm SI] != "NULL" && [$master findMTerm SE] != "NULL" }]
  set clocks {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] != "CLOCK" || ![$iterm isInputSignal] } {
      continue
    }
    set sequential($inst) 1
    set net [$iterm getNet]
    set root [expr { $net == "NULL" ? "" : [scan_clock_root $net] }]
    if { $root == "" && $is_scan } {
      utl::error FLW 920 "scan_stitch: the clock of [$inst getName] reaches no port"
    }
    if { $root != "" && $root ni $clocks } {
      lappend clocks $root
    }
  }
  if { [llength $clocks] == 0 } {
    continue
  }
  foreach clock $clocks {
    if { $clock ni $domains } {
      lappend domains $clock
    }
  }

  if { $is_scan } {
    if { [llength $clocks] != 1 } {
      utl::error FLW 922 "scan_stitch: [$inst getName] has clocks {$clocks}"
    }
    lappend scan_flops $inst
    set flop_domain($inst) [lindex $clocks 0]
  }

  # Data outputs carry the instance's clocks, and the outputs of a flop
  # with an asynchronous set or reset carry "async" as well. Clock gate
  # outputs are clocks.
  set sources $clocks
  if { [$master findMTerm RESETN] != "NULL" || [$master findMTerm SETN] != "NULL" } {
    lappend sources async
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net != "NULL" && ![string match ICG* [$master getName]] } {
      lappend source_domains($net) {*}$sources
    }
  }
}

# Clocks that reach each net through logic
# A scan flop whose data input sees another clock captures a crossing: the
# first stage of a synchronizer, or a register behind a handshake. So does
# the first plain flop after a reset synchronizer, whose input falls
# asynchronously. None of these may end a chain, since its output would
# then reach a port as well as the next stage.
set bit 1
foreach domain [concat $domains async] {
  set domain_bit($domain) $bit
  set bit [expr { $bit << 1 }]
}
array unset mask
set worklist {}
foreach net [array names source_domains] {
  set bits 0
  foreach domain $source_domains($net) {
    set bits [expr { $bits | $domain_bit($domain) }]
  }
  set mask($net) $bits
  lappend worklist $net
}
while { [llength $worklist] > 0 } {
  set next_worklist {}
  foreach net $worklist {
    set bits $mask($net)
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || [info exists sequential($inst)] } {
        continue
      }
      foreach out [$inst getITerms] {
        set out_net [$out getNet]
        if { ![$out isOutputSignal] || $out_net == "NULL" } {
          continue
        }
        set old [expr { [info exists mask($out_net)] ? $mask($out_net) : 0 }]
        set new [expr { $old | $bits }]
        if { $new != $old } {
          set mask($out_net) $new
          lappend next_worklist $out_net
        }
      }
    }
  }
  set worklist $next_worklist
}

set captures {}
foreach flop $scan_flops {
  set d_net [[$flop findITerm D] getNet]
  set foreign 0
  if { $d_net != "NULL" && [info exists mask($d_net)] } {
    set foreign [expr { $mask($d_net) & ~$domain_bit($flop_domain($flop)) }]
  }
  set capture($flop) [expr { $foreign != 0 }]
  if { $capture($flop) } {
    lappend captures [$flop getName]
  }
}

# Flops of each chain
# A domain's flops are split by x into one strip a chain, with equal
# counts. Each strip is ordered in bands of ten rows (2.7 um) from north to
# south, alternating east and west. At the partition's flop density a hop
# is then about 1.5 um.
set band_height [expr { 10 * [[[lindex [$block getRows] 0] getSite] getHeight] }]
foreach domain [dict keys $chains_of_clock] {
  set members($domain) {}
}
foreach flop $scan_flops {
  set domain $flop_domain($flop)
  if { ![info exists members($domain)] } {
    utl::error FLW 923 "scan_stitch: [$flop getName] is clocked by $domain, which has no chain"
  }
  set box [$flop getBBox]
  lappend members($domain) [list $flop [expr { ([$box xMin] + [$box xMax]) / 2 }] \
    [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set chain_list {}
dict for {domain numbers} $chains_of_clock {
  set flops [lsort -integer -index 1 $members($domain)]
  set count [llength $flops]
  set strips [llength $numbers]
  if { $count < $strips } {
    utl::error FLW 924 "scan_stitch: $count flops on $domain for $strips chains"
  }
  set first 0
  for { set strip 0 } { $strip < $strips } { incr strip } {
    set length [expr { $count / $strips + ($strip < $count % $strips ? 1 : 0) }]
    set strip_flops [lrange $flops $first [expr { $first + $length - 1 }]]
    incr first $length

    array unset band
    foreach entry $strip_flops {
      lappend band([expr { [lindex $entry 2] / $band_height }]) $entry
    }
    set order {}
    set east 1
    foreach row [lsort -integer -decreasing [array names band]] {
      set row_flops [lsort -integer -index 1 $band($row)]
      if { !$east } {
        set row_flops [lreverse $row_flops]
      }
      set east [expr { !$east }]
      foreach entry $row_flops {
        lappend order [lindex $entry 0]
      }
    }

    # The nearest flop that captures no crossing moves to the end
    set last [expr { [llength $order] - 1 }]
    if { $capture([lindex $order end]) } {
      set end_position -1
      for { set position $last } { $position >= 0 } { incr position -1 } {
        if { !$capture([lindex $order $position]) } {
          set end_position $position
          break
        }
      }
      if { $end_position < 0 } {
        utl::error FLW 925 "scan_stitch: every flop of a $domain chain captures a crossing"
      }
      set end_flop [lindex $order $end_position]
      set order [lreplace $order $end_position $end_position]
      lappend order $end_flop
    }
    lappend chain_list [list [lindex $numbers $strip] $domain $order]
  }
}

# Stitching
# SDFH has QN only, so every stage inverts.
set old_si_nets {}
set records {}
foreach chain [lsort -integer -index 0 $chain_list] {
  lassign $chain number domain order
  set scan_in [$block findBTerm "scan_in\[$number\]"]
  set scan_out [$block findBTerm "scan_out\[$number\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" || [$scan_in getNet] == "NULL" } {
    utl::error FLW 926 "scan_stitch: no scan_in\[$number\] or scan_out\[$number\] port"
  }
  set previous [$scan_in getNet]
  if { [llength [$previous getITerms]] > 0 } {
    utl::error FLW 927 "scan_stitch: scan_in\[$number\] already drives [llength [$previous getITerms]] pins"
  }

  set inversions 0
  set wire 0
  set names {}
  set last_location {}
  foreach flop $order {
    set si [$flop findITerm SI]
    set old [$si getNet]
    if { $old != "NULL" } {
      $si disconnect
      if { $old ni $old_si_nets } {
        lappend old_si_nets $old
      }
    }
    $si connect $previous

    set qn [$flop findITerm QN]
    set previous [$qn getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "scan_chain${number}_[llength $names]"]
      $qn connect $previous
    }
    incr inversions

    set location [$flop getLocation]
    if { $last_location != {} } {
      set wire [expr { $wire + abs([lindex $location 0] - [lindex $last_location 0]) \
        + abs([lindex $location 1] - [lindex $last_location 1]) }]
    }
    set last_location $location
    lappend names [$flop getName]
  }

  # The RTL ties scan_out low: the last flop takes the port over
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if { $tied != "NULL" } {
    scan_remove_dangling $block $tied
  }

  lappend records [list $number [$scan_in getName] [$scan_out getName] $domain $names $inversions]
  utl::info FLW 928 [format "scan_stitch: chain %d on %s, %d flops, %.0f um between flops" \
    $number $domain [llength $names] [expr { double($wire) / $dbu }]]
}

foreach net $old_si_nets {
  scan_remove_dangling $block $net
}

# Chain description for the shift simulation and the floorplan check
proc ::scan_json_string { text } {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
file mkdir [file dirname $chain_file]
set out [open $chain_file w]
puts $out "{"
puts $out "  \"design\": [scan_json_string [$block getName]],"
puts $out "  \"chains\": \["
set separator ""
foreach record $records {
  lassign $record number in_port out_port domain names inversions
  puts -nonewline $out $separator
  puts $out "    {"
  puts $out "      \"index\": $number,"
  puts $out "      \"scan_in\": [scan_json_string $in_port],"
  puts $out "      \"scan_out\": [scan_json_string $out_port],"
  puts $out "      \"clock\": [scan_json_string $domain],"
  puts $out "      \"length\": [llength $names],"
  puts $out "      \"inversions\": $inversions,"
  puts $out "      \"parity\": [expr { $inversions % 2 }],"
  puts $out "      \"flops\": \[[join [lmap name $names { scan_json_string $name }] {, }]\]"
  puts -nonewline $out "    }"
  set separator ",\n"
}
puts $out "\n  \],"
puts $out "  \"captures\": \[[join [lmap name [lsort $captures] { scan_json_string $name }] {, }]\]"
puts $out "}"
close $out

utl::info FLW 929 "scan_stitch: [llength $scan_flops] flops in [llength $records] chains,\
 [llength $captures] capture a crossing and end none, clocks {$domains}; written to $chain_file"
