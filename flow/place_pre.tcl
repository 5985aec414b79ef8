# ----------------------------------------------------------------------------
# place_pre.tcl : lane regions before global placement
# ----------------------------------------------------------------------------

# The rows are cut around the SRAMs by now, so the channels can be found.
if { $::env(LANE_REGIONS) } {
  source [file join [file dirname [info script]] regions.tcl]
}
