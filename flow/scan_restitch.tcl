# ----------------------------------------------------------------------------
# scan_restitch.tcl : scan chains again after the clock tree, by leaf and arrival
# ----------------------------------------------------------------------------

# The chains of scan_stitch.tcl follow location alone. Neighbours then sit
# under different clock gates and leaf buffers, and each SI pin is a hold
# path across the tree's skew. This script stitches the chains again once
# the tree is built:
#   - a segment is the scan flops of one leaf net (the net at their CLK pins);
#   - segments follow the clock tree depth first, so that a link joins two
#     segments whose clock paths part as low in the tree as possible;
#   - at each tree net, its segment and branches run from the latest mean
#     clock arrival to the earliest, the nearest first among those within
#     the window below, at every corner of the session;
#   - a segment is entered at the flop nearest the previous one and walked
#     nearest flop first;
#   - the ordered flops are dealt into 15 chains on clk, of lengths that
#     differ by at most one, and one chain on hclk; each clk chain takes the
#     free pair of scan ports nearest to its ends;
#   - no chain ends on a synchroniser's first stage.
# Arrivals are the late rise arrivals at the CLK pins, at each corner, with
# propagated clocks and the parasitics current when the script is sourced.
#
# Sourced in the clock tree stage after the tree and the SRAM clock hookup,
# before the stage's timing repair. The scan-in buffers keep their place; a
# scan-out buffer moves to its chain's last flop and is legalised by the
# stage's detailed placement. Buffers and inverters left driving nothing
# (hold buffers of an earlier repair on the old links) are removed, and so
# are tie cells without loads.
#
# Environment: SCAN_ORDER_FILE, the order file (default
# REPORTS_DIR/3_scan_order.txt, the file of the stitch after placement,
# which the flush test reads); SCAN_RESTITCH_WINDOW_PS (default 10). The
# report 4_scan_restitch.rpt goes beside the order file.

namespace eval scan_restitch {
  variable core_chains 15
  variable ahb_chain   15
  variable window_ps   10
}

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------
# Clock port of a clock net, through clock gates, buffers and inverters
proc scan_restitch::clock_port { net } {
  set block [ord::get_db_block]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set parent [parent_net $net]
    if { $parent eq "" } {
      return ""
    }
    set net [$block findNet $parent]
  }
  return ""
}

