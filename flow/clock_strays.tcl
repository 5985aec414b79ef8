# ----------------------------------------------------------------------------
# clock_strays.tcl : stray clock sinks moved to a near leaf
# ----------------------------------------------------------------------------

# Sourced before global routing (route_pre.tcl) and by the ECO on the
# routed database (eco_clock.tcl). The tree's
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
      utl::warn FLW 1041 [format "Clock strays: %s is %.1f um from its leaf %s; no leaf within %.1f um." \
        [$flop getName] [expr {$far / 1000.0}] [$driver getName] [expr {$eco_clock_near / 1000.0}]]
      continue
    }
    $iterm disconnect
    $iterm connect $best
    dict set ::eco_clock_nets [$net getName] $net
    dict set ::eco_clock_nets [$best getName] $best
    utl::info FLW 1040 [format "Clock strays: %s moved from %s (%.1f um) to %s (%.1f um)." [$flop getName] \
      [$net getName] [expr {$far / 1000.0}] [$best getName] [expr {$best_distance / 1000.0}]]
    incr moved
  }
}
utl::info FLW 1040 "Clock strays: $moved sinks moved to a near leaf; [dict size $::eco_clock_nets] clock nets changed."
