# Flat timing of the hierarchy in sta: setup and hold WNS and TNS per clock
#
# Inputs come from the environment, since sta passes no arguments to the
# script:
#   FT_LIBERTY     Liberty files of one corner (cells and SRAMs, never a
#                  partition's own view)
#   FT_NETLISTS    every level's final netlist
#   FT_TOP         top module (default bohol_hbf)
#   FT_PARTITIONS  partition instances (default u_subarray0 .. u_subarray3)
#   FT_SPEF        the top's SPEF, then INSTANCE=FILE for each partition copy
#   FT_SDC         constraints of the mode, one or more files
#   FT_MODE        func or shift, passed to the SDC as HBF_SDC_MODE
#   FT_CORNER      corner name for the printout

source [file join [file dirname [info script]] sta_util.tcl]

# Worst slack and total negative slack per capture clock
proc slack_by_clock {delay} {
  set worst {}
  set total {}
  set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    if {$slack eq "INF" || $slack eq ""} {
      continue
    }
    set clock [get_property $path_end endpoint_clock]
    set clock [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
    if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
      dict set worst $clock $slack
    }
    if {![dict exists $total $clock]} {
      dict set total $clock 0.0
    }
    if {$slack < 0} {
      dict set total $clock [expr {[dict get $total $clock] + $slack}]
    }
  }
  return [list $worst $total]
}

if {[catch {
  set mode [setting FT_MODE func]
  set corner [setting FT_CORNER slow]
  set top [setting FT_TOP bohol_hbf]
  set ::env(HBF_SDC_MODE) $mode

  # Design
  foreach lib [file_list FT_LIBERTY] {
    read_liberty $lib
  }
  foreach netlist [file_list FT_NETLISTS] {
    read_verilog $netlist
    puts "read $netlist"
  }
  link_design $top

  # A partition that links to a Liberty cell instead of its netlist would be
  # timed as a black box.
  foreach partition [setting FT_PARTITIONS "u_subarray0 u_subarray1 u_subarray2 u_subarray3"] {
    set cell [get_cells -quiet $partition]
    if {$cell eq "" || ![get_property $cell is_hierarchical]} {
      error "$partition is not linked to a partition netlist"
    }
  }

  # Parasitics, then constraints with the tree built. The SPEF is read again
  # after the SDC, because loads set by the SDC are not timed right until then.
  set spef [file_list FT_SPEF]
  read_spef_entries $spef
  puts "read $spef"
  set ::clock_tree_built 1
  foreach sdc [file_list FT_SDC] {
    read_sdc $sdc
    puts "read $sdc (mode $mode)"
  }
  read_spef_entries $spef

  # Drivers that no SPEF reached, and those of them that drive a load
  lassign [unannotated_drivers] unannotated loaded
  puts "FIGURE flat_unannotated_drivers_${mode}_${corner} $unannotated"
  puts "FIGURE flat_unannotated_loaded_drivers_${mode}_${corner} [llength $loaded]"
  if {[llength $loaded] > 0} {
    error "[llength $loaded] drivers of loaded nets have no parasitics, first [lindex $loaded 0]"
  }

  # Slack
  puts "mode $mode, corner $corner"
  set misses {}
  foreach delay {max min} check {setup hold} {
    lassign [slack_by_clock $delay] worst total
    dict for {clock slack} $worst {
      puts "FIGURE flat_${check}_wns_${clock}_${mode}_${corner}_ps [format %.1f $slack]"
      puts "FIGURE flat_${check}_tns_${clock}_${mode}_${corner}_ps [format %.1f [dict get $total $clock]]"
      if {$slack < 0} {
        lappend misses "$check slack [format %.1f $slack] ps on $clock"
      }
    }
    if {[dict size $worst] == 0} {
      lappend misses "no $check path found"
    }
  }

  if {[llength $misses] > 0} {
    puts "FAIL: [join $misses {; }]"
    exit 1
  }
  puts "PASS"
} error]} {
  puts "FAIL: $error"
  exit 1
}
exit 0
