# One sta session of the flat-against-hierarchical correlation, started by
# scripts/flat_correlation.py for each level and for the flat hierarchy
#
# Inputs come from the environment, since sta passes no arguments to the
# script:
#   FC_ROLE        level (one level on its own) or flat (the hierarchy)
#   FC_LIBERTY     Liberty files of one corner
#   FC_NETLISTS    netlists, the top's first in a flat run
#   FC_TOP         top module
#   FC_SPEF        SPEF files, each FILE or INSTANCE=FILE (a partition copy)
#   FC_SDC         constraints of the mode, one or more files
#   FC_SDC_UNIT    ns for sign-off's constraints as read (default: the
#                  library's units)
#   FC_MODE        func or shift, passed to the SDC as HBF_SDC_MODE
#   FC_DELAY       max (setup) or min (hold)
#   FC_PARTITIONS  partition instances of a flat run
#   FC_ENDPOINTS   file of endpoints, LEVEL<tab>PIN a line
#   FC_PORTS       file of partition ports, COPY<tab>PORT<tab>DIRECTION<tab>CLOCK
#                  and, in a flat run, the partition's own pins on the port
#   FC_SKIP_CELLS  cells whose clock pins are no register sinks
#   FC_OUT         rows written here, times in ps

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc required {name} {
  set value [setting $name]
  if {$value eq ""} {
    error "$name is not set"
  }
  return $value
}

proc file_list {name} {
  set files [required $name]
  foreach file $files {
    set path [lindex [split $file =] end]
    if {![file exists $path]} {
      error "missing file $path ($name)"
    }
  }
  return $files
}

proc read_rows {name} {
  set stream [open [file_list $name]]
  set rows {}
  foreach line [split [read $stream] \n] {
    if {$line ne "" && ![string match #* $line]} {
      lappend rows [split $line \t]
    }
  }
  close $stream
  return $rows
}

proc read_parasitics {entries} {
  foreach entry $entries {
    set parts [split $entry =]
    if {[llength $parts] == 2} {
      read_spef -path [lindex $parts 0] [lindex $parts 1]
    } else {
      read_spef $entry
    }
  }
}

proc emit {args} {
  puts $::out [join $args \t]
}

proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

proc name_of {object} {
  if {$object eq "" || $object eq "NULL"} {
    return -
  }
  return [get_full_name $object]
}

# A pin, or the pin of a top-level port
proc find_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port ne ""} {
      set pin [sta::get_port_pin $port]
    }
  }
  return $pin
}

# Latency of the active clock edge at a register clock pin: the latest
# (max) or earliest (min) arrival of the clock, less its edge time
proc clock_latency {pin clock side} {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    return -
  }
  set found {}
  dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
    if {[lindex $key 0] eq $clock} {
      lappend found $time
    }
  }
  if {$found eq ""} {
    return -
  }
  return [ps [tcl::mathfunc::$side {*}$found]]
}

# The register clock pin or the macro clock pin that launched the path: the
# path's pins run from the endpoint back through the clock tree.
proc launch_pin {path_end} {
  set start [get_property $path_end startpoint]
  set pins [[$path_end path] pins]
  set at [lsearch -exact $pins $start]
  if {$at < 0 || $at + 1 >= [llength $pins]} {
    return ""
  }
  set pin [lindex $pins $at+1]
  if {[$pin is_top_level_port] || ![get_property $pin is_clock]} {
    return ""
  }
  return $pin
}

