# ----------------------------------------------------------------------------
# cts_pre.tcl : SRAM clock pins off, clock wire RC
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# apart from the flops that feed them. Their clock pins are taken off here
# and joined to the register tree after it is built (cts_post.tcl).
set block [ord::get_db_block]

set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set iterm [$inst findITerm clk]
  set net   [$iterm getNet]
  if { $net eq "NULL" } {
    utl::error FLW 961 "SRAM [$inst getName] has no clock net."
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
utl::info FLW 962 "Clock pins of [llength $::sram_clock_pins] SRAMs taken off the tree."

# Clock wires are estimated on M5 and M6, where the trunks run. The
# platform's default is 51 ohm/um, M5 has 19.
set_wire_rc -clock -layers {M5 M6}

# Lane regions at every legalisation of the stage
source [file join [file dirname [info script]] region_legalise.tcl]
