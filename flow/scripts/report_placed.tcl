# Placed timing, size and Vt mix of a level (ORFS 'make run')
#   PLACED_STAGE   stage to report, such as 3_place
#   REPORT_FILE    where the report goes

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PLACED_STAGE).odb $::env(PLACED_STAGE).sdc
estimate_parasitics -placement

set report [open $::env(REPORT_FILE) w]
set block [ord::get_db_block]

# Setup slack by capture clock, and failing endpoints by register
set totals {}
set worst {}
set registers {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 1e9] {
  set clock [get_name [get_property $path endpoint_clock]]
  set slack [get_property $path slack]
  if { ![dict exists $worst $clock] || $slack < [dict get $worst $clock] } {
    dict set worst $clock $slack
  }
  if { $slack < 0 } {
    if { ![dict exists $totals $clock] } {
      dict set totals $clock 0.0
    }
    dict set totals $clock [expr { [dict get $totals $clock] + $slack }]
    set register [get_full_name [get_property $path endpoint]]
    regsub {(\\?\[\d+\\?\])?\$_.*$} $register {} register
    if { ![dict exists $registers $register] } {
      dict set registers $register [list 0 $slack]
    }
    lassign [dict get $registers $register] count least
    dict set registers $register [list [incr count] [expr { min($least, $slack) }]]
  }
}
puts $report "clock         setup WNS (ps)  TNS (ps)"
dict for {clock slack} $worst {
  set tns [expr { [dict exists $totals $clock] ? [dict get $totals $clock] : 0 }]
  puts $report [format "%-12s %14.1f %9.1f" $clock $slack $tns]
}
puts $report "hold WNS (ps, ideal clocks): [format %.1f [sta::worst_slack_cmd min]]"
puts $report "failing setup endpoints by register (count, worst ps):"
dict for {register entry} $registers {
  puts $report [format "  %4d %8.1f  %s" {*}$entry $register]
}

# Size and Vt mix
set cells 0
set slvt 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} } {
    continue
  }
  incr cells
  set area [expr { $area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt
  }
}
puts $report [format "standard cells %d, area %.0f um2, SLVT %.1f%%" \
  $cells $area [expr { 100.0 * $slvt / $cells }]]
close $report

report_design_area
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(REPORT_FILE).paths
puts [exec cat $::env(REPORT_FILE)]
