# ----------------------------------------------------------------------------
# rc_fit.tcl : signal wire RC of the placement estimate, fitted to global route
# ----------------------------------------------------------------------------

# Run by make rc-fit on the placed database. A sample of signal nets is
# timed twice: with the placement estimate (the platform's signal RC on
# Steiner trees) and with the parasitics of a trial global route. The fit
# scales the platform's signal resistance and capacitance by the sample's
# ratios, which holds both the routed length against the Steiner length
# and the layer mix of the routes. Writes RC_FIT_OUT (a Tcl file with the
# fitted set_wire_rc) and RC_FIT_REPORT (the comparison, one line a net).

foreach name {RC_FIT_ODB RC_FIT_OUT RC_FIT_REPORT FLOW_HOME} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    utl::error FLW 1011 "$name is not set."
  }
}
if { ![file isfile $::env(RC_FIT_ODB)] } {
  utl::error FLW 1011 "Database $::env(RC_FIT_ODB) not found."
}

set project  [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm     $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [glob -nocomplain $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    if { [llength $files] != 1 } {
      utl::error FLW 1012 "Expected one SS library for $group $vt, found [llength $files]."
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_liberty $nldm/$macro.lib
}

read_db $::env(RC_FIT_ODB)
unset -nocomplain ::env(SIGNOFF_MODE)
set ::clock_tree_built 0
read_sdc $project/constraints/bsd.sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set step  [expr {[info exists ::env(RC_FIT_STEP)] ? $::env(RC_FIT_STEP) : 25}]

# ----------------------------------------------------------------------------
# Sample
# ----------------------------------------------------------------------------
# Every STEP-th signal net with one driver and at least one load; clock,
# power and constant nets are left out.
set sample {}
set index  0
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" || [$net isSpecial] } {
    continue
  }
  set driver ""
  set loads  {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { $driver eq "" || [llength $loads] == 0 || [llength [$net getBTerms]] > 0 } {
    continue
  }
  if { [incr index] % $step != 0 } {
    continue
  }
  lappend sample [list [$net getName] $driver $loads]
}
utl::info FLW 1013 "RC fit: [llength $sample] nets in the sample, one in $step."

proc lambda_pin { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# An arrival that timing reached (untimed pins read as infinite)
proc timed { value } {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

# Wire capacitance of a net and the largest driver-to-load delay (rise, late).
# A net whose driver is untimed is left out, in both measurements alike.
proc measure { sample } {
  set values [dict create]
  foreach entry $sample {
    lassign $entry name driver loads
    set net       [get_nets $name]
    set wire_cap  [$net wire_capacitance [sta::cmd_scene] max]
    if { ![string is double -strict $wire_cap] || $wire_cap != $wire_cap || abs($wire_cap) > 1e-9 } {
      utl::error FLW 1019 "Wire capacitance of $name unreadable: $wire_cap."
    }
    set wire_cap  [expr {$wire_cap * 1e15}]
    set drive_arr [get_property [get_pins [lambda_pin $driver]] arrival_max_rise]
    if { ![timed $drive_arr] } {
      continue
    }
    set delay     0.0
    foreach load $loads {
      set load_arr [get_property [get_pins [lambda_pin $load]] arrival_max_rise]
      if { [timed $load_arr] && $load_arr - $drive_arr > $delay } {
        set delay [expr {$load_arr - $drive_arr}]
      }
    }
    dict set values $name [list $wire_cap $delay]
  }
  return $values
}

# Worst setup slack in ps; the command gives seconds.
proc worst_slack_ps {} {
  set value [sta::worst_slack_cmd max]
  if { ![string is double -strict $value] || abs($value) > 1.0 } {
    utl::error FLW 1018 "Worst slack unreadable: $value."
  }
  return [expr {$value * 1e12}]
}

# ----------------------------------------------------------------------------
# Placement estimate
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set placed     [measure $sample]
set placed_wns [worst_slack_ps]

# ----------------------------------------------------------------------------
# Trial global route
# ----------------------------------------------------------------------------
# The platform's layer adjustment and the flow's routing layers
set_global_routing_layer_adjustment M2-M7 0.25
source $project/flow/route_layers.tcl
global_route -congestion_iterations 30 -verbose
estimate_parasitics -global_routing
set routed     [measure $sample]
set routed_wns [worst_slack_ps]
set routed_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]

# ----------------------------------------------------------------------------
# Fit
# ----------------------------------------------------------------------------
# Capacitance scales with routed length. The wire delay of a net goes with
# R x C, so the resistance takes the delay ratio over the capacitance ratio.
set cap_placed   0.0
set cap_routed   0.0
set delay_placed 0.0
set delay_routed 0.0
set report [open $::env(RC_FIT_REPORT) w]
puts $report "# net wire_cap_placed_fF wire_cap_routed_fF wire_delay_placed_ps wire_delay_routed_ps"
foreach name [dict keys $placed] {
  if { ![dict exists $routed $name] } {
    continue
  }
  lassign [dict get $placed $name] cp dp
  lassign [dict get $routed $name] cr dr
  set cap_placed   [expr {$cap_placed + $cp}]
  set cap_routed   [expr {$cap_routed + $cr}]
  set delay_placed [expr {$delay_placed + $dp}]
  set delay_routed [expr {$delay_routed + $dr}]
  puts $report [format "%s %.3f %.3f %.2f %.2f" $name $cp $cr $dp $dr]
}
close $report

set cap_ratio   [expr {$cap_routed / $cap_placed}]
set delay_ratio [expr {$delay_routed / max($delay_placed, 1e-9)}]
set res_ratio   [expr {$delay_ratio / $cap_ratio}]

# The platform's signal RC, from setRC.tcl, in kohm/um and fF/um
set platform_r 3.23151E-02
set platform_c 1.73323E-01
set fit_r [expr {$platform_r * $res_ratio}]
set fit_c [expr {$platform_c * $cap_ratio}]

utl::info FLW 1014 [format "RC fit: wire capacitance %.1f fF placed, %.1f fF routed, ratio %.3f." \
  $cap_placed $cap_routed $cap_ratio]
utl::info FLW 1015 [format "RC fit: wire delay %.1f ps placed, %.1f ps routed, ratio %.3f." \
  $delay_placed $delay_routed $delay_ratio]
utl::info FLW 1016 [format "RC fit: WNS %.1f ps placed, %.1f ps routed." $placed_wns $routed_wns]
utl::info FLW 1017 [format "RC fit: signal R %.4e kohm/um, C %.4e fF/um." $fit_r $fit_c]

# The fit's own prediction: the same placement with the fitted signal RC
proc fitted_slack { r c } {
  set_wire_rc -signal -resistance $r -capacitance $c
  estimate_parasitics -placement
  return [worst_slack_ps]
}
set sample_wns [fitted_slack $fit_r $fit_c]
utl::info FLW 1020 [format "RC fit: WNS %.1f ps with the sample's RC on the placement, %.1f ps routed." \
  $sample_wns $routed_wns]

# The sample's sums are ruled by short nets, while the worst paths end on
# long ones (ingress to lane FIFO: 40.8 fF and 105.6 ps of wire in the trial route
# of runs/place-8.rst). The resistance is raised until the placement's worst slack
# reaches the routed one within 5%, by bisection over 1 to 4 times the
# sample's value; the capacitance stays the sample's.
set sample_r $fit_r
set fitted_wns $sample_wns
if { $sample_wns > $routed_wns } {
  set low  1.0
  set high 4.0
  if { [fitted_slack [expr {$sample_r * $high}] $fit_c] > $routed_wns } {
    utl::error FLW 1025 "RC fit: four times the sample's resistance does not reach the routed slack."
  }
  for { set step 0 } { $step < 12 } { incr step } {
    set middle [expr {($low + $high) / 2.0}]
    set fitted_wns [fitted_slack [expr {$sample_r * $middle}] $fit_c]
    if { abs($fitted_wns - $routed_wns) <= 0.05 * abs($routed_wns) } {
      break
    }
    if { $fitted_wns > $routed_wns } {
      set low $middle
    } else {
      set high $middle
    }
  }
  set fit_r [expr {$sample_r * $middle}]
}
utl::info FLW 1026 [format "RC fit: signal R %.4e kohm/um (sample %.4e), C %.4e fF/um; WNS %.1f ps placed, %.1f ps routed." \
  $fit_r $sample_r $fit_c $fitted_wns $routed_wns]
set_wire_rc -signal -resistance $fit_r -capacitance $fit_c
estimate_parasitics -placement
set fitted_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
utl::info FLW 1027 [format "RC fit: TNS %.1f ps placed with the fit, %.1f ps routed." $fitted_tns $routed_tns]

set out [open $::env(RC_FIT_OUT) w]
puts $out "# Generated by flow/rc_fit.tcl (make rc-fit); do not edit. Fitted to the trial global route of"
puts $out "# a placed database: [llength $sample] signal nets, wire capacitance ratio"
puts $out [format "# %.3f, wire delay ratio %.3f (routed over placed). Worst setup slack %.1f ps" $cap_ratio $delay_ratio $placed_wns]
puts $out [format "# placed with the platform RC, %.1f ps with the sample's RC (R %.4e)," $sample_wns $sample_r]
puts $out [format "# %.1f ps with this RC (R raised to meet the routed worst slack), %.1f ps routed." $fitted_wns $routed_wns]
puts $out [format "set_wire_rc -signal -resistance %.5e -capacitance %.5e" $fit_r $fit_c]
close $out
