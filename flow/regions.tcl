# ----------------------------------------------------------------------------
# regions.tcl : one placement region per lane, in its channel
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

# Region fill at global placement, with room for timing-driven buffers
set fill_target 0.55
set growth      1.10

# ----------------------------------------------------------------------------
# Macros by hierarchy
# ----------------------------------------------------------------------------
set arc_rams   [dict create]
set state_rams [dict create]

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set name [$inst getName]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER PLACED} } {
    utl::error FLW 971 "Macro $name is not placed, so the regions have no channels."
  }
  if { [regexp {g_lane\\?\[(\d+)\\?\].*u_arc_ram} $name -> lane] } {
    dict set arc_rams $lane $inst
  } elseif { [regexp {g_lane\\?\[(\d+)\\?\].*u_state_ram} $name -> lane] } {
    dict set state_rams $lane $inst
  }
}

set lanes [lsort -integer [dict keys $arc_rams]]
if { [llength $lanes] == 0 || [llength $lanes] != [dict size $state_rams] } {
  utl::error FLW 979 "Regions need both SRAMs of every lane."
}

# ----------------------------------------------------------------------------
# Cells and area by lane
# ----------------------------------------------------------------------------
set lane_cells [dict create]
set lane_area  [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![string match CORE* [$master getType]] || [$inst isFixed] } {
    continue
  }
  set name [$inst getName]
  if { ![regexp {^g_lane\\?\[(\d+)\\?\]} $name -> lane] } {
    continue
  }
  dict lappend lane_cells lane$lane $inst
  dict incr lane_area lane$lane [expr {[$master getWidth] * [$master getHeight]}]
}

# Creates a region of one box and its group of CELLS, of AREA. Sizes in dbu.
proc make_region { name cells area xmin ymin xmax ymax } {
  set block  [ord::get_db_block]
  set dbu    [$block getDefUnits]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $xmin $ymin $xmax $ymax
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  set box_area [expr {double($xmax - $xmin) * ($ymax - $ymin)}]
  utl::info FLW 972 [format "Region %-7s %7.2f %7.2f %7.2f %7.2f um, %6.0f um2 of cells in %6.0f um2 (%.2f)." \
    $name [expr {$xmin / double($dbu)}] [expr {$ymin / double($dbu)}] \
    [expr {$xmax / double($dbu)}] [expr {$ymax / double($dbu)}] \
    [expr {$area / double($dbu * $dbu)}] [expr {$box_area / double($dbu * $dbu)}] [expr {$area / $box_area}]]
}

# ----------------------------------------------------------------------------
# Lane channels
# ----------------------------------------------------------------------------
# A lane owns the half of its pair's channel that its SRAM pins face, from
# the core top down into the band. GPL spreads a region over its bounding
# box and sees no macro inside it, so every region is one rectangle clear
# of the SRAMs and their halos. An unpaired last lane owns its whole channel.
set row_ymin [$core yMax]
foreach lane $lanes {
  set row_ymin [expr {min($row_ymin, [[[dict get $state_rams $lane] getBBox] yMin])}]
}

# The rows between two SRAM columns give the channel without the halos
proc row_span { xlo xhi ylo yhi } {
  set xmin ""
  set xmax ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if { [$box xMin] >= $xlo && [$box xMax] <= $xhi && [$box yMin] >= $ylo && [$box yMax] <= $yhi } {
      set xmin [expr {$xmin eq "" ? [$box xMin] : min($xmin, [$box xMin])}]
      set xmax [expr {$xmax eq "" ? [$box xMax] : max($xmax, [$box xMax])}]
    }
  }
  if { $xmin eq "" } {
    utl::error FLW 974 "No rows between x $xlo and $xhi."
  }
  return [list $xmin $xmax]
}

