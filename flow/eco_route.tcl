# ----------------------------------------------------------------------------
# eco_route.tcl : full repair, legalisation and routing of the ECO round
# ----------------------------------------------------------------------------

# Sourced by eco.tcl, in its scope, when the Vt round does not close the
# block alone. Uses eco.tcl's block, before (masters and locations before
# the repair) and the clock ECO's nets (::eco_clock_nets).

# Slew and capacitance, then setup and hold. The clock nets are the tree
# stage's: on route-6's routed database repair_clock_nets stopped with
# RSZ-0074 on a clock gate's net (g_lane[0].u_lane/_3458_, "found route to
# 1 pins, expected 30") and is not run here.
# repair_design builds its buffer trees from the global routes. On route-6,
# route-7 and route-10 it stopped with RSZ-0074 (route-6: net5875, "found
# route to 1 pins, expected 2") unless estimate_parasitics -global_routing
# had run after the global route; eco.tcl now runs it. Should the stop
# come all the same, repair_design runs again on placement estimates, and
# the extraction is read again for the nets that it kept.
if { [catch { repair_design -slew_margin 10 -cap_margin 10 -verbose } message] } {
  utl::warn FLW 1047 "ECO: repair_design on global routes stopped ($message); it runs again on placement estimates."
  estimate_parasitics -placement
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}
# Detailed routing of the round routes most nets again (route-10's first
# round: 3,830 nets taken off, and at least 33,504 of 76,298 nets came
# out with other wires), and moved the worst setup path by 41 ps, so setup
# is repaired with 15 ps to spare.
repair_timing -setup -setup_margin 15 -repair_tns 100 -verbose
repair_timing -hold  -hold_margin 5 -verbose

# Only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getMaster] &&
       [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source [file join [file dirname [info script]] region_legalise.tcl]

# New and resized cells keep one site free on each side, so that they
# cannot cover an unmoved neighbour's pin access. After legalisation the
# pin access of every cell is computed again; a cell left without access
# has the ECO cells within 2 um of it padded by two sites more and put
# down again, three times at most.
set eco_cells {}
foreach inst [$block getInsts] {
  if { [string match CORE* [[$inst getMaster] getType]] && [$inst getPlacementStatus] eq "PLACED" } {
    lappend eco_cells $inst
  }
}
utl::info FLW 1031 "ECO: [llength $eco_cells] new or resized cells to legalise."
proc pad_cells { cells sites } {
  if { [llength $cells] > 0 } {
    set_placement_padding -instances [get_cells [lmap inst $cells {$inst getName}]] -left $sites -right $sites
  }
}
pad_cells $eco_cells 1
detailed_placement

set accessible 0
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  utl::teeStringBegin
  set failed [catch { pin_access } message]
  set output [utl::teeStringEnd]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
  if { !$failed && [llength $pins] == 0 } {
    set accessible 1
    break
  }
  if { [llength $pins] == 0 } {
    utl::error FLW 1032 "ECO: pin access failed: $message"
  }
  set near {}
  foreach {match pin} $pins {
    set victim [$block findInst [string range $pin 0 [expr {[string last "/" $pin] - 1}]]]
    if { $victim eq "NULL" } {
      utl::error FLW 974 "ECO: no cell for pin $pin."
    }
    set box [$victim getBBox]
    foreach inst $eco_cells {
      set other [$inst getBBox]
      if { [$other xMax] >= [$box xMin] - 2000 && [$other xMin] <= [$box xMax] + 2000 &&
           [$other yMax] >= [$box yMin] - 2000 && [$other yMin] <= [$box yMax] + 2000 } {
        lappend near $inst
      }
    }
  }
  if { [llength $near] == 0 } {
    utl::error FLW 1032 "ECO: [expr {[llength $pins] / 2}] pins without access and no ECO cell near them."
  }
  utl::warn FLW 1033 "ECO: [expr {[llength $pins] / 2}] pins without access after legalisation; [llength $near] ECO cells near them padded by [expr {1 + 2 * $attempt}] sites."
  pad_cells $near [expr {1 + 2 * $attempt}]
  detailed_placement
}
if { !$accessible } {
  utl::error FLW 1034 "ECO: pins without access after three legalisations."
}
set_placement_padding -global -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set changed 1
  if { [dict exists $before $name] } {
    lassign [dict get $before $name] master x y
    lassign [$inst getLocation] now_x now_y
    set changed [expr {$master ne [$inst getMaster] || $x != $now_x || $y != $now_y}]
  }
  if { !$changed } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
# A new or moved cell can take the pin access of an unmoved neighbour
# (DRT-1231), so the nets of every cell within 1 um of it go too.
set rows [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "CORE" } {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend rows $y $inst
}
set reach 1000
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] } {
    lassign [dict get $before $name] master x y
    lassign [$inst getLocation] now_x now_y
    if { $master eq [$inst getMaster] && $x == $now_x && $y == $now_y } {
      continue
    }
  }
  set box [$inst getBBox]
  foreach row_y [list [expr {[$box yMin] - 270}] [$box yMin] [expr {[$box yMin] + 270}]] {
    if { ![dict exists $rows $row_y] } {
      continue
    }
    foreach other [dict get $rows $row_y] {
      set other_box [$other getBBox]
      if { [$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach } {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && ![$net isSpecial] } {
          dict set touched [$net getName] $net
        }
      }
    }
  }
}

set touched [dict merge $touched $::eco_clock_nets]
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 972 "ECO: [dict size $touched] nets to route again."

global_route -end_incremental

# Detailed routing can stop on a pin without an access point (DRT-1231) of
# a net that was not touched. The wires of every net on that cell and on
# its neighbours within 2 um are then taken off and routing runs again,
# three times at most.
proc cell_nets { inst reach } {
  set block [ord::get_db_block]
  set box   [$inst getBBox]
  set nets  [dict create]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if { [$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach ||
         [$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach } {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

set routed 0
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  utl::teeStringBegin
  set failed [catch { detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1 } message]
  set output [utl::teeStringEnd]
  if { !$failed } {
    set routed 1
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
  if { [llength $pins] == 0 } {
    utl::error FLW 973 "ECO: detailed routing failed: $message"
  }
  set again [dict create]
  foreach {match pin} $pins {
    set inst_name [string range $pin 0 [expr {[string last "/" $pin] - 1}]]
    set inst      [$block findInst $inst_name]
    if { $inst eq "NULL" } {
      utl::error FLW 974 "ECO: no cell $inst_name for pin $pin."
    }
    set again [dict merge $again [cell_nets $inst 2000]]
  }
  dict for {name net} $again {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  utl::warn FLW 975 "ECO: attempt $attempt stopped on [expr {[llength $pins] / 2}] pins without access; [dict size $again] more nets to route again."
}
if { !$routed } {
  utl::error FLW 976 "ECO: detailed routing failed three times."
}
