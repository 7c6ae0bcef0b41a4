# Resistance of M8 and M9 before the final report (PRE_FINAL_REPORT_TCL)

# The platform gives M8 and M9 no resistance, and the report's drop analysis
# stops on the straps there (PSM-0021). These are the extraction rules'
# values, in the units of the platform's setRC.tcl.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
