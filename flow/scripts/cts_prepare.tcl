# Clock wires and register file clock pins before the tree (PRE_CTS_TCL)

# The platform estimates clock wires at 51 ohm/um, well above the 19 of
# M5, where the tree is routed. The estimate holds for the rest of the
# session, so the repair after the tree sees it too.
set_wire_rc -clock -layer M5

# Register file clocks
# The tree builder puts macro clock pins on a macro tree of their own,
# balanced apart from the flops. We take them off the clock net for the
# build, and cts_repair.tcl hangs them on a leaf of the register tree.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || ![$iterm isInputSignal] } {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if { $pin == "" || ![get_property $pin is_clock] } {
      continue
    }
    lappend ::macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 930 "cts_prepare: [llength $::macro_clock_pins] macro clock pins off the tree"
