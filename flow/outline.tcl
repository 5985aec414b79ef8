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
# The synthesis of commit c8be616 gave 10,955.8 um2 of cells and 20,023.9 um2
# of SRAM. At 53% utilisation and 3:2 width to height that made a core of
# 732 rows of 0.270 um by 5,491 sites of 0.054 um. The outline stays there
# after later RTL changes, and the utilisation below is the new one.
set row_height  0.270
set site_width  0.054
set margin      2.160
set rows        732
set sites       5491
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
