# ----------------------------------------------------------------------------
# wire_rc.tcl : signal wire RC of the placement estimate
# ----------------------------------------------------------------------------

# The platform's single signal RC on Steiner trees predicted global route
# poorly (route-3: -0.2 ps placed, -521.3 ps at global route). Placement,
# resizing, legalisation and the clock tree stage estimate signal wires
# with the RC fitted to a trial global route instead (make rc-fit writes
# flow/wire_rc_fit.tcl). Sourced by the hooks of those stages.
set fit [file join [file dirname [info script]] wire_rc_fit.tcl]
if { ![file isfile $fit] } {
  utl::error FLW 1023 "No fitted signal RC ($fit): run make rc-fit."
}
source $fit
