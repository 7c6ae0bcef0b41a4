# Slack of the known-risk paths, selected by name, on a signed-off netlist
#
# Inputs come from the environment, since sta passes no arguments to the
# script:
#   RP_LEVEL       hbf_subarray, bohol_hbf (the partition as its view) or
#                  flat (every level's netlist)
#   RP_LIBERTY     Liberty files of one corner, with the partition's view of
#                  that corner at the top
#   RP_NETLISTS    the level's final netlist, or every level's for flat
#   RP_PARTITIONS  partition instances of a flat run (default u_subarray0 ..
#                  u_subarray3)
#   RP_SPEF        SPEF files, each FILE or INSTANCE=FILE (a partition copy)
#   RP_SDC         constraints of the mode, one or more files
#   RP_MODE        func or shift, passed to the SDC as HBF_SDC_MODE
#   RP_CORNER      SS or FF, or another corner name with RP_CHECK
#   RP_CHECK       setup or hold (default setup at SS and hold at FF)

source [file join [file dirname [info script]] sta_util.tcl]

proc fmt {value} {
  return [format %.1f $value]
}

# Objects of one query, {kind patterns}. Every pattern must match, so that a
# renamed register shows up as a miss and not as a smaller group.
proc query {label side spec prefix} {
  lassign $spec kind patterns
  set objects {}
  foreach pattern $patterns {
    if {$kind ne "ports"} {
      set pattern $prefix$pattern
    }
    switch $kind {
      cells {set found [get_cells -quiet $pattern]}
      pins {set found [get_pins -quiet $pattern]}
      ports {set found [get_ports -quiet $pattern]}
      default {error "$label: unknown kind $kind"}
    }
    if {[llength $found] == 0} {
      error "$label: -$side $kind $pattern matched nothing"
    }
    lappend objects {*}$found
  }
  return $objects
}

# Worst path of a group and its timed endpoints. A crossing counts only
# where set_max_delay bounds it.
proc time_group {label spec prefix delay crossing} {
  set arguments {}
  set counts {}
  foreach side {from through to} {
    if {[dict exists $spec $side]} {
      set objects [query $label $side [dict get $spec $side] $prefix]
      lappend arguments -$side $objects
      lappend counts "$side [llength $objects] [lindex [dict get $spec $side] 0]"
      if {$side eq "to"} {
        set targets [lmap object $objects {get_full_name $object}]
      }
    }
  }
  set path_ends [find_timing_paths {*}$arguments -path_delay $delay \
                   -group_path_count 1000000 -endpoint_path_count 1]

  set worst {}
  set endpoints {}
  set other 0
  foreach path_end $path_ends {
    set slack [get_property $path_end slack]
    if {$slack eq "INF" || $slack eq ""} {
      continue
    }
    if {$crossing && ![$path_end is_path_delay]} {
      incr other
      continue
    }
    dict set endpoints [get_full_name [get_property $path_end endpoint]] 1
    if {$worst eq "" || $slack < [get_property $worst slack]} {
      set worst $path_end
    }
  }

  set missing {}
  if {[dict exists $spec every] && [dict get $spec every]} {
    foreach target $targets {
      if {![dict exists $endpoints $target]} {
        lappend missing $target
      }
    }
  }
  return [list $counts [dict keys $endpoints] $worst $missing $other]
}

# Endpoints of every path between two clocks, by the clocks alone
proc crossing_ends {launch capture} {
  set path_ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
                   -group_path_count 1000000 -endpoint_path_count 1]
  set ends {}
  foreach path_end $path_ends {
    set slack [get_property $path_end slack]
    if {$slack ne "INF" && $slack ne ""} {
      lappend ends [get_full_name [get_property $path_end endpoint]]
    }
  }
  return $ends
}

# The one clock of a set of register clock pins
proc pin_clock {pattern} {
  set names {}
  foreach pin [get_pins -quiet $pattern] {
    foreach clock [get_property $pin clocks] {
      dict set names [get_name $clock] 1
    }
  }
  if {[dict size $names] != 1} {
    error "$pattern has clocks '[dict keys $names]', not one"
  }
  return [dict keys $names]
}

