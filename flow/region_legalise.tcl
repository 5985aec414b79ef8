# ----------------------------------------------------------------------------
# region_legalise.tcl : lane members renewed before every legalisation
# ----------------------------------------------------------------------------

# The stock stage scripts call detailed_placement after each repair. With
# lane regions in the block, the command is wrapped once a session, so that
# region_members.tcl runs first wherever it is called.
if { [llength [[ord::get_db_block] getGroups]] > 0 && [info commands ::region_detailed_placement] eq "" } {
  set ::region_members_script [file join [file dirname [info script]] region_members.tcl]
  rename ::detailed_placement ::region_detailed_placement
  proc ::detailed_placement { args } {
    source $::region_members_script
    ::region_detailed_placement {*}$args
  }
}
