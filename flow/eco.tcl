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
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
remove_fillers
# Guides of every net from a fresh global route, before the incremental one.
# It was added for route-6, where repair_design stopped with RSZ-0074 on
# net5875 ("found route to 1 pins, expected 2") on the stored guides. The
# fresh route did not remove that stop; its cause is not known. The
# fallback to placement estimates in eco_route.tcl handles it.
set_global_routing_layer_adjustment M2-M7 0.25
source [file join [file dirname [info script]] route_layers.tcl]
global_route -congestion_iterations 30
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
# pins, and the extraction stays a fair estimate. The swap still takes the
# wires off the cell's nets (route-10's second round: 15 cells swapped, 43
# nets left without wires and open at sign-off), so those nets are routed
# again. When no sink moved, no scan buffer was added, and setup repair by
# Vt alone leaves setup and hold met and no slew, capacitance or fanout
# violation, the round routes only the nets of the swapped cells and their
# neighbours (eco_route.tcl with ::eco_route_only set). Otherwise the full
# repair follows, from the Vt round's result.
set eco_vt_only 0
set ::eco_route_only 0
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
  set swapped 0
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
      incr swapped
    }
  }
  if { $swapped == 0 } {
    utl::info FLW 1045 "ECO: no cell took another Vt; no net is routed again."
    global_route -end_incremental
  } else {
    utl::info FLW 1045 "ECO: $swapped cells took another Vt; no cell moved or was added; their nets are routed again."
    set ::eco_route_only 1
    source [file join [file dirname [info script]] eco_route.tcl]
  }
} else {
  source [file join [file dirname [info script]] eco_route.tcl]
}

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------
eco_finish
