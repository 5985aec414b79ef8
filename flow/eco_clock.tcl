# ----------------------------------------------------------------------------
# eco_clock.tcl : clock edits of the ECO round
# ----------------------------------------------------------------------------

# Sourced by eco.tcl on the routed database, before the repair: stray
# sinks (clock_strays.tcl), then early leaves one Vt slower.
source [file join [file dirname [info script]] clock_strays.tcl]

# ----------------------------------------------------------------------------
# Early leaves one Vt slower
# ----------------------------------------------------------------------------
# The earliest clk sinks of a routed tree sit on their own leaf buffers
# (route-5: lane 0's arc SRAM on its own copy buffer, runs/route-5.rst). A
# leaf buffer whose sinks all arrive more than eco_clock_aim before the
# latest clk sink, and whose latest sink has eco_clock_room to spare, takes
# the next slower Vt of the same size: SLVT to LVT, LVT to RVT (same
# footprint and pins); an RVT leaf stays. The order from fast to slow is
# SLVT, LVT, RVT, as in the delay ladder of clock_balance.tcl. A clock gate
# that drives sinks only counts as a leaf buffer. Two passes, timed again
# after each. Needs the design's timing (constraints and parasitics).
set eco_clock_aim  72.0
set eco_clock_room 15.0
# A slower Vt lengthens the leaf's output slew. route-5's ECO raised the
# worst clock pin slew at TT from 63.3 to 71.1 ps this way (runs/route-5.rst).
# A swap stays only where the slowest sink slew at SS stays within
# eco_clock_slew: on route-5's routed layouts TT read 0.78 to 0.86 of SS at
# the same clock pins, so 62 ps at SS is at most 53 ps at TT, under
# sign-off's 60 ps.
set eco_clock_slew 62.0
set slower [dict create _SL _L _L _R]

proc eco_clock_arrival { iterm } {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set clocks [get_property $pin clocks]
  if { [llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk" } {
    return ""
  }
  set value [get_property $pin arrival_max_rise]
  if { ![string is double -strict $value] || abs($value) > 1e6 } {
    return ""
  }
  return $value
}

# Flop and SRAM clock pins on clock nets, by driver; eco_clock_arrival
# counts the sinks of clk only.
proc eco_clock_leaves {} {
  set leaves [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver ""
    set sinks {}
    set only_sinks 1
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } elseif { [[$iterm getMTerm] getName] in {CLK clk} && ![string match ICG* [[[$iterm getInst] getMaster] getName]] } {
        lappend sinks $iterm
      } else {
        set only_sinks 0
      }
    }
    if { $driver ne "" && $only_sinks && [llength $sinks] > 0 && [regexp {^(BUF|ICG)} [[$driver getMaster] getName]] } {
      dict set leaves [$driver getName] $sinks
    }
  }
  return $leaves
}

foreach pass {1 2} {
  set leaves [eco_clock_leaves]
  set spans [dict create]
  set latest -1e9
  dict for {name sinks} $leaves {
    set low 1e9
    set high -1e9
    foreach iterm $sinks {
      set value [eco_clock_arrival $iterm]
      if { $value eq "" } {
        continue
      }
      set low  [expr {min($low, $value)}]
      set high [expr {max($high, $value)}]
    }
    if { $high > -1e9 } {
      dict set spans $name [list $low $high]
      set latest [expr {max($latest, $high)}]
    }
  }
  set swapped 0
  dict for {name span} $spans {
    lassign $span low high
    if { $low >= $latest - $eco_clock_aim || $high > $latest - $eco_clock_room } {
      continue
    }
    set inst   [$block findInst $name]
    set master [[$inst getMaster] getName]
    if { ![regexp {^(.*)(_SL|_R|_L)$} $master all stem vt] || ![dict exists $slower $vt] } {
      continue
    }
    set target [[ord::get_db] findMaster $stem[dict get $slower $vt]]
    if { $target eq "NULL" } {
      continue
    }
    $inst swapMaster $target
    set slew 0.0
    foreach iterm [dict get $leaves $name] {
      set pin  [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if { $slew > $eco_clock_slew } {
      $inst swapMaster [[ord::get_db] findMaster $master]
      utl::info FLW 1042 [format "ECO clock: %s kept %s; %s would give %.1f ps of sink slew." \
        $name $master [$target getName] $slew]
      continue
    }
    utl::info FLW 1042 [format "ECO clock: %s %s to %s, sinks %.1f to %.1f ps, latest %.1f ps, slew %.1f ps." \
      $name $master [$target getName] $low $high $latest $slew]
    incr swapped
  }
  utl::info FLW 1042 [format "ECO clock pass %d: latest sink %.1f ps, %d leaf buffers one Vt slower." $pass $latest $swapped]
  if { $swapped == 0 } {
    break
  }
}
