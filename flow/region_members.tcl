# ----------------------------------------------------------------------------
# region_members.tcl : lane members renewed, other cells off the regions
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Members
# ----------------------------------------------------------------------------
# Cells that the resizer adds inside a lane's hierarchy join no group on
# their own, so membership is renewed before every legalisation.
set groups [dict create]
foreach group [$block getGroups] {
  dict set groups [$group getName] $group
}
if { [dict size $groups] == 0 } {
  utl::error FLW 975 "No placement groups in the block."
}

set added 0
set others [list]
foreach inst [$block getInsts] {
  if { ![string match CORE* [[$inst getMaster] getType]] || [$inst isFixed] || [$inst getGroup] ne "NULL" } {
    continue
  }
  set name [$inst getName]
  if { ![regexp {^g_lane\\?\[(\d+)\\?\]} $name -> lane] || ![dict exists $groups lane$lane] } {
    lappend others $inst
    continue
  }
  [dict get $groups lane$lane] addInst $inst
  incr added
}

# A top-level cell that the tools placed inside a lane's box, such as a
# clock buffer or a repeater, joins that lane's group. Wires between lanes
# and the lane leaves of the clock tree can then be buffered in the
# channels, and only the other units' logic is kept out.
set adopted 0
set kept    [list]
foreach inst $others {
  if { [string first "/" [$inst getName]] >= 0 } {
    lappend kept $inst
    continue
  }
  lassign [$inst getLocation] x y
  set home ""
  dict for {name group} $groups {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
      set home $group
      break
    }
  }
  if { $home eq "" } {
    lappend kept $inst
    continue
  }
  $home addInst $inst
  incr adopted
}
set others $kept

# A member outside its box is pulled to the nearest point inside it. The
# legaliser places a group by local search first and falls back to brick
# placement, which fails on cells far outside the region.
set members 0
set pulled  0
dict for {name group} $groups {
  set box [lindex [[$group getRegion] getBoundaries] 0]
  foreach inst [$group getInsts] {
    incr members
    set cell [$inst getBBox]
    lassign [$inst getLocation] x y
    set new_x [expr {min(max($x, [$box xMin]), [$box xMax] - ([$cell xMax] - [$cell xMin]))}]
    set new_y [expr {min(max($y, [$box yMin]), [$box yMax] - ([$cell yMax] - [$cell yMin]))}]
    if { $new_x != $x || $new_y != $y } {
      $inst setLocation $new_x $new_y
      incr pulled
    }
  }
}
utl::info FLW 977 "Region members: $added added, $adopted top-level cells adopted, $pulled pulled into their region, $members in [dict size $groups] groups."

# ----------------------------------------------------------------------------
# Other cells onto free rows
# ----------------------------------------------------------------------------
# Detailed placement keeps every cell outside a group out of every region,
# inclusive ones too, and searches only 100 rows up and down. A buffer that
# the resizer put on an SRAM column, or one that global placement left in a
# lane channel, can be 130 um from a row that it may use. Each such cell is
# moved first to the nearest row stretch outside all regions.
set region_boxes [list]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Row stretches outside the regions, by row bottom: {xmin xmax} ...
set stretches_by_row [dict create]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set y [$row_box yMin]
  set stretches [list [list [$row_box xMin] [$row_box xMax]]]
  foreach region_box $region_boxes {
    lassign $region_box rxmin rymin rxmax rymax
    if { [$row_box yMax] <= $rymin || $y >= $rymax } {
      continue
    }
    set cut [list]
    foreach stretch $stretches {
      lassign $stretch sxmin sxmax
      if { $sxmin < $rxmin } {
        lappend cut [list $sxmin [expr {min($sxmax, $rxmin)}]]
      }
      if { $sxmax > $rxmax } {
        lappend cut [list [expr {max($sxmin, $rxmax)}] $sxmax]
      }
    }
    set stretches $cut
  }
  foreach stretch $stretches {
    dict lappend stretches_by_row $y $stretch
  }
}
set row_ys     [lsort -integer [dict keys $stretches_by_row]]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set row_base   [[$block getCoreArea] yMin]

set moved    0
set distance 0
foreach inst $others {
  set box   [$inst getBBox]
  set x     [$box xMin]
  set width [expr {[$box xMax] - $x}]

  # Free where the legaliser will look first: the nearest row
  set y [expr {$row_base + round(([$box yMin] - $row_base) / double($row_height)) * $row_height}]
  set free 0
  if { [dict exists $stretches_by_row $y] } {
    foreach stretch [dict get $stretches_by_row $y] {
      lassign $stretch sxmin sxmax
      if { $x >= $sxmin && $x + $width <= $sxmax } {
        set free 1
        break
      }
    }
  }
  if { $free } {
    continue
  }

  set best ""
  foreach row_y $row_ys {
    set dy [expr {abs($row_y - [$box yMin])}]
    if { $best ne "" && $dy >= [lindex $best 0] } {
      continue
    }
    foreach stretch [dict get $stretches_by_row $row_y] {
      lassign $stretch sxmin sxmax
      if { $sxmax - $sxmin < $width } {
        continue
      }
      set new_x [expr {min(max($x, $sxmin), $sxmax - $width)}]
      set step  [expr {abs($new_x - $x) + $dy}]
      if { $best eq "" || $step < [lindex $best 0] } {
        set best [list $step $new_x $row_y]
      }
    }
  }
  if { $best ne "" } {
    lassign $best step new_x new_y
    $inst setLocation $new_x $new_y
    incr moved
    incr distance $step
  }
}
utl::info FLW 978 [format "Cells outside the groups moved onto free rows: %d, %.0f um in all." \
  $moved [expr {$distance / double([$block getDefUnits])}]]
