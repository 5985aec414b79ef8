# ----------------------------------------------------------------------------
# repair_place.tcl : setup repair after detailed placement
# ----------------------------------------------------------------------------

# Setup repair
# Placement parasitics with the signal RC fitted to global route; the
# repair after the clock tree works on the real tree. Ideal clocks here
# miss the skew and clock transition still to come, so the repair keeps
# PLACE_SETUP_MARGIN (ps) in hand. Sizing and Vt swaps first, so the
# SLVT share stays small.
source [file join [file dirname [info script]] wire_rc.tcl]
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns 30 -verbose

# Legalise the repaired cells
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# Reports
source [file join [file dirname [info script]] report_place.tcl]
