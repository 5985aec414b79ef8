# ----------------------------------------------------------------------------
# eco_clock.tcl : stray clock sinks moved to a near leaf
# ----------------------------------------------------------------------------

# Sourced by eco.tcl on the routed database, before the repair. The tree's
# repair and the region legaliser move some flops after the tree builder
# has clustered them, so a few end far from their leaf buffer. On route-5's
# global-route database two lane-0 flops sat 47 um east of their leaf
# buffer and read 360.8 ps, 24 ps above the next sink (runs/cts-5.rst).
#
# A flop whose leaf buffer is more than eco_clock_far away moves to the
# nearest leaf within eco_clock_near of it that has the same clock gate
# above it (or none) and drives flops only. The nets whose wires must be
# routed again are left in ::eco_clock_nets.

set eco_clock_far  35000
set eco_clock_near 20000
set ::eco_clock_nets [dict create]

proc eco_clock_gate { inst } {
  # The first clock gate above a tree buffer, or "root"
  for {set depth 0} {$depth < 32} {incr depth} {
    set input [$inst findITerm A]
    if { $input eq "NULL" } {
      return root
    }
    set net [$input getNet]
    if { $net eq "NULL" } {
      return root
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return root
    }
    if { [string match ICG* [[$driver getMaster] getName]] } {
      return [$driver getName]
    }
    set inst $driver
  }
  return root
}

proc eco_clock_centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaf nets: clock nets driven by a buffer whose loads are all flop clock pins
set block [ord::get_db_block]
set leaves {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver ""
  set flops_only 1
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      incr loads
      if { [[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
        set flops_only 0
      }
    }
  }
  if { $driver eq "" || !$flops_only || $loads == 0 || ![string match BUF* [[$driver getMaster] getName]] } {
    continue
  }
  lappend leaves [list $net $driver [eco_clock_gate $driver] {*}[eco_clock_centre $driver]]
}

set moved 0
foreach leaf $leaves {
  lassign $leaf net driver gate driver_x driver_y
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set flop [$iterm getInst]
    lassign [eco_clock_centre $flop] x y
    set far [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if { $far <= $eco_clock_far } {
      continue
    }
    set best ""
    set best_distance $eco_clock_near
    foreach other $leaves {
      lassign $other other_net other_driver other_gate other_x other_y
      if { $other_net eq $net || $other_gate ne $gate } {
        continue
      }
      set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if { $distance < $best_distance } {
        set best $other_net
        set best_distance $distance
      }
    }
    if { $best eq "" } {
      utl::warn FLW 1041 [format "ECO clock: %s is %.1f um from its leaf %s; no leaf within %.1f um." \
        [$flop getName] [expr {$far / 1000.0}] [$driver getName] [expr {$eco_clock_near / 1000.0}]]
      continue
    }
    $iterm disconnect
    $iterm connect $best
    dict set ::eco_clock_nets [$net getName] $net
    dict set ::eco_clock_nets [$best getName] $best
    utl::info FLW 1040 [format "ECO clock: %s moved from %s (%.1f um) to %s (%.1f um)." [$flop getName] \
      [$net getName] [expr {$far / 1000.0}] [$best getName] [expr {$best_distance / 1000.0}]]
    incr moved
  }
}
utl::info FLW 1040 "ECO clock: $moved stray sinks moved, [dict size $::eco_clock_nets] clock nets to route again."

# ----------------------------------------------------------------------------
# Early leaves one Vt slower
# ----------------------------------------------------------------------------
# The routed tree of route-5 read clk 251.6 to 333.7 ps, skew 82.1 ps at SS
# with its extraction; the earliest sink was lane 0's arc SRAM, on its own
# copy buffer (runs/route-5.rst). A leaf buffer whose sinks all arrive more
# than eco_clock_aim before the latest clk sink, and whose latest sink has
# eco_clock_room to spare, takes the next slower Vt of the same size (SLVT
# to RVT, RVT to LVT: same footprint and pins). A clock gate that drives
# sinks only counts as a leaf buffer. Two passes, timed again after each.
# Needs the design's timing (constraints and parasitics). On route-5's
# routed database with its extraction: 8 cells (5 clock gates, 3 buffers)
# one Vt slower, clk 261.8 to 333.7 ps, skew 71.9 ps (with the stray sinks
# moved and their nets not extracted again).
set eco_clock_aim  72.0
set eco_clock_room 15.0
set slower [dict create _SL _R _R _L]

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
    utl::info FLW 1042 [format "ECO clock: %s %s to %s, sinks %.1f to %.1f ps, latest %.1f ps." \
      $name $master [$target getName] $low $high $latest]
    incr swapped
  }
  utl::info FLW 1042 [format "ECO clock pass %d: latest sink %.1f ps, %d leaf buffers one Vt slower." $pass $latest $swapped]
  if { $swapped == 0 } {
    break
  }
}