# One row for the worst path of a search: slack and both clock latencies
proc path_row {level endpoint copy ends delay} {
  set worst ""
  foreach path_end $ends {
    set slack [$path_end slack]
    if {$slack > 1e29 || $slack < -1e29} {
      continue
    }
    if {$worst eq "" || $slack < [$worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    emit path $level $endpoint $copy none
    return
  }
  set launch_clock [name_of [get_property $worst startpoint_clock]]
  set capture_clock [name_of [get_property $worst endpoint_clock]]
  set start [get_property $worst startpoint]
  set pin [launch_pin $worst]
  if {$pin ne ""} {
    set launch [clock_latency $pin $launch_clock $delay]
  } else {
    set launch -
  }
  set first [lindex [get_property $worst points] 0]
  emit path $level $endpoint $copy [ps [$worst slack]] [$worst check_role] [$worst is_path_delay] [name_of $start] \
    [expr {[$start is_top_level_port] ? "port" : "pin"}] $launch_clock $launch \
    $capture_clock [ps [$worst target_clk_delay]] [ps [$first arrival]] \
    [ps [$worst data_arrival_time]] [ps [$worst data_required_time]]
}

# Arrival of data launched by one clock, latest (max) or earliest (min)
proc data_arrival {pin clock side transition} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator $transition $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) [v^]( \(clock)?} [$path tag] -> tag_clock is_clock]
        && $is_clock eq "" && $tag_clock eq $clock} {
      lappend found [$path arrival]
    }
  }
  $paths finish
  if {$found eq ""} {
    return -
  }
  return [ps [tcl::mathfunc::$side {*}$found]]
}

# Leaf loads or drivers on the net of a pin, across the hierarchy
proc leaf_pins {pin kind} {
  set found {}
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {($kind eq "load" && [$other is_top_level_port] && [$other is_load])
        || ([$other is_leaf] && [$other is_$kind])} {
      lappend found [get_full_name $other]
    }
  }
  $pins finish
  return $found
}

# The worst path through a pin, for one transition there, and the point of
# it at one of the given pins
proc point_on_path {through pins delay transition} {
  set ends [find_timing_paths -${transition}_through $through -path_delay $delay \
              -group_path_count 100 -endpoint_path_count 1]
  set worst ""
  foreach path_end $ends {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    return {}
  }
  foreach point [get_property $worst points] {
    if {[get_full_name [$point pin]] in $pins} {
      return [list [get_full_name [$point pin]] [ps [$point arrival]] [ps [$worst slack]] \
                [name_of [get_property $worst endpoint_clock]] [name_of [get_property $worst endpoint]]]
    }
  }
  return {}
}

