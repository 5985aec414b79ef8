# ----------------------------------------------------------------------------
# repair_place.tcl : setup repair after detailed placement
# ----------------------------------------------------------------------------

# Setup repair
# Placement parasitics only; the repair after the clock tree works on the
# real tree. Sizing and Vt swaps first, so the SLVT share stays small.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 30 -verbose

# Legalise the repaired cells
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# Reports
source [file join [file dirname [info script]] report_place.tcl]
