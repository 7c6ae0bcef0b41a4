# CI checks on the globally placed partition: constraints, macros, supplies
#
# Run through ORFS 'make run' so that its corners and libraries are set:
#   PLACED_ODB  database to check (default RESULTS_DIR/3_3_place_gp.odb)
#   CHECK_SDC   the committed SDC, read as written

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set odb_file $::env(RESULTS_DIR)/3_3_place_gp.odb
if { [info exists ::env(PLACED_ODB)] } {
  set odb_file $::env(PLACED_ODB)
}
read_db $odb_file
set block [ord::get_db_block]
set failures {}

# Constraints: every object named in the SDC exists
with_output_to_variable sdc_log { read_sdc $::env(CHECK_SDC) }
puts $sdc_log
foreach line [split $sdc_log "\n"] {
  if { [regexp {STA-0(349|350|351|352|366|367|471)|not found} $line] } {
    lappend failures "SDC: [string trim $line]"
  }
}

# Every endpoint has a clock and a requirement
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
with_output_to_variable setup_log { check_setup -unconstrained_endpoints -verbose }
puts $setup_log
foreach line [split $setup_log "\n"] {
  if { [regexp -nocase {unconstrained endpoint} $line] } {
    lappend failures "timing: [string trim $line]"
  }
}

# Macros: placed and fixed, inside the core, on the manufacturing grid and
# clear of each other. place_macro puts their pins on the routing tracks,
# which need not match the rows.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend failures "macro $name: status [$inst getPlacementStatus], not fixed"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    lappend failures "macro $name: origin ($x $y) off the $grid grid"
  }
  if {
    [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
    [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
  } {
    lappend failures "macro $name: outside the core"
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set a [[lindex $macros $i] getBBox]
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set b [[lindex $macros $j] getBBox]
    if {
      [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
      [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]
    } {
      lappend failures "macros [[lindex $macros $i] getName] and\
        [[lindex $macros $j] getName] overlap"
    }
  }
}

# Supplies: every power and ground pin is on a supply net of its kind
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      if { $unconnected < 10 } {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] not on a $type net"
      }
      incr unconnected
    }
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} && [llength [$net getSWires]] == 0 } {
    lappend failures "supply: net [$net getName] has no grid"
  }
}

utl::info FLW 910 "check_placed: [llength $macros] macros, $unconnected unconnected supply pins"
if { [llength $failures] > 0 } {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  utl::error FLW 911 "check_placed: [llength $failures] failures"
}
puts "check_placed: PASS"
