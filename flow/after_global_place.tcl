# ----------------------------------------------------------------------------
# after_global_place.tcl : scan chains, spare cells and placement checks
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source [file join $flow_dir scan_stitch.tcl]
source [file join $flow_dir spares.tcl]
source [file join $flow_dir check_place.tcl]
