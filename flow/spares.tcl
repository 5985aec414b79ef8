# ----------------------------------------------------------------------------
# spares.tcl : spare gates spread over the core
# ----------------------------------------------------------------------------

# About 1% of the cells, in clusters on a grid that skips the macros. Inputs
# are tied low and outputs left open, so a metal-only change can use them.
# No spare flop: a flop with a tied clock pin is an unclocked register in
# the timing checks.
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

set cluster_masters {
  INVx2_ASAP7_75t_R INVx4_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R
  NAND2x2_ASAP7_75t_R NOR2x2_ASAP7_75t_R AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R
  XOR2x2_ASAP7_75t_R AO22x2_ASAP7_75t_R OAI21x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set tie_pin    L

# ----------------------------------------------------------------------------
# Cluster count
# ----------------------------------------------------------------------------
set cells 0
set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    lappend macro_boxes [$inst getBBox]
  } else {
    incr cells
  }
}
set cluster_size [expr {[llength $cluster_masters] + 1}]
set wanted       [expr {int(ceil(0.01 * $cells / $cluster_size))}]

# ----------------------------------------------------------------------------
# Grid points off the macros
# ----------------------------------------------------------------------------
# The grid is refined until enough points lie outside the macros.
proc free_point { x y boxes margin } {
  foreach box $boxes {
    if { $x > [$box xMin] - $margin && $x < [$box xMax] + $margin &&
         $y > [$box yMin] - $margin && $y < [$box yMax] + $margin } {
      return 0
    }
  }
  return 1
}

set width  [expr {[$core xMax] - [$core xMin]}]
set height [expr {[$core yMax] - [$core yMin]}]
set margin [expr {5 * $dbu}]
for { set columns 4 } { $columns < 200 } { incr columns } {
  set rows   [expr {max(2, int(round($columns * $height / double($width))))}]
  set points {}
  for { set row 0 } { $row < $rows } { incr row } {
    for { set column 0 } { $column < $columns } { incr column } {
      set x [expr {int([$core xMin] + ($column + 0.5) * $width / $columns)}]
      set y [expr {int([$core yMin] + ($row + 0.5) * $height / $rows)}]
      if { [free_point $x $y $macro_boxes $margin] } {
        lappend points [list $x $y]
      }
    }
  }
  if { [llength $points] >= $wanted } {
    break
  }
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
# Every point when the grid gives just enough, else an even share of them
set chosen {}
for { set index 0 } { $index < $wanted } { incr index } {
  lappend chosen [lindex $points [expr {$index * [llength $points] / $wanted}]]
}

set spares   0
set cluster  0
set created  {}
set tie_nets {}
foreach point $chosen {
  lassign $point x y
  set tie     [odb::dbInst_create $block $tie_master spare_tie_$cluster]
  set tie_net [odb::dbNet_create $block spare_tie_$cluster]
  [$tie findITerm $tie_pin] connect $tie_net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  lappend created $tie

  set slot 0
  foreach master_name $cluster_masters {
    set master [$db findMaster $master_name]
    if { $master eq "NULL" } {
      utl::error FLW 951 "Spare cell master $master_name is missing."
    }
    set inst [odb::dbInst_create $block $master spare_${cluster}_$slot]
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect $tie_net
      }
    }
    $inst setLocation [expr {$x + ($slot % 4) * 1000}] [expr {$y + ($slot / 4) * 270}]
    $inst setPlacementStatus PLACED
    lappend created $inst
    incr slot
    incr spares
  }
  lappend tie_nets $tie_net
  incr cluster
}

# Supplies first: a dont_touch cell takes no new connection.
global_connect
foreach inst $created {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

utl::info FLW 952 [format "Spare cells: %d in %d clusters, %.2f%% of %d cells." \
  $spares $cluster [expr {100.0 * $spares / $cells}] $cells]
