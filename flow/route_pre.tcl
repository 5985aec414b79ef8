# ----------------------------------------------------------------------------
# route_pre.tcl : routing layers for signals and clocks
# ----------------------------------------------------------------------------

# Routing layers of signals and clocks
source [file join [file dirname [info script]] route_layers.tcl]

# Lane regions at every legalisation of the stage
source [file join [file dirname [info script]] region_legalise.tcl]
