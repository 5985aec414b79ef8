# ----------------------------------------------------------------------------
# eco.tcl : timing repair on the routed database
# ----------------------------------------------------------------------------

# Run by make eco in the flow variant "eco". Its results folder holds a copy
# of the base variant's 6_final.odb and 6_final.sdc as eco_in.odb and
# eco_in.sdc. ECO_SPEF names the extracted parasitics of that database
# (the kit has one RC set, so both corners read it). The round follows the usual order: repair
# on extracted parasitics, legalise the new and resized cells only, reroute
# the nets whose pins changed, refill.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_in.odb eco_in.sdc
set block [ord::get_db_block]

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. constraints bsd.sdc]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
if { ![info exists ::env(ECO_SPEF)] || ![file isfile $::env(ECO_SPEF)] } {
  utl::error FLW 971 "ECO_SPEF does not name a parasitics file."
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Locations before the repair
# ----------------------------------------------------------------------------
set before [dict create]
set wired_start 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    incr wired_start
  }
}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
remove_fillers
# Guides of every net from a fresh global route, before the incremental one.
# repair_design builds its buffer trees from the global routes, and stopped
# with RSZ-0074 on route-6, route-7 and route-10 ("found route to 1 pins,
# expected 2") unless estimate_parasitics -global_routing had run after the
# global route (hand sessions on route-7's input, runs/eco-rsz0074.rst).
# The extraction is read again after it, so that timing stays on the
# extraction (same WNS in those sessions).
set_global_routing_layer_adjustment M2-M7 0.25
source [file join [file dirname [info script]] route_layers.tcl]
global_route -congestion_iterations 30
estimate_parasitics -global_routing
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
global_route -start_incremental

set_dont_use $::env(DONT_USE_CELLS)

# Scan inputs that reach a flop with no buffer get one beside their pin
set scan_buffers  0
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net  [$bterm getNet]
  if { ![string match scan_in* $name] || $net eq "NULL" } {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  # A buffer of any size or Vt counts: repair may have resized the one
  # that the scan stitch placed (route-5: scan_in_buffer_13).
  if { [llength $loads] != 1 || [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    continue
  }
  set index  [string trim [string range $name 7 end] {[]\\}]
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
  set inner  [odb::dbNet_create $block scan_in_$index]
  set load   [lindex $loads 0]
  $load disconnect
  $load connect $inner
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMin] + 1080}]
  $buffer setPlacementStatus PLACED
  incr scan_buffers
}

# Flops that ended far from their leaf buffer move to a near leaf
source [file join [file dirname [info script]] eco_clock.tcl]

# ----------------------------------------------------------------------------
# Fill, supplies and the stage's database
# ----------------------------------------------------------------------------
proc eco_finish {} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  report_worst_slack -max
  report_worst_slack -min
  report_tns

  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  write_sdc $::env(RESULTS_DIR)/5_route.sdc
}

# ----------------------------------------------------------------------------
# Vt round
# ----------------------------------------------------------------------------
# A cell that takes another Vt of the same size keeps its footprint and its
# pins, so its wires and the extraction stay valid. When no sink moved, no
# scan buffer was added, and setup repair by Vt alone leaves setup and hold
# met and no slew, capacitance or fanout violation, the round ends without
# routing. Otherwise the full repair follows, from the Vt round's result.
#
# In this session the incremental global router takes the wires off the
# nets of each cell whose master changes (route-10's second round: 15
# cells swapped, 43 nets left open at sign-off), and without it swapMaster
# stops in the router's callback (signal 11). The round's result is
# therefore written from a second copy of the input database, which no
# router watches: the same cells take the same masters there, and every
# wire stays.
proc eco_wired_nets { block } {
  set wired {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
      lappend wired [$net getName]
    }
  }
  return $wired
}

