# ----------------------------------------------------------------------------
# regions.tcl : placement fences for lanes, sorter and commit
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

# Fence density target, with room for scan, tree and repair growth
set fill_target 0.50
set growth      1.25

# ----------------------------------------------------------------------------
# Cells and macros by unit
# ----------------------------------------------------------------------------
set unit_cells [dict create]
set unit_area  [dict create]
set arc_rams   [dict create]
set state_rams [dict create]

foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [$inst getMaster]
  if { [regexp {^g_lane\\?\[(\d+)\\?\]} $name -> lane] } {
    set unit lane$lane
  } elseif { [string match u_sorter* $name] } {
    set unit sorter
  } elseif { [string match u_commit* $name] } {
    set unit commit
  } else {
    continue
  }
  if { [$master getType] eq "BLOCK" } {
    if { [string match *u_arc_ram* $name] } {
      dict set arc_rams $lane $inst
    } elseif { [string match *u_state_ram* $name] } {
      dict set state_rams $lane $inst
    } elseif { [string match *u_bp0_ram* $name] } {
      set bp0_ram $inst
    } elseif { [string match *u_bp1_ram* $name] } {
      set bp1_ram $inst
    }
    continue
  }
  dict lappend unit_cells $unit $inst
  set area [expr {[$master getWidth] * [$master getHeight]}]
  dict incr unit_area $unit 0
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
}

# Creates one fence from boxes {xmin ymin xmax ymax} in dbu and fills its group.
proc make_fence { name boxes cells } {
  set block  [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
}

proc boxes_area { boxes } {
  set area 0.0
  foreach box $boxes {
    lassign $box xmin ymin xmax ymax
    set area [expr {$area + double($xmax - $xmin) * ($ymax - $ymin)}]
  }
  return $area
}

# ----------------------------------------------------------------------------
# Geometry from the placed macros
# ----------------------------------------------------------------------------
set lanes     [lsort -integer [dict keys $arc_rams]]
set row_ymin  [[[dict get $state_rams 0] getBBox] yMin]
set band_ymin [$core yMin]
set band_ymax $row_ymin

# Channel width: from lane 0's pins to lane 1's macro
set channel [expr {[[[dict get $arc_rams 1] getBBox] xMin] - [[[dict get $arc_rams 0] getBBox] xMax]}]
set half    [expr {$channel / 2}]

# ----------------------------------------------------------------------------
# Lanes: own half of the channel, and the band below the column
# ----------------------------------------------------------------------------
# An even lane's pins face east, an odd lane's west. An odd last lane owns
# its whole channel.
set lane_depth 0
foreach lane $lanes {
  set box [[dict get $arc_rams $lane] getBBox]
  set own $half
  if { $lane % 2 == 0 && ![dict exists $arc_rams [expr {$lane + 1}]] } {
    set own $channel
  }
  if { $lane % 2 == 0 } {
    set channel_box [list [$box xMax] $row_ymin [expr {[$box xMax] + $own}] [$core yMax]]
    set column_xmin [$box xMin]
    set column_xmax [expr {[$box xMax] + $own}]
  } else {
    set channel_box [list [expr {[$box xMin] - $own}] $row_ymin [$box xMin] [$core yMax]]
    set column_xmin [expr {[$box xMin] - $own}]
    set column_xmax [$box xMax]
  }
  set need  [expr {$growth * [dict get $unit_area lane$lane] / $fill_target - [boxes_area [list $channel_box]]}]
  set depth [expr {max(10 * $dbu, int(ceil(max($need, 0) / ($column_xmax - $column_xmin))))}]
  set depth [expr {min($depth, int(0.6 * ($band_ymax - $band_ymin)))}]
  set lane_depth [expr {max($lane_depth, $depth)}]
  set band_box [list $column_xmin [expr {$band_ymax - $depth}] $column_xmax $band_ymax]
  make_fence lane$lane [list $channel_box $band_box] [dict get $unit_cells lane$lane]
  utl::info FLW 911 [format "Fence lane%d: %.0f um2 of cells in %.0f um2." $lane \
    [expr {[dict get $unit_area lane$lane] / double($dbu * $dbu)}] \
    [expr {[boxes_area [list $channel_box $band_box]] / double($dbu * $dbu)}]]
}

# ----------------------------------------------------------------------------
# Commit: backpointer channel, and the band under the backpointer pair
# ----------------------------------------------------------------------------
set bp0_box    [$bp0_ram getBBox]
set bp1_box    [$bp1_ram getBBox]
set commit_boxes [list \
  [list [$bp0_box xMax] [$bp0_box yMin] [$bp1_box xMin] [$core yMax]] \
  [list [$bp0_box xMin] $band_ymin [$bp1_box xMax] [$bp0_box yMin]]]
make_fence commit $commit_boxes [dict get $unit_cells commit]
utl::info FLW 912 [format "Fence commit: %.0f um2 of cells in %.0f um2." \
  [expr {[dict get $unit_area commit] / double($dbu * $dbu)}] \
  [expr {[boxes_area $commit_boxes] / double($dbu * $dbu)}]]

# ----------------------------------------------------------------------------
# Sorter: centre of the band, below the lane fences
# ----------------------------------------------------------------------------
set sorter_ymax  [expr {$band_ymax - $lane_depth}]
set sorter_h     [expr {$sorter_ymax - $band_ymin}]
set sorter_w     [expr {int(ceil($growth * [dict get $unit_area sorter] / $fill_target / $sorter_h))}]
set sorter_xmid  [expr {([[[dict get $arc_rams [lindex $lanes 0]] getBBox] xMin] + [$core xMax]) / 2}]
set sorter_boxes [list [list [expr {$sorter_xmid - $sorter_w / 2}] $band_ymin [expr {$sorter_xmid + $sorter_w / 2}] $sorter_ymax]]
make_fence sorter $sorter_boxes [dict get $unit_cells sorter]
utl::info FLW 913 [format "Fence sorter: %.0f um2 of cells in %.0f um2." \
  [expr {[dict get $unit_area sorter] / double($dbu * $dbu)}] \
  [expr {[boxes_area $sorter_boxes] / double($dbu * $dbu)}]]
