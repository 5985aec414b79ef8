# ----------------------------------------------------------------------------
# outline.tcl : die and core of the frozen outline
# ----------------------------------------------------------------------------

# Run by make on the synthesised database. Writes DIE_AREA and CORE_AREA.
read_db $::env(OUTLINE_ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
set cells      0
set macros     0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if { [$master getType] eq "BLOCK" } {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

# ----------------------------------------------------------------------------
# Core, fixed at RTL freeze
# ----------------------------------------------------------------------------
# RTL freeze at NUM_LANES = 6: the flow's synthesis of commit ef68b35 with
# NUM_LANES = 6 gave 9,217.0 um2 of cells and 15 SRAMs of 15,810.4 um2.
# At 53% utilisation and 3:2 width to height that makes a core of 657 rows
# of 0.270 um by 4,929 sites of 0.054 um (266.166 x 177.390 um), and a die
# of 270.486 x 181.710 um (49,150 um2) with the 2.160 um margin. The outline
# stays there after later RTL changes, and the utilisation below is the
# new one.
set row_height  0.270
set site_width  0.054
set margin      2.160
set rows        657
set sites       4929
set height      [expr {$rows * $row_height}]
set width       [expr {$sites * $site_width}]

set core_urx [expr {$margin + $width}]
set core_ury [expr {$margin + $height}]
set die_urx  [expr {$core_urx + $margin}]
set die_ury  [expr {$core_ury + $margin}]

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
puts [format "outline: %d cells %.1f um2, %d macros %.1f um2" $cells $cell_area $macros $macro_area]
puts [format "outline: core %.3f x %.3f um, %.1f um2, utilisation %.1f%%" \
  $width $height [expr {$width * $height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

set out [open $::env(OUTLINE_MK) w]
puts $out [format "export DIE_AREA  = 0 0 %.3f %.3f" $die_urx $die_ury]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin $core_urx $core_ury]
close $out
