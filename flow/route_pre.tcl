# ----------------------------------------------------------------------------
# route_pre.tcl : routing layers for signals and clocks
# ----------------------------------------------------------------------------

# Routing layers of signals and clocks
source [file join [file dirname [info script]] route_layers.tcl]

# Lane regions at every legalisation of the stage
source [file join [file dirname [info script]] region_legalise.tcl]

# Flops that the tree stage's legalisation left far from their leaf buffer
# move to a near leaf under the same clock gate, before any wire exists.
source [file join [file dirname [info script]] clock_strays.tcl]
