# Clock insertion delay, skew and the skew table
#
# Run it in openroad -exit on a level's database, or in sta -exit on the
# netlists of the flat hierarchy. Inputs come from the environment, since
# neither tool passes arguments to the script:
#   CTR_LIBERTY     Liberty files of one corner
#   CTR_ODB         a level's database after the tree, or else
#   CTR_NETLISTS    the levels' netlists with CTR_TOP, for the flat hierarchy
#   CTR_SPEF        SPEF files, each FILE or INSTANCE=FILE (a partition copy)
#   CTR_SDC         constraints, one or more files
#   CTR_MODE        func or shift, passed to the SDC as HBF_SDC_MODE
#   CTR_LEVEL       schedule rows to use (default: every row)
#   CTR_PARTITIONS  partition instances whose own skew is judged (flat run)
#   CTR_SCHEDULE    default flow/skew_schedule.csv
#   CTR_TABLE       where to write the skew table (optional)
#   CTR_MAX_SKEW_PS default 80, within a partition; 100 for the flat hierarchy
#   CTR_SKIP_CELLS  cells that are no sinks, such as the partition's view at the top
#   CTR_ROLE        'hold' for a run at FF that only writes the hold columns
#   CTR_HOLD_TABLE  the table of such a run, whose hold columns this run takes

source [file join [file dirname [info script]] sta_util.tcl]

proc fmt {value} {
  return [format %.1f $value]
}

proc read_parasitics {} {
  if {[setting CTR_SPEF] ne ""} {
    read_spef_entries [file_list CTR_SPEF]
    puts "read [setting CTR_SPEF]"
  } elseif {[setting CTR_ODB] ne ""} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    puts "parasitics estimated from placement, so the figures are estimates"
  } else {
    error "a netlist run needs CTR_SPEF"
  }
}

# Worst slack over paths from and to the endpoints, now and with the
# scheduled offsets taken out (launch and capture clocks moved back)
proc slack_pair {instances delay offsets} {
  set now 1e30
  set zero 1e30
  foreach direction {-from -to} {
    set ends [find_timing_paths $direction $instances -path_delay $delay \
                -group_path_count 1000 -endpoint_path_count 1]
    foreach path_end $ends {
      set slack [get_property $path_end slack]
      if {$slack eq "INF" || $slack eq ""} {
        continue
      }
      set launch 0.0
      set capture 0.0
      set start [get_property $path_end startpoint]
      set end [get_property $path_end endpoint]
      if {![catch {get_full_name [get_cells -of_objects $start]} name] && [dict exists $offsets $name]} {
        set launch [dict get $offsets $name]
      }
      if {![catch {get_full_name [get_cells -of_objects $end]} name] && [dict exists $offsets $name]} {
        set capture [dict get $offsets $name]
      }
      if {$delay eq "max"} {
        set without [expr {$slack - $capture + $launch}]
      } else {
        set without [expr {$slack + $capture - $launch}]
      }
      set now [expr {min($now, $slack)}]
      set zero [expr {min($zero, $without)}]
    }
  }
  return [list $now $zero]
}

