# The top's registers that drive the cfg_* pins of every partition, after
# global placement (POST_GLOBAL_PLACE_TCL)
#
# The register bus broadcasts write data and address to all four
# partitions. The placer put those registers beside the register port at
# the east edge, so they reached u_subarray0 over 400 um, and that path used
# 511.9 ps of its 500 ps north input budget (run top-rc7). Here each such
# register and the inverters and buffers behind it move to a block of rows
# just north of the partition row, centred on the mean of the partitions'
# cfg_* pins, so that no partition lies more than about 200 um away. The
# resizer then buffers their nets and the detailed placer legalizes them.

source [file join [file dirname [info script]] supply_connect.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ::driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# Nets that reach the cfg_* pins of two or more partitions, and the cells
# that drive them: inverters and buffers back to a register (SDFH has only
# QN, so synthesis put an inverter after each register)
set partitions {}
set xs {}
set north 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "hbf_subarray" } {
    lappend partitions $inst
    set north [expr { max($north, [[$inst getBBox] yMax]) }]
  }
}
set nets {}
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    if { ![string match cfg_* [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL" } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if { $found } {
      lappend xs $x
    }
    set net [$iterm getNet]
    dict lappend nets [$net getName] [$inst getName]
  }
}
set chains {}
dict for {name loads} $nets {
  if { [llength [lsort -unique $loads]] < 2 } {
    continue
  }
  set chain {}
  set net [$block findNet $name]
  while { 1 } {
    set driver [driver_of $net]
    if { $driver == "NULL" || [$driver getInst] == "NULL" } {
      set chain {}
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set chain [linsert $chain 0 $inst]
    if { [$master isSequential] } {
      break
    }
    if { ![regexp {^(INV|BUF)} [$master getName]] } {
      set chain {}
      break
    }
    set input "NULL"
    foreach pin [$inst getITerms] {
      if { [$pin isInputSignal] && [$pin getNet] != "NULL" } {
        set input [$pin getNet]
      }
    }
    if { $input == "NULL" } {
      set chain {}
      break
    }
    set net $input
  }
  # Nets of one register to different partitions share its first cells
  if { [llength $chain] > 0 } {
    set register [[lindex $chain 0] getName]
    set known [expr { [dict exists $chains $register] ? [dict get $chains $register] : {} }]
    foreach inst $chain {
      if { [lsearch -exact $known $inst] < 0 } {
        lappend known $inst
      }
    }
    dict set chains $register $known
  }
}
if { [dict size $chains] < 32 || [llength $xs] == 0 } {
  utl::error FLW 974 "place_bohol_hbf: [dict size $chains] registers drive two or more partitions' cfg_* pins, expected 32 or more"
}
set centre_x [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]

# A block of rows from three rows above the partitions' halo of four rows
# (MACRO_ROWS_HALO_Y, 1.08 um), each register followed by its inverters,
# 8 um wide
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set block_width [expr { 8 * $dbu }]
set left [expr { int($centre_x - $block_width / 2) }]
set x $left
set y [expr { $north + 7 * $row_height }]
set cells 0
foreach register [lsort [dict keys $chains]] {
  foreach inst [dict get $chains $register] {
    set width [[$inst getMaster] getWidth]
    if { $x + $width > $left + $block_width } {
      set x $left
      incr y $row_height
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x $width
    incr cells
  }
}
utl::info FLW 975 [format "place_bohol_hbf: %d registers and %d inverters and buffers that drive the partitions' cfg_* pins, at x %.1f um from y %.1f um" \
  [dict size $chains] [expr { $cells - [dict size $chains] }] [expr { double($centre_x) / $dbu }] \
  [expr { double($north + 7 * $row_height) / $dbu }]]
