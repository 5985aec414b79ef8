# ----------------------------------------------------------------------------
# report_place.tcl : placed timing, area and cell counts by unit
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Supplies of every placed cell
# ----------------------------------------------------------------------------
global_connect
set grid_state connected
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } message] } {
    utl::warn FLW 941 "Power grid check failed on $net after detailed placement: $message"
    set grid_state failed
  }
}

# ----------------------------------------------------------------------------
# Timing at the slow and fast corners
# ----------------------------------------------------------------------------
estimate_parasitics -placement

report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -format end > $::env(REPORTS_DIR)/3_setup_paths_slow.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/3_setup_detail_slow.rpt

# Worst over both corners: setup binds at the slow one, hold at the fast one
set wns_slow  [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns_slow  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_fast [sta::time_sta_ui [sta::worst_slack_cmd min]]

# ----------------------------------------------------------------------------
# Area, utilisation and Vt mix
# ----------------------------------------------------------------------------
set core       [$block getCoreArea]
set core_area  [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set cell_area  0.0
set macro_area 0.0
set vt_count   [dict create R 0 L 0 SL 0]
set unit_count [dict create]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if { [$master getType] eq "BLOCK" } {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if { [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt] } {
    dict incr vt_count $vt
  }

  # Units by hierarchy
  set name [$inst getName]
  if { [regexp {^g_lane} $name] } {
    set unit lane
  } elseif { [regexp {^(u_\w+)} $name -> top_unit] } {
    set unit $top_unit
  } else {
    set unit top
  }
  dict incr unit_count $unit
}

set cells [expr {[dict get $vt_count R] + [dict get $vt_count L] + [dict get $vt_count SL]}]

set summary [open $::env(REPORTS_DIR)/3_place_summary.txt w]
puts $summary [format "wns_slow_ps       %.1f" $wns_slow]
puts $summary [format "tns_slow_ps       %.1f" $tns_slow]
puts $summary [format "hold_ps           %.1f" $hold_fast]
puts $summary [format "core_um2          %.1f" $core_area]
puts $summary [format "cell_um2          %.1f" $cell_area]
puts $summary [format "macro_um2         %.1f" $macro_area]
puts $summary [format "utilisation_pct   %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "cells             %d" $cells]
puts $summary [format "power_grid        %s" $grid_state]
dict for {vt count} $vt_count {
  puts $summary [format "vt_%-14s %.1f" ${vt}_pct [expr {100.0 * $count / max($cells, 1)}]]
}
dict for {unit count} $unit_count {
  puts $summary [format "cells_%-12s %d" $unit $count]
}
close $summary
