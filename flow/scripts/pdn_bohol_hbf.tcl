# Top power grid: rails on M1 and M2, straps on M5 to M9. The partitions'
# M6 pins are joined from M7, and M8 and M9 carry power across the die.

# The channels between partitions hold no rows, so M5 and M6 straps there
# would join nothing and pdngen stops on them (PDN-0179). Those two layers
# are kept out of the channels; signals still cross them on M3, M4 and M7.
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "hbf_subarray" } {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set partitions [lsort -integer -index 0 $partitions]
for { set i 1 } { $i < [llength $partitions] } { incr i } {
  set west [[lindex $partitions [expr { $i - 1 }] 1] getBBox]
  set east [[lindex $partitions $i 1] getBBox]
  foreach layer {M5 M6} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$west xMax] [expr { [$west yMin] - 1080 }] [$east xMin] [expr { [$west yMax] + 1080 }]
  }
}

add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Standard cells and the upper mesh
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {0.096} -pitch {10.8} -offset {2.0}
add_pdn_stripe -grid {core} -layer {M8} -width {1.6} -spacing {0.4} -pitch {10.8} -offset {4.0}
add_pdn_stripe -grid {core} -layer {M9} -width {1.6} -spacing {0.4} -pitch {35.0} -offset {8.0}
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
# pdngen's default V6 and V8 arrays break the deck's cut spacing
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.078}
add_pdn_connect -grid {core} -layers {M7 M8}
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.114}

# Partitions: M7 straps over each one land on its M6 pins and carry the
# M8 mesh down to them. At 5.4 um no point of a pin is over 2.7 um of M6
# from a strap. With M7 at 10.8 and M8 at 21.6 um, sign-off read 3.84% of
# drop, most of it on the M6 runs from the point where it feeds each
# partition's current to the nearest strap (run top-s0).
define_pdn_grid -name {partitions} -voltage_domains {CORE} -macro -cells {hbf_subarray}
add_pdn_stripe -grid {partitions} -layer {M7} -width {0.544} -spacing {0.096} -pitch {5.4} -offset {2.0}
add_pdn_connect -grid {partitions} -layers {M6 M7} -cut_pitch {0.078}
add_pdn_connect -grid {partitions} -layers {M7 M8}

# Weight SRAMs: their M4 rails join M5 straps over the macro
define_pdn_grid -name {srams} -voltage_domains {CORE} -macro \
  -cells {fakeram_256x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid {srams} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.16} -offset {1.0}
add_pdn_connect -grid {srams} -layers {M4 M5}
add_pdn_connect -grid {srams} -layers {M5 M6}

# Rows beside the partitions
# The core grid's straps stop about 1.5 um from each partition, so the
# rails of the two rows beyond its halo meet no strap and are fed from the
# die's edges only. A clock buffer there dropped VSS by 117 mV (run
# top-r7), so these rows take no cell. Their taps and end caps are already
# placed and keep their sites: the blockages cover the gaps between them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "hbf_subarray" } {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if { $halo == "NULL" } {
    utl::error FLW 965 "pdn: [$inst getName] has no halo"
  }
  set above [expr { [$box yMax] + [$halo yMax] }]
  set below [expr { [$box yMin] - [$halo yMin] - 2 * $row_height }]
  lappend rows $above [expr { $above + $row_height }] $below [expr { $below + $row_height }]
}
set rows [lsort -unique -integer $rows]

set fixed {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] ni {FIRM FIXED LOCKED} || [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [$box yMin] in $rows } {
    dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

set count 0
foreach low $rows {
  set x [$core xMin]
  set spans [lsort -integer -index 0 [expr { [dict exists $fixed $low] ? [dict get $fixed $low] : {} }]]
  foreach span [concat $spans [list [list [$core xMax] [$core xMax]]]] {
    lassign $span left right
    if { $left > $x } {
      odb::dbBlockage_create $block $x $low $left [expr { $low + $row_height }]
      incr count
    }
    set x [expr { max($x, $right) }]
  }
}
utl::info FLW 966 "pdn: [llength $rows] rows beside the partitions take no cell ($count blockages between their taps)"
