# The top's clock gates and register file clocks before the tree (PRE_CTS_TCL)

source [file join [file dirname [info script]] cts_prepare.tcl]

# Clock gates
# Synthesis gives every gate the ICGx1 RVT cell, and the register bus's
# access gate put its registers 70 ps after the mean (92.9 ps of delay, 91.5
# ps of slew at SS, run top-rc3). An SLVT x2 gate takes about a third of that
# delay. Set after the tree, it left the weight registers' branch, which the
# builder had balanced for the slower cell, 25 to 47 ps early, so the gates
# are set before the builder balances the branches.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
set gate_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match ICG*_ASAP7_75t_* [[$inst getMaster] getName]] } {
    $inst swapMaster $gate_master
    incr gate_count
  }
}
utl::info FLW 967 "cts_prepare: $gate_count clock gates set to [$gate_master getName]"
