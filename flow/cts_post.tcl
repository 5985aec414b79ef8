# ----------------------------------------------------------------------------
# cts_post.tcl : SRAM clocks onto the register tree, timing repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Leaf nets of a clock
# ----------------------------------------------------------------------------
# Walks down from a clock net through the tree's buffers and inverters, not
# through clock gates, and returns the leaf nets of the same polarity with
# their driver's location.
proc clock_leaves { root } {
  set leaves {}
  set queue  [list [list $root 0]]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue item]
    lassign $item net inverted
    set children {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|INV|CKINV)} $master] } {
        set output [$inst findITerm Y]
        if { $output ne "NULL" && [$output getNet] ne "NULL" } {
          set flip [expr {[string match *INV* $master] ? !$inverted : $inverted}]
          lappend children [list [$output getNet] $flip]
        }
      }
    }
    if { [llength $children] == 0 } {
      if { !$inverted } {
        lappend leaves $net
      }
    } else {
      lappend queue {*}$children
    }
  }
  return $leaves
}

# The flop clock pins on a net, with their locations
proc flop_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] &&
         ![string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      lassign [$iterm getAvgXY] found x y
      if { $found } {
        lappend sinks [list $x $y]
      }
    }
  }
  return $sinks
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# Each SRAM is clocked near the level of the flops nearest to its clock
# pin. The leaf buffer of those flops is copied, and the copy drives the
# SRAM's clock pin alone, since the pin (25 fF) would slow the whole leaf.
set dbu     [$block getDefUnits]
set counter 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name net_name
  set inst  [$block findInst $inst_name]
  set root  [$block findNet $net_name]
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y

  set best ""
  set best_distance 0
  foreach leaf [clock_leaves $root] {
    foreach sink [flop_sinks $leaf] {
      lassign $sink x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if { $best eq "" || $distance < $best_distance } {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if { $best eq "" } {
    utl::error FLW 963 "No leaf of $net_name clocks a flop, for SRAM $inst_name."
  }

  # The copy is driven one level above the leaf buffer's parent, and stands
  # halfway between that parent and the SRAM pin. The pins sit at the top
  # of the 84 um tall macros: on the leaf's own parent net the copy ran
  # 390 ps at the backpointer SRAMs (run cts-5's trial, before balance),
  # and 356 ps one level up (runs/cts-5.rst).
  set leaf_driver ""
  foreach driver_term [$best getITerms] {
    if { [$driver_term isOutputSignal] } {
      set leaf_driver [$driver_term getInst]
    }
  }
  if { $leaf_driver eq "" || ![regexp {^BUF} [[$leaf_driver getMaster] getName]] } {
    $iterm connect $best
    set driven_by [$best getName]
  } else {
    set parent [[$leaf_driver findITerm A] getNet]
    set above  ""
    foreach driver_term [$parent getITerms] {
      if { [$driver_term isOutputSignal] } {
        set above [$driver_term getInst]
      }
    }
    if { $above ne "" && [regexp {^BUF} [[$above getMaster] getName]] } {
      set source [[$above findITerm A] getNet]
      lassign [$above getLocation] from_x from_y
    } else {
      set source $parent
      lassign [$leaf_driver getLocation] from_x from_y
    }
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] sram_clock_buffer_$counter]
    set net    [odb::dbNet_create $block sram_clock_$counter]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {($from_x + $pin_x) / 2}] [expr {($from_y + $pin_y) / 2}]
    $buffer setPlacementStatus PLACED
    set driven_by "[$buffer getName] from [$source getName]"
    incr counter
  }
  utl::info FLW 964 [format "SRAM %s on %s, nearest flop %.1f um away." $inst_name $driven_by \
    [expr {$best_distance / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Trunk wires
# ----------------------------------------------------------------------------
# A clock net that drives only tree cells (buffers, inverters and clock
# gates) is a trunk or branch; leaf nets drive registers and SRAMs. Trunks
# get double spacing on M4 to M7, which keeps neighbours' coupling off
# them. They keep the layers' default width. M1 to M5 allow rectangles only
# (LEF58_RECTONLY): with double width on M4 and M5, run route-4's detailed
# routing kept 468 Rect Only violations after ten iterations
# (runs/route-4.rst). M6 and M7 allow only the widths of their width table
# (LEF58_WIDTHTABLE 0.032, 0.16, 0.288, 0.416, 0.544 um): route-5's double
# width of 0.064 um gave sign-off's M6.W.3 and M7.W.3 markers
# (runs/route-5.rst).
create_ndr -name clock_trunk -spacing {M4:M7 *2}
set trunk_count 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set loads 0
  set trunk 1
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    incr loads
    if { ![regexp {^(BUF|INV|CKINV|ICG)} [[[$iterm getInst] getMaster] getName]] } {
      set trunk 0
      break
    }
  }
  if { $trunk && $loads > 0 } {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_count
  }
}
utl::info FLW 1024 "Clock trunk rule on $trunk_count nets."

# ----------------------------------------------------------------------------
# Balance on global routes
# ----------------------------------------------------------------------------
# The tree builder's delay chains and gated branches leave 130 ps of skew;
# the balancing script brings the tree to the plan's limits. It times the
# tree on a trial global route of every net (the flow's layers and the
# platform's layer adjustment), so that the limits hold for the routes
# and not only for the wire estimate the tree was built on.
set_global_routing_layer_adjustment M2-M7 0.25
source [file join [file dirname [info script]] route_layers.tcl]
set ::balance_parasitics [expr {[info exists ::env(CTS_BALANCE_PARASITICS)] ? $::env(CTS_BALANCE_PARASITICS) : "global_route"}]
source [file join [file dirname [info script]] clock_balance.tcl]

# ----------------------------------------------------------------------------
# Scan chains again, by the tree
# ----------------------------------------------------------------------------
# The chains stitched after global placement join flops under different
# clock gates, so each such SI pin is a hold path across real skew. They
# are stitched again here, down the built tree, before the repair
# (flow/scan_restitch.tcl; runs/scan-1.rst).
source [file join [file dirname [info script]] scan_restitch.tcl]

# The port budgets follow the tree's mean arrival, so the constraints are
# read again now.
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. constraints bsd.sdc]
# Repair on the placement estimate with the signal RC fitted to global
# route. Repair on the trial route's parasitics stopped with EST-0104
# (inconsistent parasitics state) after the incremental routes of the
# balance (runs/cts-4.rst).
source [file join [file dirname [info script]] wire_rc.tcl]
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -min
