# ----------------------------------------------------------------------------
# layer_rc.tcl : power-layer resistance and net names before the report
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, and the drop analysis of the
# final report stops without it (PSM-0021). Values from the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Net names that collide with instance names, before the final netlist
source [file join [file dirname [info script]] net_names.tcl]
