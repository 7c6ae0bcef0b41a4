# Scan flops and clock-gate test enables (POST_FLOORPLAN_TCL)

set block [ord::get_db_block]
set db [ord::get_db]

set scan_port [$block findBTerm scan_en]
if { $scan_port == "NULL" || [$scan_port getNet] == "NULL" } {
  utl::error FLW 901 "scan_swap: no scan_en port"
}
set scan_net [$scan_port getNet]

set tie_cell [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]
set tie_master [$db findMaster $tie_cell]

# Swap every DFFHQN flop for the SDFH flop of the same drive and Vt. The
# synchronizers' DFFASRHQN flops have no scan twin and stay as they are.
set flops {}
foreach inst [$block getInsts] {
  if { [regexp {^DFFHQNx[123]_ASAP7_75t_} [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}
set flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]

set tie_net "NULL"
set swapped 0
foreach flop $flops {
  set old_master [$flop getMaster]
  regsub {^DFFHQN} [$old_master getName] SDFH new_name
  set new_master [$db findMaster $new_name]
  if { $new_master == "NULL" } {
    utl::error FLW 902 "scan_swap: no master $new_name"
  }

  set name [$flop getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$flop findITerm $pin] getNet]
  }
  odb::dbInst_destroy $flop
  set scan_flop [odb::dbInst_create $block $new_master $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_net

  # SI is tied low until the chains are stitched, one tie cell for 16 flops
  if { $swapped % 16 == 0 } {
    set tie [odb::dbInst_create $block $tie_master "scan_tie_$swapped"]
    set tie_net [odb::dbNet_create $block "scan_tie_net_$swapped"]
    [$tie findITerm $tie_pin] connect $tie_net
  }
  [$scan_flop findITerm SI] connect $tie_net
  incr swapped
}

# Clock gates inferred by synthesis have SE tied low: give them scan_en
set gates 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set se [$inst findITerm SE]
  set net [$se getNet]
  if { $net == $scan_net } {
    continue
  }
  set tied 0
  if { $net != "NULL" } {
    foreach iterm [$net getITerms] {
      if { [string match TIELO* [[[$iterm getInst] getMaster] getName]] } {
        set tied 1
      }
    }
  }
  if { $net != "NULL" && !$tied } {
    utl::error FLW 903 "scan_swap: [$inst getName] SE on [$net getName], neither scan_en nor tied low"
  }
  if { $net != "NULL" } {
    $se disconnect
    if { [llength [$net getITerms]] == 1 } {
      set tie [[lindex [$net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
  $se connect $scan_net
  incr gates
}

utl::info FLW 904 "scan_swap: $swapped flops swapped, $gates clock gates moved to scan_en"