if {[catch {
  set misses {}
  set tolerance 15.0
  set max_offset 120.0
  set max_skew [setting CTR_MAX_SKEW_PS 80]
  set insertion_limits {core_clk 600.0 dfe_clk* 350.0}
  set skip_cells [setting CTR_SKIP_CELLS]
  set hold_role [expr {[setting CTR_ROLE] eq "hold"}]

  # Design
  foreach lib [file_list CTR_LIBERTY] {
    read_liberty $lib
  }
  if {[setting CTR_ODB] ne ""} {
    set source [file_list CTR_ODB]
    read_db $source
  } else {
    set source [file_list CTR_NETLISTS]
    foreach netlist $source {
      read_verilog $netlist
    }
    link_design [required CTR_TOP]
  }
  puts "read $source"

  # Parasitics, then constraints with the tree built, then parasitics again
  # because loads that the SDC sets are not timed right until then
  set ::env(HBF_SDC_MODE) [setting CTR_MODE func]
  read_parasitics
  set ::clock_tree_built 1
  set sdc [file_list CTR_SDC]
  foreach file $sdc {
    read_sdc $file
  }
  puts "read $sdc (mode $::env(HBF_SDC_MODE))"
  set_propagated_clock [all_clocks]
  read_parasitics

  # Schedule
  set schedule_file [setting CTR_SCHEDULE flow/skew_schedule.csv]
  set level [setting CTR_LEVEL]
  set rows {}
  set stream [open $schedule_file]
  foreach line [split [read $stream] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line] || [string match level,* $line]} {
      continue
    }
    lassign [split $line ,] row_level pattern direction offset
    if {$direction ni {early late} || ![string is double -strict $offset]} {
      error "$schedule_file: cannot read '$line'"
    }
    if {$level eq "" || $row_level eq $level} {
      set signed [expr {$direction eq "early" ? -$offset : $offset}]
      lappend rows [list $pattern $direction $signed $row_level]
    }
  }
  close $stream
  puts "read $schedule_file, [llength $rows] rows for [expr {$level eq {} ? {every level} : $level}]"

  # Sink arrivals
  # Sinks are the clock pins of registers and macros, both pins of a
  # register file included. Clock gates are part of the tree.
  set offsets {}
  set matched {}
  set cells {}
  foreach clock [get_clocks *] {
    set clock_name [get_name $clock]
    if {[llength [get_property $clock sources]] == 0} {
      continue
    }
    set arrival {}
    set scheduled {}
    foreach instance [all_registers -cells -clock $clock_name] {
      set ref_name [get_property $instance ref_name]
      if {[string match ICG* $ref_name] || $ref_name in $skip_cells} {
        continue
      }
      set instance_name [get_full_name $instance]
      foreach pin [get_pins -of_objects $instance -filter "direction==input"] {
        if {![get_property $pin is_clock]} {
          continue
        }
        if {$clock_name ni [lmap item [get_property $pin clocks] {get_name $item}]} {
          continue
        }
        set name [get_full_name $pin]
        dict set cells $name $instance
        dict set arrival $name [get_property $pin arrival_max_rise]
        foreach row $rows {
          if {[string match [lindex $row 0] $instance_name]} {
            dict set scheduled $name $row
            break
          }
        }
      }
    }
    if {[dict size $arrival] == 0} {
      puts "clock $clock_name reaches no register"
      continue
    }

    # Insertion over every sink, skew over the unscheduled ones
    set nominal {}
    dict for {name time} $arrival {
      if {![dict exists $scheduled $name]} {
        lappend nominal $time
      }
    }
    set insertion [tcl::mathfunc::max {*}[dict values $arrival]]
    set skew [expr {[tcl::mathfunc::max {*}$nominal] - [tcl::mathfunc::min {*}$nominal]}]
    set mean [expr {[tcl::mathop::+ {*}$nominal] / [llength $nominal]}]
    puts "FIGURE ${clock_name}_sinks [dict size $arrival]"
    puts "FIGURE ${clock_name}_insertion_ps [fmt $insertion]"
    puts "FIGURE ${clock_name}_skew_ps [fmt $skew]"
    puts "FIGURE ${clock_name}_mean_arrival_ps [fmt $mean]"
    dict for {pattern limit} $insertion_limits {
      if {!$hold_role && [string match $pattern $clock_name] && $insertion > $limit} {
        lappend misses "$clock_name insertion [fmt $insertion] ps over $limit"
      }
    }
    if {!$hold_role && $skew > $max_skew} {
      lappend misses "$clock_name skew [fmt $skew] ps over $max_skew"
    }

    # Skew within each partition of a flat run
    foreach partition [setting CTR_PARTITIONS] {
      set inside {}
      dict for {name time} $arrival {
        if {[string match $partition/* $name] && ![dict exists $scheduled $name]} {
          lappend inside $time
        }
      }
      if {[llength $inside] == 0} {
        continue
      }
      set part_skew [expr {[tcl::mathfunc::max {*}$inside] - [tcl::mathfunc::min {*}$inside]}]
      puts "FIGURE ${partition}_${clock_name}_skew_ps [fmt $part_skew]"
      if {!$hold_role && $part_skew > 80.0} {
        lappend misses "$clock_name skew in $partition [fmt $part_skew] ps over 80"
      }
    }

    # Measured offsets against the unscheduled mean
    dict for {name row} $scheduled {
      set offset [expr {[dict get $arrival $name] - $mean}]
      dict set offsets [get_full_name [dict get $cells $name]] $offset
      dict lappend matched [lindex $row 0] [list $name $offset [lindex $row 2]]
    }
  }

  # Hold columns of the run at FF, one line per pin
  set hold_from {}
  set hold_file [setting CTR_HOLD_TABLE]
  if {$hold_file ne ""} {
    set stream [open [file_list CTR_HOLD_TABLE]]
    foreach line [split [read $stream] \n] {
      if {$line eq "" || [string match #* $line] || [string match level,* $line]} {
        continue
      }
      set fields [split $line ,]
      if {[llength $fields] != 10} {
        error "$hold_file: cannot read '$line'"
      }
      dict set hold_from [lindex $fields 1] [lrange $fields 7 8]
    }
    close $stream
    puts "read $hold_file, hold columns of [dict size $hold_from] pins"
  }

  # Skew table, one row per offset clock pin
  set table {}
  set slacks {}
  puts [format "%-12s %-46s %7s %9s %8s %8s %6s" level pin planned measured setup hold match]
  foreach row $rows {
    lassign $row pattern direction planned row_level
    if {![dict exists $matched $pattern]} {
      lappend misses "schedule row $pattern matches no clock sink"
      continue
    }
    foreach sink [lsort -index 0 [dict get $matched $pattern]] {
      lassign $sink name offset
      set instance [dict get $cells $name]
      set instance_name [get_full_name $instance]
      if {![dict exists $slacks $instance_name]} {
        lassign [slack_pair $instance max $offsets] setup_now setup_zero
        lassign [slack_pair $instance min $offsets] hold_now hold_zero
        # An endpoint with no timed path buys and costs nothing
        if {$setup_now > 1e29} {
          lassign {0.0 0.0} setup_now setup_zero
        }
        if {$hold_now > 1e29} {
          lassign {0.0 0.0} hold_now hold_zero
        }
        dict set slacks $instance_name [list $setup_now [expr {$setup_now - $setup_zero}] \
          $hold_now [expr {$hold_zero - $hold_now}]]
      }
      lassign [dict get $slacks $instance_name] setup_now bought hold_now cost
      if {$hold_file ne ""} {
        if {![dict exists $hold_from $name]} {
          error "$hold_file has no row for $name"
        }
        lassign [dict get $hold_from $name] hold_now cost
      }
      set match [expr {abs($offset - $planned) <= $tolerance ? "yes" : "no"}]
      if {$hold_role} {
        set match -
      }
      puts [format "%-12s %-46s %7s %9s %8s %8s %6s" $row_level $name [fmt $planned] [fmt $offset] \
              [fmt $bought] [fmt $cost] $match]
      lappend table [list $row_level $name $pattern $planned $offset $setup_now $bought $hold_now $cost $match]
      if {$hold_role} {
        continue
      }
      if {abs($offset) > $max_offset} {
        lappend misses "$name offset [fmt $offset] ps, beyond $max_offset"
      }
      if {$match eq "no"} {
        lappend misses "$name measured [fmt $offset] ps against [fmt $planned] planned"
      }
    }
  }
  puts "FIGURE offset_pins [llength $table]"
  puts "FIGURE offset_pins_matched [llength [lsearch -all -index end $table yes]]"

  set table_file [setting CTR_TABLE]
  if {$table_file ne ""} {
    set stream [open $table_file w]
    set corners [expr {$hold_role ? "all columns at this run's corner (FF)" :
                       $hold_file eq "" ? "all columns at this run's corner" : "offsets and setup here, hold from $hold_file"}]
    puts $stream "# Generated by scripts/clock_tree_report.tcl from $source with $sdc; offsets in ps against the mean of the unscheduled sinks, negative is early; slacks are the worst over paths from and to the pin's cell, and a negative setup_bought or hold_cost is a loss or a gain; $corners"
    puts $stream "level,pin,schedule_row,planned_ps,measured_ps,setup_slack_ps,setup_bought_ps,hold_slack_ps,hold_cost_ps,match"
    foreach entry $table {
      set fields [lmap value $entry {
        expr {[string is integer -strict $value] || ![string is double -strict $value] ? $value : [fmt $value]}
      }]
      puts $stream [join $fields ,]
    }
    close $stream
    puts "wrote $table_file"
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