# Region edges sit on the site and row grid, so that no cell straddles one
set first_row   [[lindex [$block getRows] 0] getBBox]
set site_width  [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height  [expr {[$first_row yMax] - [$first_row yMin]}]
set grid_x      [$core xMin]
set grid_y      [$core yMin]

set lane_box [dict create]
foreach lane $lanes {
  set box [[dict get $arc_rams $lane] getBBox]
  if { $lane % 2 == 0 } {
    set partner [expr {$lane + 1}]
    if { [dict exists $arc_rams $partner] } {
      set channel_xmax [[[dict get $arc_rams $partner] getBBox] xMin]
    } else {
      set channel_xmax [$core xMax]
    }
    lassign [row_span [$box xMax] $channel_xmax [$box yMin] [$box yMax]] xmin xmax
    if { [dict exists $arc_rams $partner] } {
      set xmax [expr {$xmin + ($xmax - $xmin) / (2 * $site_width) * $site_width}]
    }
  } else {
    set partner [expr {$lane - 1}]
    set channel_xmin [[[dict get $arc_rams $partner] getBBox] xMax]
    lassign [row_span $channel_xmin [$box xMin] [$box yMin] [$box yMax]] xmin xmax
    set xmin [expr {$xmin + ($xmax - $xmin) / (2 * $site_width) * $site_width}]
  }
  dict set lane_box $lane [list $xmin $xmax]
}

# One depth into the band for all lanes, from the largest lane
set lane_depth 0
foreach lane $lanes {
  lassign [dict get $lane_box $lane] xmin xmax
  set need [expr {$growth * [dict get $lane_area lane$lane] / $fill_target}]
  set depth [expr {$need / double($xmax - $xmin) - ([$core yMax] - $row_ymin)}]
  set lane_depth [expr {max($lane_depth, $depth)}]
}
set lane_depth  [expr {max($lane_depth, 5.0 * $dbu)}]
set lane_bottom [expr {$grid_y + int(($row_ymin - $lane_depth - $grid_y) / $row_height) * $row_height}]

foreach lane $lanes {
  lassign [dict get $lane_box $lane] xmin xmax
  make_region lane$lane [dict get $lane_cells lane$lane] [dict get $lane_area lane$lane] \
    $xmin $lane_bottom $xmax [$core yMax]
}

# ----------------------------------------------------------------------------
# Sorter
# ----------------------------------------------------------------------------
# The sorter takes every lane's results and hands the survivors to the
# commit in the west; the step-barrier collector takes every lane's step
# number and returns the open steps to all lanes. Both share one region. Its region spans the band under the middle of the
# lane row, so that no lane is farther from it than half the row, and
# the commit and its result pins lie west of it.
set sorter_cells {}
set sorter_area  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![string match CORE* [$master getType]] || [$inst isFixed] } {
    continue
  }
  if { [string match u_sorter/* [$inst getName]] || [string match u_barrier/* [$inst getName]] } {
    lappend sorter_cells $inst
    incr sorter_area [expr {[$master getWidth] * [$master getHeight]}]
  }
}
if { [llength $sorter_cells] == 0 } {
  utl::error FLW 1021 "No sorter cells (u_sorter/*) for the sorter region."
}

set row_xmin ""
set row_xmax ""
foreach lane $lanes {
  foreach ram [list [dict get $arc_rams $lane] [dict get $state_rams $lane]] {
    set box [$ram getBBox]
    set row_xmin [expr {$row_xmin eq "" ? [$box xMin] : min($row_xmin, [$box xMin])}]
    set row_xmax [expr {$row_xmax eq "" ? [$box xMax] : max($row_xmax, [$box xMax])}]
  }
}
# The sorter's merge loop (+2.9 ps at route-3's placement) needs the sorter
# compact: at the region fill of the lanes it placed at 0.0 ps; in a box
# sized for 0.36 fill its repair stalled at -54 ps on u_sorter/best (both
# at 6 lanes, runs/place-8.rst).
set sorter_fill   $fill_target
set sorter_top    $lane_bottom
set sorter_bottom $grid_y
set sorter_height [expr {$sorter_top - $sorter_bottom}]
set sorter_width  [expr {$growth * $sorter_area / $sorter_fill / double($sorter_height)}]
set sorter_centre [expr {($row_xmin + $row_xmax) / 2.0}]
set sorter_xmin   [expr {$grid_x + int(($sorter_centre - $sorter_width / 2.0 - $grid_x) / $site_width) * $site_width}]
set sorter_xmax   [expr {$grid_x + int(($sorter_centre + $sorter_width / 2.0 - $grid_x) / $site_width + 1) * $site_width}]
set sorter_xmin   [expr {max($sorter_xmin, [$core xMin])}]
set sorter_xmax   [expr {min($sorter_xmax, [$core xMax])}]
make_region sorter $sorter_cells $sorter_area $sorter_xmin $sorter_bottom $sorter_xmax $sorter_top
