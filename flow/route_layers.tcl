# ----------------------------------------------------------------------------
# route_layers.tcl : routing layers for signals and clocks
# ----------------------------------------------------------------------------

# Signals on M2 to M7 (M1 is the cells' own). Clock nets keep to M4 to M6,
# so that the trunks run on M5 and M6 as the clock wire estimate assumes.
# Sourced by the global route stage, the trial global routes of the clock
# tree stage and the reports that route for their parasitics.
set_routing_layers -signal M2-M7 -clock M4-M6
