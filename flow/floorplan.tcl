# ----------------------------------------------------------------------------
# floorplan.tcl : SRAM macro row and beam SRAM placement
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

set core_xmin [expr {[$core xMin] / double($dbu)}]
set core_ymin [expr {[$core yMin] / double($dbu)}]
set core_xmax [expr {[$core xMax] / double($dbu)}]
set core_ymax [expr {[$core yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Macros by hierarchy
# ----------------------------------------------------------------------------
set arc_rams   [dict create]
set state_rams [dict create]
set bp0_ram    ""
set bp1_ram    ""
set beam_ram   ""

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set name [$inst getName]
  if { [regexp {g_lane\\?\[(\d+)\\?\].*u_arc_ram} $name -> lane] } {
    dict set arc_rams $lane $inst
  } elseif { [regexp {g_lane\\?\[(\d+)\\?\].*u_state_ram} $name -> lane] } {
    dict set state_rams $lane $inst
  } elseif { [string match *u_commit*u_bp0_ram* $name] } {
    set bp0_ram $inst
  } elseif { [string match *u_commit*u_bp1_ram* $name] } {
    set bp1_ram $inst
  } elseif { [string match *u_commit*u_beam_ram* $name] } {
    set beam_ram $inst
  } else {
    utl::error FLW 901 "Macro $name has no place in the floorplan."
  }
}

set lanes [lsort -integer [dict keys $arc_rams]]
if { [llength $lanes] != [dict size $state_rams] || $bp0_ram eq "" || $bp1_ram eq "" || $beam_ram eq "" } {
  utl::error FLW 902 "Macro set incomplete: [llength $lanes] arc, [dict size $state_rams] state SRAMs."
}
set lane_count [llength $lanes]

# ----------------------------------------------------------------------------
# Macro row fit
# ----------------------------------------------------------------------------
# West to east: register column, backpointer pair, lanes in mirrored pairs.
# An odd last lane gets a channel of its own.
set macro_width    [expr {[[[dict get $arc_rams 0] getMaster] getWidth] / double($dbu)}]
set arc_height     [expr {[[[dict get $arc_rams 0] getMaster] getHeight] / double($dbu)}]
set state_height   [expr {[[[dict get $state_rams 0] getMaster] getHeight] / double($dbu)}]
set register_width 20.0
set channel_min    18.0
set pair_count     [expr {($lane_count + 1) / 2}]
set channel_count  [expr {1 + $pair_count}]
set row_min_width  [expr {$register_width + (2 + $lane_count) * $macro_width + $channel_count * $channel_min}]
set core_width     [expr {$core_xmax - $core_xmin}]

utl::info FLW 903 [format "Macro row: %d lanes, %.2f um needed, core %.2f um wide." \
  $lane_count $row_min_width $core_width]
if { $row_min_width + 0.5 > $core_width } {
  utl::error FLW 904 [format "Macro row does not fit: %.2f um over." [expr {$row_min_width - $core_width}]]
}

# Spare width widens the channels evenly. 0.5 um is kept for track snapping.
set channel [expr {$channel_min + ($core_width - $row_min_width - 0.5) / $channel_count}]
utl::info FLW 905 [format "Channel width %.2f um." $channel]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Pins sit on the left edge (M4). A mirrored copy (MY, R180) has them on the
# right. The arc SRAM is flipped (MX, R180) so that its clock and address pins
# meet the state SRAM's at the middle of the column.
set arc_y   [expr {$core_ymax - $arc_height}]

# place_macro moves a flipped macro onto the pin tracks, up to one M4 pitch.
# A macro pushed past the core edge, or above TOP (dbu), is placed again
# one pitch further in. Overlaps are allowed here because place_macro counts
# the macro's own first place as one. check_place.tcl rejects real ones.
proc place_column { inst x y orient top } {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set dbu   [$block getDefUnits]
  for { set try 0 } { $try < 4 } { incr try } {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -allow_overlap
    set box [$inst getBBox]
    set over_x [expr {([$box xMax] - [$core xMax]) / double($dbu)}]
    set over_y [expr {([$box yMax] - $top) / double($dbu)}]
    if { $over_x <= 0 && $over_y <= 0 } {
      break
    }
    $inst setPlacementStatus PLACED
    set x [expr {$x - max($over_x, 0) - ($over_x > 0 ? 0.048 : 0)}]
    set y [expr {$y - max($over_y, 0) - ($over_y > 0 ? 0.048 : 0)}]
  }
  $inst setPlacementStatus FIRM
}

set core_top [$core yMax]

set x [expr {$core_xmin + $register_width}]
place_column $bp0_ram $x $arc_y MY $core_top
set x [expr {$x + $macro_width + $channel}]
place_column $bp1_ram $x $arc_y R0 $core_top
set x [expr {$x + $macro_width}]

# The state SRAM goes under the arc SRAM where that one landed
foreach lane $lanes {
  set arc_ram   [dict get $arc_rams $lane]
  set state_ram [dict get $state_rams $lane]
  if { $lane % 2 == 0 } {
    place_column $arc_ram $x $arc_y R180 $core_top
    set state_y [expr {[[$arc_ram getBBox] yMin] / double($dbu) - $state_height}]
    place_column $state_ram $x $state_y MY [[$arc_ram getBBox] yMin]
    set x [expr {$x + $macro_width + $channel}]
  } else {
    place_column $arc_ram $x $arc_y MX $core_top
    set state_y [expr {[[$arc_ram getBBox] yMin] / double($dbu) - $state_height}]
    place_column $state_ram $x $state_y R0 [[$arc_ram getBBox] yMin]
    set x [expr {$x + $macro_width}]
  }
}

# Beam SRAM at the south edge beside the register column, pins east
place_column $beam_ram [expr {$core_xmin + $register_width}] $core_ymin MY $core_top
