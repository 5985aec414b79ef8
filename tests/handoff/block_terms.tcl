# ----------------------------------------------------------------------------
# block_terms.tcl : die, block terms and supply straps of the routed block
# ----------------------------------------------------------------------------

# Run by check_lef.py. Lines, in microns:
#   die X0 Y0 X1 Y1
#   term NAME IO_TYPE SIG_TYPE LAYER X0 Y0 X1 Y1   (one a pin box)
#   strap NET LAYER ROUTING_LEVEL X0 Y0 X1 Y1      (supply wires, not vias)
foreach name {TERMS_ODB TERMS_OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "block_terms.tcl: $name is not set"
  }
}

read_db $::env(TERMS_ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set output [open $::env(TERMS_OUT) w]

proc microns { box units } {
  return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
    [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
}

puts $output "die [microns [$block getDieArea] $units]"

foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      puts $output "term [$term getName] [$term getIoType] [$term getSigType] [[$box getTechLayer] getName] [microns $box $units]"
    }
  }
}

foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      set layer [$box getTechLayer]
      puts $output "strap [$net getName] [$layer getName] [$layer getRoutingLevel] [microns $box $units]"
    }
  }
}
close $output