# The SDC runs at the global level and sets names of its own (partitions,
# for one), so the session keeps its variables in a proc.
proc main {} {
  set role [required FC_ROLE]
  set mode [required FC_MODE]
  set delay [required FC_DELAY]
  if {$role ni {level flat} || $delay ni {max min}} {
    error "FC_ROLE must be level or flat and FC_DELAY max or min"
  }
  set ::env(HBF_SDC_MODE) $mode
  set ::out [open [required FC_OUT] w]
  set skip_cells [setting FC_SKIP_CELLS]

  # Design
  foreach lib [file_list FC_LIBERTY] {
    read_liberty $lib
  }
  foreach netlist [file_list FC_NETLISTS] {
    read_verilog $netlist
    puts "read $netlist"
  }
  link_design [required FC_TOP]
  set partitions [setting FC_PARTITIONS]
  foreach partition $partitions {
    set cell [get_cells -quiet $partition]
    if {$cell eq "" || ![get_property $cell is_hierarchical]} {
      error "$partition is not linked to a partition netlist"
    }
  }

  # Parasitics, constraints, and the parasitics again, because loads that
  # the SDC sets are not timed right until then. Sign-off writes the
  # constraints as read in ns and fF with no unit line, while the kit's
  # Liberty is in ps.
  set spef [file_list FC_SPEF]
  read_parasitics $spef
  puts "read $spef"
  set ::clock_tree_built 1
  if {[setting FC_SDC_UNIT] ne ""} {
    set_cmd_units -time [setting FC_SDC_UNIT] -capacitance fF
  }
  foreach sdc [file_list FC_SDC] {
    read_sdc $sdc
    puts "read $sdc (mode $mode)"
  }
  set_cmd_units -time ps -capacitance fF
  read_parasitics $spef
  if {[info commands ::clock_arrival::edges] eq ""} {
    source /opt/signoff/sdc.tcl
  }

  # Every loaded net must carry parasitics
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    error "no parasitic annotation report"
  }
  set loaded {}
  set listing 0
  foreach line [split $annotation \n] {
    if {[string match Found* $line]} {
      set listing [regexp {unannotated drivers} $line]
      continue
    }
    set name [string trim $line]
    if {!$listing || $name eq ""} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set port [get_ports -quiet $name]
      if {$port eq ""} {
        error "unannotated driver $name is no pin or port"
      }
      set pin [sta::get_port_pin $port]
    }
    if {[llength [leaf_pins $pin load]] > 0} {
      lappend loaded $name
    }
  }
  if {[llength $loaded] > 0} {
    error "[llength $loaded] drivers of loaded nets have no parasitics, first [lindex $loaded 0]"
  }
  emit session $role $mode $delay [setting FC_TOP]

  emit worst $delay [ps [sta::worst_slack_cmd $delay]]

  # Mean register clock arrival, over the level or over each partition copy
  set sums {}
  set counts {}
  dict for {clock pins} [::clock_arrival::latencies $skip_cells] {
    dict for {pin corners} $pins {
      set copy -
      if {$role eq "flat"} {
        set copy [lindex [split [get_full_name $pin] /] 0]
        if {$copy ni $partitions} {
          continue
        }
      }
      set key "$copy $clock"
      if {![dict exists $sums $key]} {
        dict set sums $key 0.0
      }
      dict incr counts $key
      dict set sums $key [expr {[dict get $sums $key] + [lindex [dict values $corners] 0]}]
    }
  }
  dict for {key count} $counts {
    emit mean {*}$key [ps [expr {[dict get $sums $key] / $count}]] $count
  }

  # Endpoints
  set endpoints [expr {[setting FC_ENDPOINTS] eq "" ? {} : [read_rows FC_ENDPOINTS]}]
  foreach row $endpoints {
    lassign $row level endpoint
    if {$role eq "level"} {
      set pin [find_pin $endpoint]
      if {$pin eq ""} {
        emit path $level $endpoint - missing
        continue
      }
      path_row $level $endpoint - [find_timing_paths -to $pin -path_delay $delay \
        -group_path_count 100 -endpoint_path_count 1] $delay
      continue
    }

    # A partition endpoint stands in every copy. A partition port, or a pin
    # of a partition's view at the top, is timed by the paths through it.
    set names {}
    if {$level eq "hbf_subarray"} {
      foreach copy $partitions {
        lappend names $copy $copy/$endpoint
      }
    } else {
      lappend names - $endpoint
    }
    foreach {copy name} $names {
      set pin [find_pin $name]
      if {$pin eq ""} {
        emit path $level $endpoint $copy missing
        continue
      }
      if {![$pin is_top_level_port] && [$pin is_hierarchical]} {
        set ends [find_timing_paths -through $pin -path_delay $delay -group_path_count 100 -endpoint_path_count 1]
      } else {
        set ends [find_timing_paths -to $pin -path_delay $delay -group_path_count 100 -endpoint_path_count 1]
      }
      path_row $level $endpoint $copy $ends $delay
    }
  }

  # Partition ports: data arrival at the port's own loads inside the
  # partition, and for an output, the point of the worst path through the
  # port at its driver
  set ports [expr {[setting FC_PORTS] eq "" ? {} : [read_rows FC_PORTS]}]
  sta::worst_slack_cmd $delay
  foreach row $ports {
    set pins [lassign $row copy port direction clock]
    if {$role eq "level"} {
      set port_object [get_ports -quiet $port]
      if {$port_object eq ""} {
        error "no port $port"
      }
      set pins [lsort [leaf_pins [sta::get_port_pin $port_object] [expr {$direction eq "input" ? "load" : "driver"}]]]
      emit pins $port $direction {*}$pins
      set through $port_object
    } else {
      set through [get_pins -quiet $copy/$port]
      if {$through eq ""} {
        error "no pin $copy/$port"
      }
    }
    if {$direction eq "input"} {
      foreach name $pins {
        set pin [find_pin $name]
        if {$pin eq ""} {
          error "no pin $name"
        }
        emit arrival $copy $port $clock $name [data_arrival $pin $clock $delay rise] [data_arrival $pin $clock $delay fall]
      }
    } else {
      foreach transition {rise fall} {
        set point [point_on_path $through $pins $delay $transition]
        if {$point eq ""} {
          emit required $copy $port $clock $transition none
        } else {
          emit required $copy $port $clock $transition {*}$point
        }
      }
    }
  }

  emit end
  close $::out
  puts "wrote [setting FC_OUT]"
}

if {[catch main error]} {
  puts "FAIL: $error"
  exit 1
}
puts PASS
exit 0
