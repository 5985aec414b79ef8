# ----------------------------------------------------------------------------
# port_timing.tcl : worst port paths of the routed block at one corner
# ----------------------------------------------------------------------------

# Run by check_liberty.py. Writes, for each link and AHB port and each edge
# alone, the worst setup and hold path from an input, or the latest and
# earliest path to an output, as report_checks text under a line
# "@@ PASS PORT DIRECTION EDGE". Pass "sdc" keeps the SDC's derates and pass
# "nominal" removes them, which is what write_timing_model sees.
foreach name {PORT_ODB PORT_SPEF PORT_SDC PORT_CORNER PORT_OUT FLOW_HOME} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "port_timing.tcl: $name is not set"
  }
}
set corner $::env(PORT_CORNER)
set nldm   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ----------------------------------------------------------------------------
# Libraries, design, constraints and parasitics
# ----------------------------------------------------------------------------
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach vt {RVT LVT SLVT} {
  dict for {group release} $releases {
    set file $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    if { ![file isfile $file] } {
      error "port_timing.tcl: library $file not found"
    }
    read_liberty $file
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_liberty $nldm/$macro.lib
}

read_db $::env(PORT_ODB)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1

# The parasitics are read before the constraints, so that the port budgets
# take their reference pins on the routed parasitics as sign-off does, and
# again after them, since a load set after the parasitics is timed wrongly
# until they are read again.
read_spef $::env(PORT_SPEF)
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PORT_SPEF)

# clk and hclk have no common period, which every report would repeat.
suppress_message STA 1010

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
set ports {}
foreach port [get_ports {cand_* res_* ahb_*}] {
  lappend ports [get_full_name $port]
}
set ports [lsort $ports]
set output [open $::env(PORT_OUT) w]
set scratch $::env(PORT_OUT).path

proc record { output scratch pass port direction edge arguments } {
  report_checks {*}$arguments -path_delay min_max -format full_clock_expanded -digits 4 > $scratch
  set input [open $scratch r]
  set text [read $input]
  close $input
  puts $output "@@ $pass $port $direction $edge"
  puts $output $text
}

foreach pass {sdc nominal} {
  if { $pass eq "nominal" } {
    unset_timing_derate
  }
  foreach name $ports {
    set port [get_ports $name]
    set direction [get_property $port direction]
    foreach edge {rise fall} {
      if { $direction eq "input" } {
        record $output $scratch $pass $name input $edge [list -${edge}_from $port]
      } else {
        record $output $scratch $pass $name output $edge [list -${edge}_to $port]
      }
    }
  }
}
close $output
file delete $scratch
puts "port_timing.tcl: [llength $ports] ports written to $::env(PORT_OUT)"