set eco_vt_only 0
if { [dict size $::eco_clock_nets] == 0 && $scan_buffers == 0 } {
  repair_timing -setup -setup_margin 5 -sequence vt_swap -verbose
  set setup_ps [sta::worst_slack -max]
  set hold_ps  [sta::worst_slack -min]
  set slews    [sta::max_slew_violation_count]
  set caps     [sta::max_capacitance_violation_count]
  set fanouts  [sta::max_fanout_violation_count]
  foreach value [list $setup_ps $hold_ps $slews $caps $fanouts] {
    if { ![string is double -strict $value] } {
      utl::error FLW 1043 "ECO: Vt round gave an unreadable figure: $value."
    }
  }
  utl::info FLW 1043 [format "ECO Vt round: setup %.2f ps, hold %.2f ps, %d slew, %d capacitance, %d fanout violations." \
    $setup_ps $hold_ps $slews $caps $fanouts]
  set eco_vt_only [expr {$setup_ps >= 0.5 && $hold_ps >= 0.5 && $slews == 0 && $caps == 0 && $fanouts == 0}]
}

if { $eco_vt_only } {
  # Cells that took another Vt, here and in the clock ECO's early leaves
  set swaps [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $before $name] } {
      utl::error FLW 1044 "ECO Vt round: new cell $name."
    }
    lassign [dict get $before $name] master x y
    lassign [$inst getLocation] now_x now_y
    if { $x != $now_x || $y != $now_y } {
      utl::error FLW 1044 "ECO Vt round: cell $name moved."
    }
    if { $master ne [$inst getMaster] } {
      if { [regsub {_(SL|R|L)$} [$master getName] {} ] ne [regsub {_(SL|R|L)$} [[$inst getMaster] getName] {}] } {
        utl::error FLW 1044 "ECO Vt round: $name changed from [$master getName] to [[$inst getMaster] getName]."
      }
      dict set swaps $name [[$inst getMaster] getName]
    }
  }
  set lost [expr {$wired_start - [llength [eco_wired_nets $block]]}]
  utl::info FLW 1045 "ECO: [dict size $swaps] cells took another Vt; no cell moved or was added; the timing session lost the wires of $lost nets, and the result is written from a second copy of the input."

  # The second copy: the input database, the same masters, the same wires
  set copy_db [odb::dbDatabase_create]
  odb::read_db $copy_db $::env(RESULTS_DIR)/eco_in.odb
  set copy_block [[$copy_db getChip] getBlock]
  set wired_before [eco_wired_nets $copy_block]
  dict for {name master_name} $swaps {
    set inst   [$copy_block findInst $name]
    set master [$copy_db findMaster $master_name]
    if { $inst eq "NULL" || $master eq "NULL" } {
      utl::error FLW 1046 "ECO: $name or $master_name not found in the second copy."
    }
    set nets_before [lmap iterm [$inst getITerms] {list [[$iterm getMTerm] getName] [$iterm getNet]}]
    $inst swapMaster $master
    set nets_after [lmap iterm [$inst getITerms] {list [[$iterm getMTerm] getName] [$iterm getNet]}]
    if { $nets_before ne $nets_after } {
      utl::error FLW 1046 "ECO: $name changed its connections when it took $master_name."
    }
  }
  # Every cell of the copy now has the master of the timing session's
  foreach inst [$block getInsts] {
    set twin [$copy_block findInst [$inst getName]]
    if { $twin eq "NULL" || [[$twin getMaster] getName] ne [[$inst getMaster] getName] } {
      utl::error FLW 1046 "ECO: [$inst getName] differs between the timing session and the second copy."
    }
  }
  set wired_after [eco_wired_nets $copy_block]
  if { $wired_after ne $wired_before } {
    utl::error FLW 1046 "ECO: the second copy has wires on [llength $wired_after] nets, its input on [llength $wired_before]."
  }
  utl::info FLW 1046 "ECO: second copy written with [dict size $swaps] cells on another Vt; [llength $wired_after] nets keep their wires."

  report_worst_slack -max
  report_worst_slack -min
  report_tns
  odb::write_db $copy_db $::env(RESULTS_DIR)/5_route.odb
  write_sdc $::env(RESULTS_DIR)/5_route.sdc
} else {
  source [file join [file dirname [info script]] eco_route.tcl]
  eco_finish
}
