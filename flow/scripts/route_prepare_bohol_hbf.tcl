# Global route settings of the top (PRE_GLOBAL_ROUTE_TCL)
#
# The timing repair at global route removed 77 of the design repair's
# buffers in run top-rc1, and sign-off then found two pins over the slew
# limit at SS whose drivers had no faster flavour left for the ECO. The top
# keeps the design repair's buffers through this stage's timing repair;
# slew_repair.tcl repairs slew once more after it.

source [file join [file dirname [info script]] route_prepare.tcl]
set ::env(SKIP_BUFFER_REMOVAL) 1