# The driving instance of a net, or "" for a port or an undriven net
proc scan_restitch::driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# The scan flop whose QN reaches an SI net through buffers and inverters,
# or "" when the net comes from a scan-in buffer or a port.
proc scan_restitch::scan_source { net } {
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    set inst [driver $net]
    if { $inst eq "" || [string match scan_in_buffer_* [$inst getName]] } {
      return ""
    }
    set master [[$inst getMaster] getName]
    if { [string match SDF* $master] } {
      return $inst
    }
    if { ![regexp {^(BUF|HB|INV)} $master] } {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc scan_restitch::output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net   [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

proc scan_restitch::synchroniser_stage { inst } {
  return [regexp {(^|/)u_sync[^/]*/stage1} [$inst getName]]
}

proc scan_restitch::distance { x0 y0 x1 y1 } {
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# Late rise arrival at a clock pin, in ps, for each corner: {corner ps ...}.
# A path tag starts with its index and its corner.
proc scan_restitch::arrivals { name } {
  set pin [sta::find_pin $name/CLK]
  if { $pin eq "NULL" || $pin eq "" } {
    return {}
  }
  set found [dict create]
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { ![regexp {^\S+ (\S+) } [$path tag] -> corner] } {
      continue
    }
    set time [sta::time_sta_ui [$path arrival]]
    if { ![dict exists $found $corner] || $time > [dict get $found $corner] } {
      dict set found $corner $time
    }
  }
  $paths finish
  return $found
}

# ----------------------------------------------------------------------------
# Order of one clock domain
# ----------------------------------------------------------------------------
# Two scan flops under different leaf nets see the clock early at one and
# late at the other across every tree stage below the net where their
# clock paths part; only the common stages are credited back. Links are
# therefore kept low in the tree: the order runs depth first through it.
# At each tree net the items are its own flops (a segment) and the branches
# below it. An item's lag is its largest distance, over the corners, below
# the latest mean arrival of the items left at that corner. The next item is
# the nearest of those whose lag is within the window of the least lag, so
# that items run from late to early mean arrival, and a step rises by no
# more than the window plus the least lag, which is 0 while the corners
# agree on the latest item.

# Upstream clock net: through a buffer or inverter to its input, through a
# clock gate to its clock pin; "" at the root.
proc scan_restitch::parent_net { net } {
  set inst [driver $net]
  if { $inst eq "" } {
    return ""
  }
  set master [[$inst getMaster] getName]
  if { [string match ICG* $master] } {
    set net [[$inst findITerm CLK] getNet]
  } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
    set net [[$inst findITerm A] getNet]
  } else {
    return ""
  }
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Flops {{inst x y} ...} and arrival sums at each corner below a tree net
proc scan_restitch::below { name } {
  variable tree_children
  variable tree_own
  variable tree_below
  if { [dict exists $tree_below $name] } {
    return [dict get $tree_below $name]
  }
  set members {}
  set sums    {}
  set parts   {}
  if { [dict exists $tree_own $name] } {
    lappend parts [dict get $tree_own $name]
  }
  if { [dict exists $tree_children $name] } {
    foreach child [dict get $tree_children $name] {
      lappend parts [below $child]
    }
  }
  foreach part $parts {
    lassign $part part_members part_sums
    lappend members {*}$part_members
    if { [llength $sums] == 0 } {
      set sums $part_sums
    } else {
      set sums [lmap sum $sums add $part_sums { expr {$sum + $add} }]
    }
  }
  dict set tree_below $name [list $members $sums]
  return [list $members $sums]
}

# Appends a segment to the order, from the flop nearest the current point
proc scan_restitch::walk { members } {
  variable walk_order
  variable walk_x
  variable walk_y
  while { [llength $members] > 0 } {
    set nearest -1
    set nearest_distance 0
    set index 0
    foreach entry $members {
      set d [distance $walk_x $walk_y [lindex $entry 1] [lindex $entry 2]]
      if { $nearest < 0 || $d < $nearest_distance } {
        set nearest $index
        set nearest_distance $d
      }
      incr index
    }
    set entry   [lindex $members $nearest]
    set members [lreplace $members $nearest $nearest]
    lappend walk_order [lindex $entry 0]
    set walk_x [lindex $entry 1]
    set walk_y [lindex $entry 2]
  }
}

# Visits a list of items {kind name}: kind "own" is the segment of the net
# name, kind "node" the branch below it.
proc scan_restitch::visit { items } {
  variable tree_own
  variable tree_children
  variable walk_x
  variable walk_y
  variable window
  variable worst_lag

  # Members and mean arrivals of each item
  set left {}
  foreach item $items {
    lassign $item kind name
    lassign [expr {$kind eq "own" ? [dict get $tree_own $name] : [below $name]}] members sums
    set count [llength $members]
    lappend left [list $kind $name $members [lmap sum $sums { expr {$sum / $count} }]]
  }

  while { [llength $left] > 0 } {
    set tops [lindex $left 0 3]
    foreach item $left {
      set tops [lmap top $tops arrival [lindex $item 3] { expr {max($top, $arrival)} }]
    }
    set lags {}
    foreach item $left {
      set lag 0.0
      foreach top $tops arrival [lindex $item 3] {
        set lag [expr {max($lag, $top - $arrival)}]
      }
      lappend lags $lag
    }
    set least [tcl::mathfunc::min {*}$lags]
    set worst_lag [expr {max($worst_lag, $least)}]

    set best -1
    set best_distance 0
    set index 0
    foreach item $left lag $lags {
      if { $lag <= $least + $window } {
        foreach entry [lindex $item 2] {
          set d [distance $walk_x $walk_y [lindex $entry 1] [lindex $entry 2]]
          if { $best < 0 || $d < $best_distance } {
            set best $index
            set best_distance $d
          }
        }
      }
      incr index
    }
    lassign [lindex $left $best] kind name members
    set left [lreplace $left $best $best]
    if { $kind eq "own" } {
      walk $members
    } else {
      set inner {}
      if { [dict exists $tree_own $name] } {
        lappend inner [list own $name]
      }
      if { [dict exists $tree_children $name] } {
        foreach child [dict get $tree_children $name] {
          lappend inner [list node $child]
        }
      }
      visit $inner
    }
  }
}

# groups: {leaf {mean ps at each corner} {{inst x y} ...}}. Returns the
# flops in order and the largest least lag met on the way.
proc scan_restitch::order { groups start_x start_y window_ps } {
  variable tree_children [dict create]
  variable tree_own      [dict create]
  variable tree_below    [dict create]
  variable walk_order    {}
  variable walk_x        $start_x
  variable walk_y        $start_y
  variable window        $window_ps
  variable worst_lag     0.0
  set block  [ord::get_db_block]
  set linked [dict create]
  set roots  {}
  foreach group $groups {
    lassign $group name means members
    set count [llength $members]
    dict set tree_own $name [list $members [lmap mean $means { expr {$mean * $count} }]]
    set child $name
    for { set depth 0 } { $depth < 64 && ![dict exists $linked $child] } { incr depth } {
      dict set linked $child 1
      set parent [parent_net [$block findNet $child]]
      if { $parent eq "" } {
        lappend roots [list node $child]
        break
      }
      dict lappend tree_children $parent $child
      set child $parent
    }
  }
  visit $roots
  return [list $walk_order $worst_lag]
}

# A chain must not end on a synchroniser's first stage, because the scan
# output would then sample an asynchronous input directly. The last flop
# changes place with the nearest earlier flop that is no such stage.
proc scan_restitch::move_end_off_synchroniser { chain } {
  set last [expr {[llength $chain] - 1}]
  for { set index $last } { $index >= 0 } { incr index -1 } {
    if { ![synchroniser_stage [lindex $chain $index]] } {
      break
    }
  }
  if { $index >= 0 && $index != $last } {
    set swap  [lindex $chain $index]
    set chain [lreplace $chain $index $index [lindex $chain $last]]
    set chain [lreplace $chain $last $last $swap]
  }
  return $chain
}

# ----------------------------------------------------------------------------
# Link figures
# ----------------------------------------------------------------------------
# links: {launch capture ...}. Returns {count across-leaf length-um
# {over-25 over-50 over-100} longest-um {largest rise at each corner}}.
proc scan_restitch::link_figures { links leaf_of place_of arrival_of corners dbu } {
  set count  0
  set across 0
  set total  0
  set over   {0 0 0}
  set longest 0
  set rises  [lmap corner $corners { expr {-1e9} }]
  foreach {launch capture} $links {
    incr count
    if { [dict get $leaf_of $launch] ne [dict get $leaf_of $capture] } {
      incr across
    }
    set d [distance {*}[dict get $place_of $launch] {*}[dict get $place_of $capture]]
    incr total $d
    set longest [expr {max($longest, $d)}]
    set index 0
    foreach limit {25 50 100} {
      if { $d > $limit * $dbu } {
        lset over $index [expr {[lindex $over $index] + 1}]
      }
      incr index
    }
    set rises [lmap rise $rises early [dict get $arrival_of $launch] late [dict get $arrival_of $capture] {
      expr {max($rise, $late - $early)}
    }]
  }
  return [list $count $across [expr {$total / double($dbu)}] $over [expr {$longest / double($dbu)}] $rises]
}

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
proc scan_restitch::run {} {
  variable core_chains
  variable ahb_chain
  variable window_ps
  set started [clock milliseconds]
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  if { [info exists ::env(SCAN_RESTITCH_WINDOW_PS)] && $::env(SCAN_RESTITCH_WINDOW_PS) ne "" } {
    set window_ps $::env(SCAN_RESTITCH_WINDOW_PS)
  }
  if { [info exists ::env(SCAN_ORDER_FILE)] && $::env(SCAN_ORDER_FILE) ne "" } {
    set order_file $::env(SCAN_ORDER_FILE)
  } else {
    set order_file $::env(REPORTS_DIR)/3_scan_order.txt
  }
  set report_file [file join [file dirname $order_file] 4_scan_restitch.rpt]

  # --------------------------------------------------------------------------
  # Timing: propagated clocks, arrivals in ps
  # --------------------------------------------------------------------------
  if { abs([sta::time_ui_sta 1] - 1e-12) > 1e-15 } {
    utl::error FLW 1072 "Time unit is not 1 ps."
  }
  set clocks [all_clocks]
  if { [llength $clocks] == 0 } {
    utl::error FLW 1072 "No clocks are defined; the constraints must be read first."
  }
  set propagated 0
  foreach clock $clocks {
    if { ![$clock is_propagated] } {
      set_propagated_clock $clock
      incr propagated
    }
  }
  if { $propagated > 0 } {
    utl::info FLW 1073 "Clock propagation set on $propagated clocks."
  }
  # A full timing update, so that the arrivals below are current
  sta::worst_slack_cmd max

  # --------------------------------------------------------------------------
  # Scan ports and their buffers
  # --------------------------------------------------------------------------
  set ports {}
  for { set index 0 } { $index <= $ahb_chain } { incr index } {
    set in_buffer  [$block findInst scan_in_buffer_$index]
    set out_buffer [$block findInst scan_out_buffer_$index]
    set out_port   [$block findBTerm scan_out\[$index\]]
    if { $in_buffer eq "NULL" || $out_buffer eq "NULL" || $out_port eq "NULL" } {
      utl::error FLW 1074 "Chain $index lacks its scan-in buffer, scan-out buffer or scan_out port."
    }
    set in_net [[$in_buffer findITerm Y] getNet]
    if { $in_net eq "NULL" } {
      utl::error FLW 1074 "Scan-in buffer of chain $index drives no net."
    }
    lassign [$in_buffer getLocation] in_x in_y
    set out_box [$out_port getBBox]
    lappend ports [list $in_net $out_buffer $in_x $in_y [$out_box xMin] [$out_box yMin]]
  }

  # --------------------------------------------------------------------------
  # Scan flops: clock, leaf, arrivals, location
  # --------------------------------------------------------------------------
  set flops      {}
  set corners    {}
  set leaf_of    [dict create]
  set place_of   [dict create]
  set arrival_of [dict create]
  set leaves     [dict create]
  foreach inst [$block getInsts] {
    if { ![string match SDF* [[$inst getMaster] getName]] } {
      continue
    }
    set name [$inst getName]
    set leaf [[$inst findITerm CLK] getNet]
    if { $leaf eq "NULL" } {
      utl::error FLW 1075 "Scan flop $name has no clock net."
    }
    set port [clock_port $leaf]
    if { $port ni {clk hclk} } {
      utl::error FLW 1075 "Scan flop $name has no clock from clk or hclk ($port)."
    }
    set found [arrivals $name]
    if { [llength $corners] == 0 } {
      set corners [lsort [dict keys $found]]
    }
    if { [llength $corners] == 0 || [lsort [dict keys $found]] ne $corners } {
      utl::error FLW 1076 "Scan flop $name has clock arrivals at corners {[dict keys $found]}, not at {$corners}."
    }
    set times [lmap corner $corners { dict get $found $corner }]
    lassign [$inst getLocation] x y
    lappend flops $inst
    dict set leaf_of    $inst [$leaf getName]
    dict set place_of   $inst [list $x $y]
    dict set arrival_of $inst $times
    dict lappend leaves [list $port [$leaf getName]] [list $inst $x $y]
  }

  # Segments by clock: {leaf {mean ps at each corner} {{inst x y} ...}}
  set groups [dict create clk {} hclk {}]
  dict for {key members} $leaves {
    lassign $key port leaf
    set sums [lmap corner $corners { expr {0.0} }]
    foreach entry $members {
      set sums [lmap sum $sums time [dict get $arrival_of [lindex $entry 0]] { expr {$sum + $time} }]
    }
    set means [lmap sum $sums { expr {$sum / [llength $members]} }]
    dict lappend groups $port [list $leaf $means $members]
  }

  # Links before: each SI pin to the scan flop behind it
  set links_before {}
  foreach inst $flops {
    set source [scan_source [[$inst findITerm SI] getNet]]
    if { $source ne "" } {
      lappend links_before $source $inst
    }
  }

  # --------------------------------------------------------------------------
  # Order and deal
  # --------------------------------------------------------------------------
  set core    [$block getCoreArea]
  set start_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set start_y [$core yMin]
  lassign [order [dict get $groups clk]  $start_x $start_y $window_ps] core_order core_lag
  lassign [order [dict get $groups hclk] $start_x $start_y $window_ps] ahb_order  ahb_lag
  set parts {}
  set total [llength $core_order]
  for { set part 0 } { $part < $core_chains } { incr part } {
    set first [expr {$part * $total / $core_chains}]
    set last  [expr {($part + 1) * $total / $core_chains - 1}]
    lappend parts [move_end_off_synchroniser [lrange $core_order $first $last]]
  }

  # Each clk chain takes the free pair of scan ports nearest to its ends.
  set pairs {}
  for { set part 0 } { $part < $core_chains } { incr part } {
    set head [dict get $place_of [lindex $parts $part 0]]
    set tail [dict get $place_of [lindex $parts $part end]]
    for { set index 0 } { $index < $core_chains } { incr index } {
      lassign [lindex $ports $index] - - in_x in_y out_x out_y
      lappend pairs [list $part $index [expr {[distance $in_x $in_y {*}$head] + [distance {*}$tail $out_x $out_y]}]]
    }
  }
  set chains [lrepeat [expr {$core_chains + 1}] {}]
  set taken  [dict create]
  foreach pair [lsort -integer -index 2 $pairs] {
    lassign $pair part index
    if { [dict exists $taken part,$part] || [dict exists $taken port,$index] } {
      continue
    }
    dict set taken part,$part 1
    dict set taken port,$index 1
    lset chains $index [lindex $parts $part]
  }
  lset chains $ahb_chain [move_end_off_synchroniser $ahb_order]

  # --------------------------------------------------------------------------
  # Re-wire
  # --------------------------------------------------------------------------
  # Every SI pin and scan-out buffer input is released first, then wired
  # in chain order. The nets given up are kept for the clean-up below.
  set released [dict create]
  foreach inst $flops {
    set si  [$inst findITerm SI]
    set net [$si getNet]
    if { $net ne "NULL" } {
      dict set released [$net getName] 1
      $si disconnect
    }
  }
  foreach port $ports {
    set a   [[lindex $port 1] findITerm A]
    set net [$a getNet]
    if { $net ne "NULL" } {
      dict set released [$net getName] 1
      $a disconnect
    }
  }

  set links_after {}
  set index 0
  foreach chain $chains {
    lassign [lindex $ports $index] previous out_buffer
    set previous_inst ""
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      if { $previous_inst ne "" } {
        lappend links_after $previous_inst $inst
      }
      set previous      [output_net $inst QN]
      set previous_inst $inst
    }
    [$out_buffer findITerm A] connect $previous
    # An earlier legalisation may have put the buffer in a region's group,
    # which would pull it back; membership is decided again at its new place.
    if { [$out_buffer getGroup] ne "NULL" } {
      [$out_buffer getGroup] removeInst $out_buffer
    }
    $out_buffer setLocation {*}[dict get $place_of $previous_inst]
    $out_buffer setPlacementStatus PLACED
    incr index
  }

  # --------------------------------------------------------------------------
  # Clean-up
  # --------------------------------------------------------------------------
  # A released net without loads goes, with the buffer or inverter that
  # drives it; that cell's input net is looked at in turn.
  set removed_cells 0
  set removed_nets  0
  set work [dict keys $released]
  while { [llength $work] > 0 } {
    set work [lassign $work name]
    set net  [$block findNet $name]
    if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set loads   0
    set drivers {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads > 0 } {
      continue
    }
    set keep 0
    foreach inst $drivers {
      if { ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [string match scan_in_buffer_* [$inst getName]] } {
        set keep 1
      }
    }
    if { $keep } {
      continue
    }
    foreach inst $drivers {
      set input [$inst findITerm A]
      if { $input ne "NULL" && [$input getNet] ne "NULL" } {
        lappend work [[$input getNet] getName]
      }
      odb::dbInst_destroy $inst
      incr removed_cells
    }
    odb::dbNet_destroy $net
    incr removed_nets
  }

  # Tie cells without loads. The scan swap tied SI and SE low and the stitch
  # after placement released those pins, but its clean-up misses the ties:
  # sourced inside a procedure, it reads a local list while its release
  # procedure fills the global one. A written netlist then declares each
  # such tie and its net under one name, which a Verilog reader refuses.
  set removed_ties 0
  foreach inst [$block getInsts] {
    if { ![string match TIE* [[$inst getMaster] getName]] } {
      continue
    }
    set nets {}
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isOutputSignal] || $net eq "NULL" } {
        continue
      }
      lappend nets $net
      if { [llength [$net getBTerms]] > 0 } {
        incr loads
      }
      foreach other [$net getITerms] {
        if { [$other isInputSignal] } {
          incr loads
        }
      }
    }
    if { $loads == 0 } {
      odb::dbInst_destroy $inst
      foreach net $nets {
        odb::dbNet_destroy $net
      }
      incr removed_ties
    }
  }

  # --------------------------------------------------------------------------
  # Order file
  # --------------------------------------------------------------------------
  file mkdir [file dirname $order_file]
  set out [open $order_file w]
  set index 0
  foreach chain $chains {
    set position 0
    foreach inst $chain {
      puts $out "$index $position [$inst getName]"
      incr position
    }
    incr index
  }
  close $out

  # --------------------------------------------------------------------------
  # Report
  # --------------------------------------------------------------------------
  set lengths  [lmap chain [lrange $chains 0 [expr {$core_chains - 1}]] { llength $chain }]
  set longest  [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set seconds  [expr {([clock milliseconds] - $started) / 1000.0}]
  set um       [expr {double($dbu)}]

  set out [open $report_file w]
  puts $out "Scan chains stitched again after the clock tree. Arrivals: late, rise, at the"
  puts $out "CLK pin, in ps, at corner [lindex $corners 0]. Wires: Manhattan, flop origin to origin."
  puts $out ""
  puts $out [format "%-5s %-5s %6s %8s %8s %6s %6s  %s" chain clock flops arrival arrival "in" "out" "first .. last"]
  puts $out [format "%-5s %-5s %6s %8s %8s %6s %6s" "" "" "" "first" "last" "um" "um"]
  set index 0
  foreach chain $chains {
    set clock [expr {$index == $ahb_chain ? "hclk" : "clk"}]
    set head  [lindex $chain 0]
    set tail  [lindex $chain end]
    lassign [lindex $ports $index] - - in_x in_y out_x out_y
    puts $out [format "%-5d %-5s %6d %8.1f %8.1f %6.0f %6.0f  %s .. %s" $index $clock [llength $chain] \
      [lindex [dict get $arrival_of $head] 0] [lindex [dict get $arrival_of $tail] 0] \
      [expr {[distance $in_x $in_y {*}[dict get $place_of $head]] / $um}] \
      [expr {[distance {*}[dict get $place_of $tail] $out_x $out_y] / $um}] \
      [$head getName] [$tail getName]]
    incr index
  }
  puts $out ""
  puts $out [format "Leaf nets: %d on clk, %d on hclk. Window %s ps; least lag at most %.1f ps on clk, %.1f ps on hclk." \
    [llength [dict get $groups clk]] [llength [dict get $groups hclk]] $window_ps $core_lag $ahb_lag]
  puts $out [format "Chains: 15 on clk of %d to %d flops, 1 on hclk of %d flops." \
    $shortest $longest [llength [lindex $chains $ahb_chain]]]
  puts $out ""
  puts $out [format "%-7s %6s %8s %9s %7s %7s %8s %8s  %s" "links" "count" "across" "wire" ">25um" ">50um" ">100um" "longest" \
    "largest arrival rise, capture less launch, ps"]
  foreach when {before after} {
    lassign [link_figures [set links_$when] $leaf_of $place_of $arrival_of $corners $dbu] \
      count across total over far rises
    puts $out [format "%-7s %6d %8d %6.0f um %7d %7d %8d %5.0f um  %s" $when $count $across $total {*}$over $far \
      [join [lmap corner $corners rise $rises { format "%s %.1f" $corner $rise }] ", "]]
    set across_$when $across
  }
  puts $out ""
  puts $out [format "Removed: %d buffers and inverters, %d nets, %d tie cells without loads. Run time %.1f s." \
    $removed_cells $removed_nets $removed_ties $seconds]
  close $out

  utl::info FLW 1079 [format "Scan restitch: 15 chains on clk of %d to %d flops, 1 on hclk of %d; SI links across leaf nets %d before, %d after; %d buffers and inverters, %d ties removed; %.1f s." \
    $shortest $longest [llength [lindex $chains $ahb_chain]] $across_before $across_after $removed_cells $removed_ties $seconds]
}

scan_restitch::run
