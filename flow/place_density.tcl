# ----------------------------------------------------------------------------
# place_density.tcl : global placement density from the band's own fill
# ----------------------------------------------------------------------------

# Sourced before global placement. The cells outside the regions (ingress,
# commit, configuration, AHB, crossings, top-level logic) share the rows
# outside the SRAMs and the regions. A density set from their fill spreads
# them over the whole band instead of packing them into the west at the
# stock figure. The density is their fill over PLACE_BAND_USE (the share
# of a bin that they may take), and never below the densest region's
# fill, which global placement must also reach.
# Signal wires as fitted to global route
source [file join [file dirname [info script]] wire_rc.tcl]

set block [ord::get_db_block]
set dbu2  [expr {double([$block getDefUnits]) * [$block getDefUnits]}]
set band_use 0.80

# Free rows: row area less the region boxes that cover it
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}
set region_area 0.0
set region_fill 0.0
foreach group [$block getGroups] {
  set box  [lindex [[$group getRegion] getBoundaries] 0]
  set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
  set cells 0.0
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
  }
  set region_area [expr {$region_area + $area}]
  set region_fill [expr {max($region_fill, $cells / $area)}]
}

set band_cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![string match CORE* [$master getType]] || [$inst getGroup] ne "NULL" } {
    continue
  }
  if { [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} } {
    continue
  }
  set band_cells [expr {$band_cells + double([$master getWidth]) * [$master getHeight]}]
}

set band_area [expr {$row_area - $region_area}]
set band_fill [expr {$band_cells / $band_area}]
set density   [expr {max($band_fill / $band_use, $region_fill + 0.05)}]
set density   [format "%.2f" [expr {min($density, 0.70)}]]
utl::info FLW 1022 [format "Band: %.0f um2 of cells on %.0f um2 of free rows, fill %.3f; densest region %.3f; placement density %s." \
  [expr {$band_cells / $dbu2}] [expr {$band_area / $dbu2}] $band_fill $region_fill $density]
set ::env(PLACE_DENSITY) $density
