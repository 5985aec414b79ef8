# ----------------------------------------------------------------------------
# outline.tcl : die and core from the synthesised area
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
# Core at 53% utilisation, 3:2 width to height
# ----------------------------------------------------------------------------
set utilisation 0.53
set row_height  0.270
set site_width  0.054
set margin      2.160

set core_area [expr {($cell_area + $macro_area) / $utilisation}]
set rows      [expr {2 * int(ceil(sqrt($core_area / 1.5) / $row_height / 2.0))}]
set height    [expr {$rows * $row_height}]
set sites     [expr {int(ceil(1.5 * $height / $site_width))}]
set width     [expr {$sites * $site_width}]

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
