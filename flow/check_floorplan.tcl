# ----------------------------------------------------------------------------
# check_floorplan.tcl : placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

# Run from the project root with PLACED_ODB set. Exits 1 on any failure.

set placed_odb $::env(PLACED_ODB)
set results    [file dirname $placed_odb]
set flow_home  [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set work_home  [expr {[info exists ::env(WORK_HOME)] ? $::env(WORK_HOME) : "build/flow"}]

# Open items: a row "floorplan.NAME  reason" in signoff/pending turns that
# target's failure into OPEN. A row whose target passes fails.
set pending [dict create]
if { [file exists signoff/pending] } {
  set channel [open signoff/pending]
  foreach line [split [read $channel] "\n"] {
    if { [regexp {^floorplan\.(\S+)\s+(.*)$} $line -> name reason] } {
      dict set pending $name $reason
    }
  }
  close $channel
}

set failures 0
set targets  0
proc verdict { name ok text } {
  global failures targets pending
  incr targets
  if { $ok && [dict exists $pending $name] } {
    puts [format "FAIL  %-16s %s; remove its pending row" $name $text]
    incr failures
  } elseif { $ok } {
    puts [format "PASS  %-16s %s" $name $text]
  } elseif { [dict exists $pending $name] } {
    puts [format "OPEN  %-16s %s \[open: %s\]" $name $text [dict get $pending $name]]
  } else {
    puts [format "FAIL  %-16s %s" $name $text]
    incr failures
  }
}

# Flow settings as ORFS expands them
proc flow_setting { name } {
  global flow_home work_home
  set text [exec make -s -f $flow_home/Makefile DESIGN_CONFIG=flow/config.mk \
    WORK_HOME=$work_home print-$name]
  regexp "$name: (.*)" $text -> value
  return [string trim $value]
}

read_db $placed_odb
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um { value } {
  global dbu
  return [expr {$value / double($dbu)}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set aspect      [expr {$core_width / $core_height}]
verdict outline [expr {abs($aspect - 1.5) <= 0.01}] \
  [format "core %.2f x %.2f um, width to height %.3f (target 1.500 +/- 0.010)" \
    $core_width $core_height $aspect]

# ----------------------------------------------------------------------------
# Utilisation at the floorplan
# ----------------------------------------------------------------------------
# Synthesised cell area and macro area over the core area.
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $results/1_synth.odb
set start_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master     [$inst getMaster]
  set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilisation [expr {100.0 * $start_area / ($core_width * $core_height)}]
verdict utilisation [expr {abs($utilisation - 53.0) <= 1.0}] \
  [format "%.1f%% of %.0f um2 (target 53.0 +/- 1.0)" $utilisation [expr {$core_width * $core_height}]]

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
# West: the link. South: AHB, clocks, resets, scan and test. None elsewhere.
set misplaced {}
set counts    [dict create west 0 south 0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [regexp {^(cand_|res_)} $name] } {
    set side west
  } else {
    set side south
  }
  set box [$bterm getBBox]
  if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    lappend misplaced "$name unplaced"
  } elseif { $side eq "west" && [$box xMin] != [$die xMin] } {
    lappend misplaced "$name off the west edge"
  } elseif { $side eq "south" && [$box yMin] != [$die yMin] } {
    lappend misplaced "$name off the south edge"
  } else {
    dict incr counts $side
  }
}
verdict pin_sides [expr {![llength $misplaced]}] \
  "[dict get $counts west] west, [dict get $counts south] south; [llength $misplaced] misplaced [lrange $misplaced 0 4]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set min_layer [flow_setting MIN_ROUTING_LAYER]
set max_layer [flow_setting MAX_ROUTING_LAYER]
set tech      [[ord::get_db] getTech]
set top_level [[$tech findLayer M7] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > $top_level } {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
set layers_ok [expr {$max_layer eq "M7" && [[$tech findLayer $min_layer] getRoutingLevel] >= 1 && ![llength $high_pins]}]
verdict routing_layers $layers_ok \
  "signals $min_layer to $max_layer (target M1 to M7); [llength $high_pins] signal pins above M7"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Pins sit on the macro's left edge. Lanes pair up in mirrored columns whose
# pins face a shared channel: even lanes face east (arc R180, state MY), odd
# lanes west (arc MX, state R0). The arc SRAM sits over the state SRAM and is
# flipped, so that both clock pins meet at the column's middle.
set arc_rams   [dict create]
set state_rams [dict create]
set others     {}
set faults     {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set name [$inst getName]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend faults "$name not fixed"
  }
  if { [regexp {g_lane\\?\[(\d+)\\?\].*u_arc_ram} $name -> lane] } {
    dict set arc_rams $lane $inst
  } elseif { [regexp {g_lane\\?\[(\d+)\\?\].*u_state_ram} $name -> lane] } {
    dict set state_rams $lane $inst
  } else {
    lappend others $inst
  }
}

proc clock_pin_y { inst } {
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found x y
  return [um $y]
}

# Placement snaps a macro's pins onto the M4 tracks, which moves it by up
# to 0.1 um, so abutment and flushness are held to 0.2 um.
set snap [expr {round(0.2 * $dbu)}]

foreach lane [lsort -integer [dict keys $arc_rams]] {
  if { ![dict exists $state_rams $lane] } {
    lappend faults "lane $lane has no state SRAM"
    continue
  }
  set arc   [dict get $arc_rams $lane]
  set state [dict get $state_rams $lane]
  if { $lane % 2 == 0 } {
    set want {R180 MY}
  } else {
    set want {MX R0}
  }
  set have [list [$arc getOrient] [$state getOrient]]
  if { $have ne $want } {
    lappend faults "lane $lane arc/state $have, not $want"
  }
  if { [[$arc getBBox] xMin] != [[$state getBBox] xMin] } {
    lappend faults "lane $lane SRAMs not in one column"
  }
  if { abs([[$arc getBBox] yMin] - [[$state getBBox] yMax]) > $snap } {
    lappend faults "lane $lane arc SRAM not on the state SRAM"
  }
  if { abs([[$arc getBBox] yMax] - [$core yMax]) > $snap } {
    lappend faults "lane $lane not flush with the north core edge"
  }
  set gap [expr {abs([clock_pin_y $arc] - [clock_pin_y $state])}]
  if { $gap > 1.0 } {
    lappend faults [format "lane %d clock pins %.2f um apart" $lane $gap]
  }
}

# No macro is turned on its side.
foreach inst [concat [dict values $arc_rams] [dict values $state_rams] $others] {
  if { [$inst getOrient] ni {R0 R180 MX MY} } {
    lappend faults "[$inst getName] at [$inst getOrient]"
  }
}

set macro_count [expr {[dict size $arc_rams] + [dict size $state_rams] + [llength $others]}]
# The block is built with NUM_LANES = 6: 2 SRAMs a lane and 3 in the commit.
set lane_target  6
set macro_target [expr {2 * $lane_target + 3}]
verdict macros [expr {![llength $faults] && $macro_count == $macro_target && [dict size $arc_rams] == $lane_target}] \
  "$macro_count macros (target $macro_target), [dict size $arc_rams] lanes (target $lane_target); [llength $faults] faults [lrange $faults 0 4]"

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# No placement row within the flow's macro halo. Global placement may still
# overlap a halo, so the rows that legalisation uses are checked.
set halo_x   [expr {round([flow_setting MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y   [expr {round([flow_setting MACRO_ROWS_HALO_Y] * $dbu)}]
set keepouts {}
foreach inst [concat [dict values $arc_rams] [dict values $state_rams] $others] {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                         [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
set intruders {}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 } {
      lappend intruders [$row getName]
      break
    }
  }
}
verdict keepouts [expr {$halo_x > 0 && $halo_y > 0 && ![llength $intruders]}] \
  [format "halo %.2f x %.2f um; %d rows inside [lrange $intruders 0 2]" \
    [um $halo_x] [um $halo_y] [llength $intruders]]

# ----------------------------------------------------------------------------
# Lane regions
# ----------------------------------------------------------------------------
# One region a lane, a single box between the lane's SRAM column and its
# partner's, and every member of the lane's group in it. Buffers that the
# resizer adds in global placement join their lane's group at
# legalisation, so they are counted but not held to the box here.
set region_faults {}
set unjoined      0
set lane_groups   [dict create]
foreach group [$block getGroups] {
  if { [regexp {^lane(\d+)$} [$group getName] -> lane] } {
    dict set lane_groups $lane $group
  }
}
foreach lane [lsort -integer [dict keys $arc_rams]] {
  if { ![dict exists $lane_groups $lane] } {
    lappend region_faults "lane $lane has no region"
    continue
  }
  set region [[dict get $lane_groups $lane] getRegion]
  set boxes  [$region getBoundaries]
  if { [llength $boxes] != 1 } {
    lappend region_faults "lane $lane region has [llength $boxes] boxes"
    continue
  }
  set box [lindex $boxes 0]
  set arc [[dict get $arc_rams $lane] getBBox]
  set partner [expr {$lane % 2 == 0 ? $lane + 1 : $lane - 1}]
  if { [dict exists $arc_rams $partner] } {
    set other [[dict get $arc_rams $partner] getBBox]
    set channel_xmin [expr {min([$arc xMax], [$other xMax])}]
    set channel_xmax [expr {max([$arc xMin], [$other xMin])}]
  } else {
    set channel_xmin [$arc xMax]
    set channel_xmax [$core xMax]
  }
  if { [$box xMin] < $channel_xmin || [$box xMax] > $channel_xmax || [$box yMax] != [$core yMax] } {
    lappend region_faults "lane $lane region outside its channel"
  }
  set outside 0
  foreach inst [[dict get $lane_groups $lane] getInsts] {
    lassign [$inst getLocation] x y
    if { $x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax] } {
      incr outside
    }
  }
  if { $outside > 0 } {
    lappend region_faults "lane $lane has $outside members outside its region"
  }
  foreach inst [$block getInsts] {
    if { [$inst getGroup] eq "NULL" && [string match CORE* [[$inst getMaster] getType]] &&
         [regexp "^g_lane\\\\?\\\[$lane\\\\?\\\]" [$inst getName]] } {
      incr unjoined
    }
  }
}
verdict regions [expr {[dict size $lane_groups] == [dict size $arc_rams] && [dict size $arc_rams] > 0 && ![llength $region_faults]}] \
  "[dict size $lane_groups] lane regions for [dict size $arc_rams] lanes, $unjoined lane cells not yet in a group; [llength $region_faults] faults [lrange $region_faults 0 3]"

# ----------------------------------------------------------------------------
# Sorter region
# ----------------------------------------------------------------------------
# One box in the band, under the lane regions, its centre within 10 um of
# the middle of the lane row, holding every sorter and barrier-collector
# cell that global placement put in a group.
set sorter_faults {}
set sorter_group  [$block findGroup sorter]
set lane_bottom   [$core yMax]
set row_xmin      ""
set row_xmax      ""
dict for {lane group} $lane_groups {
  set lane_box    [lindex [[$group getRegion] getBoundaries] 0]
  set lane_bottom [expr {min($lane_bottom, [$lane_box yMin])}]
}
dict for {lane arc} $arc_rams {
  set arc_box  [$arc getBBox]
  set row_xmin [expr {$row_xmin eq "" ? [$arc_box xMin] : min($row_xmin, [$arc_box xMin])}]
  set row_xmax [expr {$row_xmax eq "" ? [$arc_box xMax] : max($row_xmax, [$arc_box xMax])}]
}
if { $sorter_group eq "NULL" } {
  lappend sorter_faults "no sorter region"
} else {
  set boxes [[$sorter_group getRegion] getBoundaries]
  if { [llength $boxes] != 1 } {
    lappend sorter_faults "sorter region has [llength $boxes] boxes"
  } else {
    set box [lindex $boxes 0]
    set centre_gap [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ($row_xmin + $row_xmax) / 2.0)}]
    if { $centre_gap > 10 * $dbu } {
      lappend sorter_faults [format "centre %.1f um off the lane row's middle" [um $centre_gap]]
    }
    if { [$box yMax] > $lane_bottom } {
      lappend sorter_faults "box reaches into the lane regions"
    }
    set outside 0
    set members 0
    foreach inst [$sorter_group getInsts] {
      incr members
      set name [$inst getName]
      if { ![string match u_sorter/* $name] && ![string match u_barrier/* $name] && [regexp {(^|[^\\])/} $name] } {
        lappend sorter_faults "$name is not a sorter or collector cell"
      }
      lassign [$inst getLocation] x y
      if { $x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax] } {
        incr outside
      }
    }
    if { $members == 0 } {
      lappend sorter_faults "sorter region has no members"
    }
    if { $outside > 0 } {
      lappend sorter_faults "$outside members outside the box"
    }
  }
}
verdict sorter_region [expr {![llength $sorter_faults]}] \
  "[llength $sorter_faults] faults [lrange $sorter_faults 0 3]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each scan_in reaches a scan_out through scan flops (SDF*) on one clock,
# through buffers and lockup latches where the stitcher put them. Every
# scan flop is on a chain, and no chain ends on a synchroniser's first stage.
proc pass_through { inst } {
  set master [[$inst getMaster] getName]
  if { [regexp {^(BUF|HB|DLL)} $master] } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        return [$iterm getNet]
      }
    }
  }
  return ""
}

# The scan flops (at their SI pin) and output ports that a net reaches,
# through every buffer on the way.
proc chain_loads { net } {
  set found {}
  set nets  [list $net]
  for {set depth 0} {[llength $nets] && $depth < 8} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if { [$bterm getIoType] eq "OUTPUT" } {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [[$iterm getMTerm] getName] eq "SI" } {
          lappend found [list flop [$iterm getInst]]
        } elseif { [set out [pass_through $inst]] ne "" } {
          lappend next $out
        }
      }
    }
    set nets $next
  }
  return $found
}

# The clock port behind a clock pin, through buffers, inverters and gates.
proc clock_root { iterm } {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if { $iterm eq "NULL" } {
      set iterm [$driver findITerm A]
    }
    if { $iterm eq "NULL" } {
      return ""
    }
  }
  return ""
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match SDF* $master] } {
    incr scan_flops
  } elseif { [string match DFF* $master] } {
    incr plain_flops
  }
}

set chains   0
set chained  0
set problems {}
set chain_lengths [dict create]
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if { ![string match scan_in* $port] } {
    continue
  }
  set loads  [chain_loads [$bterm getNet]]
  set clocks {}
  set last   ""
  set length 0
  while { [llength $loads] == 1 && [lindex $loads 0 0] eq "flop" && $length <= $scan_flops } {
    set flop [lindex $loads 0 1]
    incr length
    set clock [clock_root [$flop findITerm CLK]]
    if { $clock ni $clocks } {
      lappend clocks $clock
    }
    set last  $flop
    set out   [$flop findITerm QN]
    if { $out eq "NULL" } {
      set out [$flop findITerm Q]
    }
    set loads [chain_loads [$out getNet]]
  }
  if { $length == 0 } {
    lappend problems "$port not stitched"
  } elseif { [llength $loads] != 1 || ![string match scan_out* [lindex $loads 0 1]] } {
    lappend problems "$port stops after $length flops"
  } elseif { [llength $clocks] != 1 } {
    lappend problems "$port mixes clocks $clocks"
  } elseif { [string match *u_sync*stage1* [$last getName]] } {
    lappend problems "$port ends on [$last getName]"
  } else {
    incr chains
    incr chained $length
    dict lappend chain_lengths [lindex $clocks 0] $length
  }
}

# Fifteen chains on clk of equal length (one flop apart at most), one on hclk
set core_lengths [expr {[dict exists $chain_lengths clk] ? [dict get $chain_lengths clk] : {}}]
set ahb_lengths  [expr {[dict exists $chain_lengths hclk] ? [dict get $chain_lengths hclk] : {}}]
if { [llength $core_lengths] != 15 || [llength $ahb_lengths] != 1 } {
  lappend problems "[llength $core_lengths] chains on clk, [llength $ahb_lengths] on hclk"
} elseif { [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1 } {
  lappend problems "clk chains of $core_lengths flops"
}

# Every scan flop and clock gate takes its test enable from scan_en,
# through buffers only. After the tree stage's repair the enable reaches
# the far lanes through 20 buffers in series (cts-5's tree database), so
# the trace follows up to 64.
proc enable_port { net } {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}
set enable_faults 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match SDF* $master] || [string match ICG* $master] } {
    if { [enable_port [[$inst findITerm SE] getNet]] ne "scan_en" } {
      incr enable_faults
    }
  }
}
if { $enable_faults } {
  lappend problems "$enable_faults test enables not on scan_en"
}

set scan_ok [expr {![llength $problems] && $chains == 16 && $chained == $scan_flops && $plain_flops == 0}]
verdict scan_chains $scan_ok \
  "$chains chains (target 16: 15 clk of [lsort -integer -unique $core_lengths] flops, 1 hclk of $ahb_lengths), $chained of $scan_flops scan flops chained, $plain_flops flops without scan; [lrange $problems 0 3]"

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
if { $failures } {
  puts "FLOORPLAN CHECK FAIL: $failures of $targets targets missed"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
