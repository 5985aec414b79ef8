# ----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains by location after global placement
# ----------------------------------------------------------------------------

# Fifteen chains on clk and one on hclk. The scan flops came in at the
# floorplan with SI and SE tied low. SDFH has only QN, so every stage
# inverts.
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

set core_chains 15
set ahb_chain   15

# ----------------------------------------------------------------------------
# Clock domain of a clock net
# ----------------------------------------------------------------------------
# Walks back through clock gates, buffers and inverters to the clock port.
proc clock_port { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
    if { $net eq "NULL" } {
      return ""
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------
set core_flops {}
set ahb_flops  {}
set gates      {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match ICG* $master] } {
    lappend gates $inst
    continue
  }
  if { ![string match SDFH* $master] } {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  set entry [list $inst $x $y]
  switch -- $port {
    clk     { lappend core_flops $entry }
    hclk    { lappend ahb_flops $entry }
    default { utl::error FLW 941 "Scan flop [$inst getName] has no clock from a port ($port)." }
  }
}
utl::info FLW 942 "Scan flops: [llength $core_flops] on clk, [llength $ahb_flops] on hclk."

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# A strip of flops is walked north along its west half and back south along
# its east half, so that both ends lie near the scan pins on the south edge.
proc strip_order { entries } {
  set by_x   [lsort -integer -index 1 $entries]
  set half   [expr {([llength $by_x] + 1) / 2}]
  set west   [lsort -integer -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east   [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap entry [concat $west $east] { lindex $entry 0 }]
}

# A chain must not end on a synchroniser's first stage, because the scan
# output would then sample an asynchronous input directly.
proc synchroniser_stage { inst } {
  return [regexp {(^|/)u_sync[^/]*/stage1} [$inst getName]]
}

proc move_end_off_synchroniser { chain } {
  set last [expr {[llength $chain] - 1}]
  for { set index $last } { $index >= 0 } { incr index -1 } {
    if { ![synchroniser_stage [lindex $chain $index]] } {
      break
    }
  }
  if { $index < 0 } {
    utl::error FLW 943 "Scan chain holds only synchroniser stages."
  }
  if { $index != $last } {
    set swap  [lindex $chain $index]
    set chain [lreplace $chain $index $index [lindex $chain $last]]
    set chain [lreplace $chain $last $last $swap]
  }
  return $chain
}

# Core flops go into vertical strips of equal count, west to east.
set chains {}
set sorted [lsort -integer -index 1 $core_flops]
set total  [llength $sorted]
set start  0
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  set end [expr {($chain + 1) * $total / $core_chains}]
  lappend chains [move_end_off_synchroniser [strip_order [lrange $sorted $start [expr {$end - 1}]]]]
  set start $end
}
lappend chains [move_end_off_synchroniser [strip_order $ahb_flops]]

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------
proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net   [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

proc port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 944 "Port $name is missing."
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Ties whose pins are given up here are removed once they drive nothing.
set ::old_ties [dict create]
proc release { iterm } {
  set net [$iterm getNet]
  if { $net ne "NULL" } {
    dict set ::old_ties [$net getName] $net
    $iterm disconnect
  }
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# The port's input buffer drives the enables, when there is one.
set enable_net [port_net scan_en]
set enable_loads {}
foreach iterm [$enable_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend enable_loads $iterm
  }
}
if { [llength $enable_loads] == 1 } {
  set buffer [[lindex $enable_loads 0] getInst]
  if { [regexp {^BUF} [[$buffer getMaster] getName]] } {
    set enable_net [output_net $buffer Y]
  }
}

foreach gate $gates {
  set iterm [$gate findITerm SE]
  release $iterm
  $iterm connect $enable_net
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
set out_master [$db findMaster BUFx2_ASAP7_75t_R]
set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
puts $report [format "%-6s %-5s %7s  %s" chain clock length "first .. last"]

set index 0
foreach chain $chains {
  # The scan input enters through a buffer beside its pin, so that the
  # port meets a buffer and not the first flop.
  set in_net   [port_net scan_in\[$index\]]
  set in_box   [[$block findBTerm scan_in\[$index\]] getBBox]
  set buffer   [odb::dbInst_create $block $out_master scan_in_buffer_$index]
  set net      [odb::dbNet_create $block scan_in_$index]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [$in_box xMin] [expr {[[$block getCoreArea] yMin] + 1080}]
  $buffer setPlacementStatus PLACED

  set previous $net
  foreach inst $chain {
    set si [$inst findITerm SI]
    set se [$inst findITerm SE]
    release $si
    release $se
    $si connect $previous
    $se connect $enable_net
    set previous [output_net $inst QN]
  }

  # The last stage drives the scan output through a buffer of its own, so
  # that the port's wire does not load the functional net.
  set last   [lindex $chain end]
  set bterm  [$block findBTerm scan_out\[$index\]]
  set tie    [$bterm getNet]
  if { $tie ne "NULL" } {
    dict set ::old_ties [$tie getName] $tie
    $bterm disconnect
  }
  set buffer [odb::dbInst_create $block $out_master scan_out_buffer_$index]
  set net    [odb::dbNet_create $block scan_out_$index]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $net
  $bterm connect $net
  lassign [$last getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set clock [expr {$index == $ahb_chain ? "hclk" : "clk"}]
  puts $report [format "%-6d %-5s %7d  %s .. %s" $index $clock [llength $chain] \
    [[lindex $chain 0] getName] [$last getName]]
  incr index
}

# Chain order, one flop a line, for the flush test
set order [open $::env(REPORTS_DIR)/3_scan_order.txt w]
set index 0
foreach chain $chains {
  set position 0
  foreach inst $chain {
    puts $order "$index $position [$inst getName]"
    incr position
  }
  incr index
}
close $order

# ----------------------------------------------------------------------------
# Ties left without loads
# ----------------------------------------------------------------------------
set removed 0
dict for {name net} $::old_ties {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads > 0 || [llength [$net getBTerms]] > 0 } {
    continue
  }
  foreach driver $drivers {
    if { [string match TIE* [[$driver getMaster] getName]] } {
      odb::dbInst_destroy $driver
      incr removed
    }
  }
  odb::dbNet_destroy $net
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
set lengths [lmap chain [lrange $chains 0 [expr {$core_chains - 1}]] { llength $chain }]
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts $report [format "clk chains: %d to %d flops; hclk chain: %d flops; %d ties removed" \
  $shortest $longest [llength [lindex $chains $ahb_chain]] $removed]
close $report
if { $longest - $shortest > 1 } {
  utl::error FLW 945 "Scan chains on clk differ by [expr {$longest - $shortest}] flops."
}
utl::info FLW 946 "Scan chains: 15 on clk of $shortest to $longest flops, 1 on hclk of [llength [lindex $chains $ahb_chain]]; $removed ties removed."
