# ----------------------------------------------------------------------------
# route_pre.tcl : routing layers for signals and clocks
# ----------------------------------------------------------------------------

# Signals on M2 to M7 (M1 is the cells' own). Clock nets keep to M4 to M6,
# so that the trunks run on M5 and M6 as the clock wire estimate assumes.
set_routing_layers -signal M2-M7 -clock M4-M6

# Lane regions at every legalisation of the stage
source [file join [file dirname [info script]] region_legalise.tcl]
