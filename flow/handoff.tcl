# ----------------------------------------------------------------------------
# handoff.tcl : hand-off views of the routed block
# ----------------------------------------------------------------------------

# Run by make handoff, once a corner. One corner a session, since with
# several corners loaded a timing view gets the slow corner's delays.
# HANDOFF_CORNER is SS or FF. The abstract, netlist and SDC files are
# written in the SS session.
foreach name {HANDOFF_ODB HANDOFF_SPEF HANDOFF_SDC HANDOFF_CORNER HANDOFF_DIR FLOW_HOME} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    utl::error FLW 1001 "$name is not set."
  }
}
foreach name {HANDOFF_ODB HANDOFF_SPEF HANDOFF_SDC} {
  if { ![file isfile $::env($name)] } {
    utl::error FLW 1001 "$name: $::env($name) not found."
  }
}
set corner $::env(HANDOFF_CORNER)
if { $corner ni {SS FF} } {
  utl::error FLW 1002 "HANDOFF_CORNER is $corner, not SS or FF."
}
set out      $::env(HANDOFF_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm     $platform/lib/NLDM
file mkdir $out

# ----------------------------------------------------------------------------
# Libraries, design, constraints and parasitics
# ----------------------------------------------------------------------------
# The platform's releases of each library group
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach vt {RVT LVT SLVT} {
  dict for {group release} $releases {
    set file $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    if { ![file isfile $file] } {
      utl::error FLW 1003 "Library $file not found."
    }
    read_liberty $file
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_liberty $nldm/$macro.lib
}

read_db $::env(HANDOFF_ODB)

# Functional mode with the built tree. The SDC given here has no port
# drivers: write_timing_model would count the clock port's driver into
# every arc.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name bsd_$corner -cell_name bsd $out/bsd_$corner.lib
utl::info FLW 1004 "Timing view $out/bsd_$corner.lib written."

if { $corner eq "SS" } {
  write_abstract_lef -bloat_occupied_layers $out/bsd.lef
  write_verilog $out/bsd.v
  file copy -force $::env(HANDOFF_SPEF) $out/bsd.spef
  utl::info FLW 1005 "Abstract, netlist and parasitics written to $out."
}
