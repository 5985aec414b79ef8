# ----------------------------------------------------------------------------
# region_members.tcl : lane and sorter members renewed, other cells off the regions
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
  if { [regexp {^g_lane\\?\[(\d+)\\?\]} $name -> lane] && [dict exists $groups lane$lane] } {
    [dict get $groups lane$lane] addInst $inst
    incr added
  } elseif { ([string match u_sorter/* $name] || [string match u_barrier/* $name]) && [dict exists $groups sorter] } {
    [dict get $groups sorter] addInst $inst
    incr added
  } else {
    lappend others $inst
  }
}

# ----------------------------------------------------------------------------
# Rows outside the regions
# ----------------------------------------------------------------------------
# Detailed placement keeps every cell outside a group out of every region,
# inclusive ones too, and searches only 100 rows up and down.
set region_boxes [dict create]
dict for {name group} $groups {
  set box [lindex [[$group getRegion] getBoundaries] 0]
  dict set region_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Row stretches outside the regions, by row bottom: {xmin xmax} ... The
# flow sources this file inside a proc, so nearest_free reads them as
# globals.
set ::stretches_by_row [dict create]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set y [$row_box yMin]
  set stretches [list [list [$row_box xMin] [$row_box xMax]]]
  dict for {name region_box} $region_boxes {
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
    dict lappend ::stretches_by_row $y $stretch
  }
}
set ::row_ys     [lsort -integer [dict keys $::stretches_by_row]]
set ::row_height [[lindex [$block getRows] 0] getBBox]
set ::row_height [expr {[$::row_height yMax] - [$::row_height yMin]}]
set ::row_base   [[$block getCoreArea] yMin]

# Nearest place on a free row for a cell: {distance x y}, distance 0 where
# the cell already sits on one, or "" where no stretch is wide enough
proc nearest_free { inst } {
  set box   [$inst getBBox]
  set x     [$box xMin]
  set width [expr {[$box xMax] - $x}]

  set y [expr {$::row_base + round(([$box yMin] - $::row_base) / double($::row_height)) * $::row_height}]
  if { [dict exists $::stretches_by_row $y] } {
    foreach stretch [dict get $::stretches_by_row $y] {
      lassign $stretch sxmin sxmax
      if { $x >= $sxmin && $x + $width <= $sxmax } {
        return [list 0 $x $y]
      }
    }
  }

  set best ""
  foreach row_y $::row_ys {
    set dy [expr {abs($row_y - [$box yMin])}]
    if { $best ne "" && $dy >= [lindex $best 0] } {
      continue
    }
    foreach stretch [dict get $::stretches_by_row $row_y] {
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
  return $best
}

# ----------------------------------------------------------------------------
# Top-level cells
# ----------------------------------------------------------------------------
# A top-level cell that the tools placed inside a lane's box, or nearer to
# one than to any free row, joins that lane's group. Its name has no
# hierarchy separator, though it may hold an escaped one (a tree buffer is
# named after its net). These are clock
# buffers and repeaters. A tree buffer that the tree builder put on an SRAM
# column beside its flops would otherwise go to the band, 100 um away.
# Only the other units' logic is kept out of the channels.
set adopted 0
set kept    [list]
foreach inst $others {
  if { [regexp {(^|[^\\])/} [$inst getName]] } {
    lappend kept $inst
    continue
  }
  set box  [$inst getBBox]
  set home ""
  set home_distance 0
  dict for {name region_box} $region_boxes {
    lassign $region_box rxmin rymin rxmax rymax
    set dx [expr {max(0, $rxmin - [$box xMin], [$box xMax] - $rxmax)}]
    set dy [expr {max(0, $rymin - [$box yMin], [$box yMax] - $rymax)}]
    if { $home eq "" || $dx + $dy < $home_distance } {
      set home $name
      set home_distance [expr {$dx + $dy}]
    }
  }
  if { $home_distance > 0 } {
    set free [nearest_free $inst]
    if { $free ne "" && [lindex $free 0] <= $home_distance } {
      lappend kept $inst
      continue
    }
  }
  [dict get $groups $home] addInst $inst
  incr adopted
}
set others $kept

# ----------------------------------------------------------------------------
# Members into their boxes
# ----------------------------------------------------------------------------
# A member outside its box is pulled to the nearest point inside it. The
# legaliser places a group by local search first and falls back to brick
# placement, which fails on cells far outside the region.
set members 0
set pulled  0
dict for {name group} $groups {
  lassign [dict get $region_boxes $name] rxmin rymin rxmax rymax
  foreach inst [$group getInsts] {
    incr members
    set cell [$inst getBBox]
    lassign [$inst getLocation] x y
    set new_x [expr {min(max($x, $rxmin), $rxmax - ([$cell xMax] - [$cell xMin]))}]
    set new_y [expr {min(max($y, $rymin), $rymax - ([$cell yMax] - [$cell yMin]))}]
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
# A buffer of another unit that the resizer put on an SRAM column, or a cell
# that global placement left in a lane channel, can be 130 um from a row
# that it may use. Each such cell is moved first to the nearest row stretch
# outside all regions.
set moved    0
set distance 0
foreach inst $others {
  set free [nearest_free $inst]
  if { $free eq "" || [lindex $free 0] == 0 } {
    continue
  }
  lassign $free step new_x new_y
  $inst setLocation $new_x $new_y
  incr moved
  incr distance $step
}
utl::info FLW 978 [format "Cells outside the groups moved onto free rows: %d, %.0f um in all." \
  $moved [expr {$distance / double([$block getDefUnits])}]]