proc clock_name {clock} {
  return [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
}

# Groups
#
# Each group names its paths by -from, -through and -to queries, each a kind
# (cells, pins or ports) and patterns on the RTL's instance and register
# names. Register names keep their RTL name with the cell type appended by
# synthesis (delay_accumulator[3]$_SDFFE_PP0P_), so a register is its name
# and a '*'. Ends are data pins (D), so that a scan flop's chain input
# never stands for its functional path. With every, each -to object must
# end a timed path.
#
# Partition, in front of each name the partition instance in a flat run:
#   accumulator    the delay accumulator's one-cycle loop with its reload
#   read_address   accumulator and bank bases to the read address registers
#   address_pins   read address registers to the register files' raddr_in
#                  pins
#   read_data      register file read data through the bank select into
#                  the tap window's capture registers
set partition_groups {
  accumulator {
    to {pins u_sample_path/u_read/delay_accumulator*/D}
    every 1
  }
  read_address {
    from {cells {u_sample_path/u_read/delay_accumulator* u_sample_path/u_read/bank0_base* u_sample_path/u_read/bank1_base*}}
    to {pins {u_sample_path/u_read/raddr0*/D u_sample_path/u_read/raddr1*/D}}
    every 1
  }
  address_pins {
    to {pins u_sample_path/u_bank?/u_ram/raddr_in*}
    every 1
  }
  read_data {
    from {cells u_sample_path/u_bank?/u_ram}
    through {pins u_sample_path/u_bank?/u_ram/rdata_out*}
    to {pins {u_sample_path/u_window/first_lower*/D u_sample_path/u_window/first_upper*/D u_sample_path/u_window/window_taps*/D}}
  }
}

# Lane FIFO crossings, each with its direction. The storage is read only by
# the lane side, into lane_data.
set fifo_groups {
  write_pointer core_to_dfe {
    from {cells u_lane_fifo/write_gray*}
    to {pins u_lane_fifo/u_write_pointer_sync/meta*/D}
    every 1
  }
  storage core_to_dfe {
    from {cells u_lane_fifo/g_entry*value*}
    to {pins u_lane_fifo/lane_data*/D}
    every 1
  }
  read_pointer dfe_to_core {
    from {cells u_lane_fifo/read_gray*}
    to {pins u_lane_fifo/u_read_pointer_sync/meta*/D}
    every 1
  }
}

# Top:
#   weight_read    weight SRAM read data into the 192-bit weight register
#   weight_fanout  weight register to the partitions' re_weight pins, or in
#                  a flat run through them to each partition's input_weight
#   fh_ready       the fronthaul ready output against its port budget
set top_groups {
  weight_read {
    from {cells u_weight_store/u_sram?/u_ram}
    through {pins u_weight_store/u_sram?/u_ram/rd_out*}
    to {pins u_weight_store/weight\[*/D}
    every 1
  }
  weight_fanout {
    from {cells u_weight_store/weight\[*}
    to {pins u_subarray?/re_weight*}
    every 1
  }
  fh_ready {
    to {ports fh_ready}
    every 1
  }
}
set flat_weight_fanout {
  from {cells u_weight_store/weight\[*}
  through {pins u_subarray?/re_weight*}
  to {pins u_subarray?/u_weighting/input_weight*/D}
  every 1
}

if {[catch {
  set level [setting RP_LEVEL]
  if {$level ni {hbf_subarray bohol_hbf flat}} {
    error "RP_LEVEL is '$level'; it must be hbf_subarray, bohol_hbf or flat"
  }
  set mode [setting RP_MODE func]
  set corner [setting RP_CORNER]
  set check [setting RP_CHECK]
  if {$check eq "" && $corner in {SS FF}} {
    set check [dict get {SS setup FF hold} $corner]
  }
  if {$corner eq "" || $check ni {setup hold}} {
    error "RP_CORNER is '$corner' and RP_CHECK '$check'; name a corner, and setup or hold unless the corner is SS or FF"
  }
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set ::env(HBF_SDC_MODE) $mode

  # Design
  foreach lib [file_list RP_LIBERTY] {
    read_liberty $lib
  }
  foreach netlist [file_list RP_NETLISTS] {
    read_verilog $netlist
    puts "read $netlist"
  }
  link_design [expr {$level eq "hbf_subarray" ? "hbf_subarray" : "bohol_hbf"}]

  # The top sees each partition as its view, the flat run as its netlist.
  # The SDC runs at global scope and sets a 'partitions' of its own, hence
  # the longer name.
  set partition_instances [setting RP_PARTITIONS "u_subarray0 u_subarray1 u_subarray2 u_subarray3"]
  if {$level ne "hbf_subarray"} {
    foreach partition $partition_instances {
      set cell [get_cells -quiet $partition]
      if {$cell eq ""} {
        error "no partition instance $partition"
      }
      set hierarchical [get_property $cell is_hierarchical]
      if {$level eq "flat" && !$hierarchical} {
        error "$partition is not linked to a partition netlist"
      }
      if {$level eq "bohol_hbf" && $hierarchical} {
        error "$partition is linked to a netlist, not to the partition's view"
      }
    }
  }

  # Parasitics, then constraints with the tree built. The SPEF is read again
  # after the SDC, because loads set by the SDC are not timed right until then.
  set spef [file_list RP_SPEF]
  read_spef_entries $spef
  puts "read $spef"
  set ::clock_tree_built 1
  foreach sdc [file_list RP_SDC] {
    read_sdc $sdc
    puts "read $sdc (mode $mode)"
  }
  set_propagated_clock [all_clocks]
  read_spef_entries $spef

  # Drivers that no SPEF reached, other than those that drive no load: the
  # clock tree's dummy loads and unread input ports
  lassign [unannotated_drivers] unannotated loaded
  if {[llength $loaded] > 0} {
    error "[llength $loaded] drivers of loaded nets have no parasitics, first [lindex $loaded 0]"
  }

  # Groups of this level
  # Each entry: label, spec, instance prefix, FIFO crossing direction (or
  # none) and the FIFO's label
  set runs {}
  if {$level eq "flat"} {
    set prefixes [lmap partition $partition_instances {string cat $partition /}]
  } elseif {$level eq "hbf_subarray"} {
    set prefixes {""}
  } else {
    set prefixes {}
  }
  foreach prefix $prefixes {
    set tag [string map {/ _} $prefix]
    dict for {name spec} $partition_groups {
      lappend runs [list $tag$name $spec $prefix none {}]
    }
    foreach {name direction spec} $fifo_groups {
      lappend runs [list ${tag}lane_fifo_$name $spec $prefix $direction ${tag}lane_fifo]
    }
  }
  if {$level ne "hbf_subarray"} {
    dict for {name spec} $top_groups {
      if {$level eq "flat" && $name eq "weight_fanout"} {
        set spec $flat_weight_fanout
      }
      lappend runs [list $name $spec "" none {}]
    }
  }

  # Slack by group
  puts "mode $mode, corner $corner, $check"
  set misses {}
  set directions {}
  set fifo_ends {}
  foreach run $runs {
    lassign $run label spec prefix direction fifo
    set crossing [expr {$direction ne "none"}]
    set kind [expr {$crossing ? "maxdelay" : $check}]
    if {[catch {time_group $label $spec $prefix [expr {$crossing ? "max" : $delay}] $crossing} result]} {
      puts "$label: $result"
      lappend misses $result
      continue
    }
    lassign $result counts ends worst missing other
    set endpoints [llength $ends]
    puts "$label: [join $counts {, }], $endpoints timed endpoints"
    puts "FIGURE risk_${label}_endpoints_${mode}_${corner} $endpoints"
    if {$crossing} {
      dict lappend fifo_ends $fifo {*}$ends
    }
    if {$other > 0} {
      lappend misses "$label: $other paths are timed by their clocks, not by set_max_delay"
    }
    if {$worst eq ""} {
      puts "$label: no timed path"
      lappend misses "$label: no timed path"
      continue
    }
    if {[llength $missing] > 0} {
      lappend misses "$label: [llength $missing] ends have no timed path, first [lindex $missing 0]"
    }
    set slack [get_property $worst slack]
    set start [get_property $worst startpoint]
    set end [get_property $worst endpoint]
    puts "FIGURE risk_${label}_${kind}_${mode}_${corner}_ps [fmt $slack]"
    puts "$label: worst $kind [fmt $slack] ps from [get_full_name $start] ([clock_name [get_property $worst startpoint_clock]])\
          to [get_full_name $end] ([clock_name [get_property $worst endpoint_clock]])"
    if {$slack < 0} {
      lappend misses "$label $kind slack [fmt $slack] ps"
    }
    if {$crossing} {
      set key [list $fifo $direction]
      if {![dict exists $directions $key] || $slack < [dict get $directions $key]} {
        dict set directions $key $slack
      }
    }
  }

  # Worst crossing of each FIFO and direction
  dict for {key slack} $directions {
    lassign $key fifo direction
    puts "FIGURE risk_${fifo}_${direction}_maxdelay_${mode}_${corner}_ps [fmt $slack]"
  }

  # Every path between a FIFO's two clocks must end in one of its groups,
  # or the named groups would leave a crossing out
  foreach prefix $prefixes {
    set fifo [string map {/ _} $prefix]lane_fifo
    if {[catch {
      set core [pin_clock ${prefix}u_lane_fifo/write_gray*/CLK]
      set lane [pin_clock ${prefix}u_lane_fifo/u_write_pointer_sync/meta*/CLK]
      set named [expr {[dict exists $fifo_ends $fifo] ? [dict get $fifo_ends $fifo] : {}}]
      foreach {launch capture} [list $core $lane $lane $core] {
        set ends [crossing_ends $launch $capture]
        set outside {}
        foreach end $ends {
          if {$end ni $named} {
            lappend outside $end
          }
        }
        puts "$fifo: [llength $ends] endpoints from $launch to $capture, [llength $outside] outside its groups"
        if {[llength $ends] == 0} {
          lappend misses "$fifo: no timed path from $launch to $capture"
        }
        if {[llength $outside] > 0} {
          lappend misses "$fifo: [llength $outside] endpoints from $launch to $capture outside its groups, first [lindex $outside 0]"
        }
      }
    } result]} {
      lappend misses "$fifo: $result"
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
