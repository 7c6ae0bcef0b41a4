# Settings, file lists and parasitics shared by our sta and openroad scripts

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

# A list of files, each FILE or INSTANCE=FILE, that must all exist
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

# SPEF entries as file_list gives them, a partition copy's with -path.
# Sign-off's SPEF has the divider '|', so that the '/' in flattened register
# names stays part of the name. The reader escapes it to match the netlist,
# as long as the session's own divider stays '/'.
proc read_spef_entries {entries} {
  foreach entry $entries {
    set parts [split $entry =]
    if {[llength $parts] == 2} {
      read_spef -path [lindex $parts 0] [lindex $parts 1]
    } else {
      read_spef $entry
    }
  }
}

# Drivers that no SPEF reached: their count, and those of them that drive
# a load (a dangling output or an unread port drives none)
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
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
    if {[get_pins -quiet $name] ne ""} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      lappend loaded $name
      continue
    }
    if {$net in {"" NULL}} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
      lappend loaded $name
    }
  }
  return [list $count $loaded]
}
