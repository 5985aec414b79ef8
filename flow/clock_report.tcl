# ----------------------------------------------------------------------------
# clock_report.tcl : clock insertion, skew, hold buffers and SLVT share
# ----------------------------------------------------------------------------

# Run with CLOCK_ODB (database), CLOCK_OUT (output folder) and, after
# routing, CLOCK_SPEF. Exits 1 when a figure misses its limit.

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
set insertion_limit_ps  350
set skew_limit_ps       80
set hold_area_limit_pct 10
set slvt_limit_pct      28

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach name {CLOCK_ODB CLOCK_OUT FLOW_HOME} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    utl::error FLW 981 "$name is not set."
  }
}
if { ![file isfile $::env(CLOCK_ODB)] } {
  utl::error FLW 981 "Database $::env(CLOCK_ODB) not found."
}
set spef ""
if { [info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne "" } {
  set spef $::env(CLOCK_SPEF)
  if { ![file isfile $spef] } {
    utl::error FLW 981 "Parasitics $spef not found."
  }
}
file mkdir $::env(CLOCK_OUT)

set project  [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm     $platform/lib/NLDM

# ----------------------------------------------------------------------------
# SS libraries
# ----------------------------------------------------------------------------
# Standard cells first, so that their unit (ps) is the unit of every figure.
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [glob -nocomplain $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    if { [llength $files] != 1 } {
      utl::error FLW 982 "Expected one SS library for $group $vt, found [llength $files]."
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_liberty $nldm/$macro.lib
}
if { abs([sta::time_ui_sta 1] - 1e-12) > 1e-15 } {
  utl::error FLW 982 "Time unit is not 1 ps."
}

# ----------------------------------------------------------------------------
# Design, constraints and parasitics
# ----------------------------------------------------------------------------
read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]

# The flow's constraints: no sign-off mode, propagated clocks.
unset -nocomplain ::env(SIGNOFF_MODE)
set ::clock_tree_built 1
read_sdc $project/constraints/bsd.sdc
set_propagated_clock [all_clocks]

set global_routes [expr {[info exists ::env(CLOCK_GLOBAL_ROUTE)] && $::env(CLOCK_GLOBAL_ROUTE) eq "1"}]
if { $spef ne "" } {
  read_spef $spef
  set parasitics "read_spef [file normalize $spef]"
} elseif { $global_routes } {
  # A trial global route of every net, with the flow's layers and the
  # platform's layer adjustment, and the parasitics of its routes.
  source $platform/setRC.tcl
  set_global_routing_layer_adjustment M2-M7 0.25
  source $project/flow/route_layers.tcl
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
  set parasitics "estimate_parasitics -global_routing on a trial global route, platform layer RC"
} else {
  # Clock wires as the tree was built: trunks on M5 and M6.
  source $platform/setRC.tcl
  set_wire_rc -clock -layers {M5 M6}
  estimate_parasitics -placement
  set parasitics "estimate_parasitics -placement, platform layer RC, clock wires M5 and M6"
}

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------
# Standard cells are every cell but the macros and the physical-only cells
# (taps, end caps, fill, decap, antenna). Both shares below use this set.
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
set master_class [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if { [dict exists $master_class $name] } {
    continue
  }
  set type [$master getType]
  if { $type eq "BLOCK" } {
    set class macro
  } elseif { ![string match CORE* $type] || $type in $physical_types } {
    set class physical
  } elseif { [string match ICG* $name] } {
    set class gate
  } else {
    set class logic
  }
  set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
  if { $class ne "physical" && $lib_cell eq "" } {
    utl::error FLW 982 "Cell $name has no SS library view."
  }
  if { $class eq "logic" && [sta::LibertyCell_is_buffer $lib_cell] } {
    set class buffer
  } elseif { $class eq "logic" && [sta::LibertyCell_is_inverter $lib_cell] } {
    set class inverter
  }
  dict set master_class $name $class
}

proc class_of { inst } {
  return [dict get $::master_class [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Clock networks
# ----------------------------------------------------------------------------
# Walks from each clock port through buffers, inverters and clock gates, and
# counts them. A clock with sinks and no buffer or inverter has no tree.
set network [dict create]
set clock_drivers [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set counts [dict create buffer 0 inverter 0 gate 0]
  set queue {}
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if { $bterm ne "NULL" && [$bterm getNet] ne "NULL" } {
      lappend queue [$bterm getNet]
    }
  }
  set seen [dict create]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    if { [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      dict set clock_drivers [$bterm getName] [$net getName]
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        dict set clock_drivers [string map {\\ ""} $driver] [$net getName]
      }
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst  [$iterm getInst]
      set class [class_of $inst]
      if { $class ni {buffer inverter gate} } {
        continue
      }
      dict incr counts $class
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend queue [$output getNet]
        }
      }
    }
  }
  dict set network $clock_name $counts
}

# ----------------------------------------------------------------------------
# Parasitics of the clock nets
# ----------------------------------------------------------------------------
# A net that the parasitics miss would be timed with no wire at all.
set failures {}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set summaries 0
set bare      {}
foreach line [split $annotation "\n"] {
  set line [string trim $line]
  if { [regexp {^Found \d+ (partially )?unannotated drivers\.$} $line] } {
    incr summaries
  } elseif { $line ne "" && [dict exists $clock_drivers [lindex $line 0]] } {
    lappend bare [lindex $line 0]
  }
}
if { $summaries != 2 } {
  lappend failures "parasitic annotation report not understood"
}
if { [llength $bare] > 0 } {
  lappend failures "[llength $bare] clock nets have no parasitics, first driven by [lindex $bare 0]"
}

# ----------------------------------------------------------------------------
# Sinks and their arrivals
# ----------------------------------------------------------------------------
# Sinks are the clock pins of every register, SRAMs included; clock gates
# are not sinks. The insertion of a sink is its late rising arrival at SS
# with the constraints' derates, less the arrival at the clock port itself.
# The port's arrival is 0 in these constraints: the driving cell's delay
# shows at the first clock buffer's input and is counted.
set port_arrival [dict create]
foreach clock [all_clocks] {
  set source  [lindex [get_property $clock sources] 0]
  set arrival [get_property $source arrival_max_rise]
  if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
    lappend failures "clock port [get_full_name $source] has no arrival"
    set arrival 0
  }
  dict set port_arrival [get_name $clock] $arrival
}
set sinks   {}
set missing {}
foreach pin [all_registers -clock_pins] {
  set instance [sta::Pin_instance $pin]
  set class    [class_of [sta::sta_to_db_inst $instance]]
  if { $class eq "gate" } {
    continue
  }
  set name    [get_full_name $pin]
  set clocks  [get_property $pin clocks]
  set arrival [get_property $pin arrival_max_rise]
  if { [llength $clocks] != 1 || ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
    lappend missing "$name ([llength $clocks] clocks, arrival $arrival)"
    continue
  }
  set arrival [expr {$arrival - [dict get $port_arrival [get_name [lindex $clocks 0]]]}]
  set kind [expr {$class eq "macro" ? "macro" : "flop"}]
  lappend sinks [list $name [get_name [lindex $clocks 0]] $arrival $kind \
    [get_full_name $instance] $instance $pin]
}

if { [llength $missing] > 0 } {
  lappend failures "[llength $missing] sinks have no single clock arrival, first [lindex $missing 0]"
}
if { [llength $sinks] == 0 } {
  lappend failures "no sink has a clock arrival"
}
set macro_count 0
foreach inst [$block getInsts] {
  if { [class_of $inst] eq "macro" } {
    incr macro_count
  }
}
set macro_sinks [llength [lsearch -all -index 3 $sinks macro]]
if { $macro_sinks != $macro_count } {
  lappend failures "$macro_sinks of $macro_count SRAM clock pins are sinks with an arrival"
}

# ----------------------------------------------------------------------------
# Summaries
# ----------------------------------------------------------------------------
proc spread { entries } {
  set values [lmap entry $entries {lindex $entry 2}]
  if { [llength $values] == 0 } {
    return {0 0 0 0 0}
  }
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] $low $mean $high [expr {$high - $low}]]
}

set by_clock [dict create]
set by_lane  [dict create]
foreach sink $sinks {
  lassign $sink name clock_name insertion kind instance
  dict lappend by_clock $clock_name $sink
  if { [regexp {^g_lane\[(\d+)\]} $instance -> lane] } {
    dict lappend by_lane $lane $sink
  }
}
set sink_arrival [dict create]
foreach sink $sinks {
  dict set sink_arrival [lindex $sink 4] [lindex $sink 2]
}

foreach clock_name [dict keys $network] {
  set counts [dict get $network $clock_name]
  set count  [expr {[dict exists $by_clock $clock_name] ? [llength [dict get $by_clock $clock_name]] : 0}]
  if { $count > 0 && [dict get $counts buffer] + [dict get $counts inverter] == 0 } {
    lappend failures "clock $clock_name has $count sinks and no clock tree (no buffers or inverters)"
  }
}

# SRAMs against the flops that feed their inputs or capture their outputs
set macro_rows {}
foreach sink $sinks {
  lassign $sink name clock_name insertion kind instance cell clock_pin
  if { $kind ne "macro" } {
    continue
  }
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set inputs  [get_pins -of_objects $cell -filter "direction == input"]
  set inputs  [lsearch -all -inline -not -exact $inputs $clock_pin]
  set partners {}
  foreach other [concat \
      [get_fanout -from $outputs -flat -endpoints_only -only_cells] \
      [get_fanin -to $inputs -flat -startpoints_only -only_cells]] {
    set other_name [get_full_name $other]
    if { [dict exists $sink_arrival $other_name] && $other_name ne $instance } {
      dict set partners $other_name [dict get $sink_arrival $other_name]
    }
  }
  set offsets [lmap value [dict values $partners] {expr {$value - $insertion}}]
  if { [llength $offsets] == 0 } {
    set offsets {0}
  }
  set early [tcl::mathfunc::min {*}$offsets]
  set late  [tcl::mathfunc::max {*}$offsets]
  lappend macro_rows [list $instance [get_property $cell ref_name] \
    $insertion [dict size $partners] $early $late [expr {max(abs($early), abs($late))}]]
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set all_spread [spread $sinks]
set insertion  [lindex $all_spread 3]
set clk_sinks  [expr {[dict exists $by_clock clk] ? [dict get $by_clock clk] : {}}]
set skew_clk   [lindex [spread $clk_sinks] 4]
if { [llength $clk_sinks] == 0 } {
  lappend failures "clock clk has no sinks"
}

# Hold buffers are the buffers named hold<N>, as repair_timing -hold names
# them, at any level of the hierarchy.
set cell_count  0
set cell_area   0.0
set hold_count  0
set hold_area   0.0
set vt_count    [dict create R 0 L 0 SL 0 other 0]
set slvt_area   0.0
foreach inst [$block getInsts] {
  set class [class_of $inst]
  if { $class in {macro physical} } {
    continue
  }
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight]}]
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  set leaf [lindex [split [$inst getName] /] end]
  if { $class eq "buffer" && [regexp {^hold\d+$} $leaf] } {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
  set vt other
  regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt
  dict incr vt_count $vt
  if { $vt eq "SL" } {
    set slvt_area [expr {$slvt_area + $area}]
  }
}
set dbu2 [expr {double([$block getDefUnits]) ** 2}]
if { $cell_count == 0 } {
  lappend failures "no standard cells"
  set cell_count 1
  set cell_area  1.0
}
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
set slvt_pct [expr {100.0 * [dict get $vt_count SL] / $cell_count}]

if { $insertion > $insertion_limit_ps } {
  lappend failures [format "insertion %.1f ps is over %d ps" $insertion $insertion_limit_ps]
}
if { $skew_clk > $skew_limit_ps } {
  lappend failures [format "clk skew %.1f ps is over %d ps" $skew_clk $skew_limit_ps]
}
if { $hold_pct >= $hold_area_limit_pct } {
  lappend failures [format "hold buffers %.2f%% of cell area, limit under %d%%" $hold_pct $hold_area_limit_pct]
}
if { $slvt_pct > $slvt_limit_pct } {
  lappend failures [format "SLVT %.2f%% of cells is over %d%%" $slvt_pct $slvt_limit_pct]
}

# ----------------------------------------------------------------------------
# clock_figures.txt
# ----------------------------------------------------------------------------
# ----------------------------------------------------------------------------
# Clock nets by wire delay
# ----------------------------------------------------------------------------
# Each clock net's wire delay: its latest load pin against its driver pin,
# late rising arrivals. The 40 slowest go to clock_nets.txt with their
# loads and the half perimeter of their pins' box.
set net_rows {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver ""
  set loads  {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { $driver eq "" || [llength $loads] == 0 } {
    continue
  }
  set driver_arrival [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
  if { $driver_arrival eq "" } {
    continue
  }
  set latest $driver_arrival
  set box    [$net getTermBBox]
  foreach iterm $loads {
    set value [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    if { $value ne "" && $value > $latest } {
      set latest $value
    }
  }
  set hpwl [expr {([$box dx] + [$box dy]) / double([$block getDefUnits])}]
  lappend net_rows [list [expr {$latest - $driver_arrival}] [$net getName] [llength $loads] $hpwl \
    [[[$driver getInst] getMaster] getName]]
}
set net_file [open $::env(CLOCK_OUT)/clock_nets.txt w]
puts $net_file "# Clock nets by wire delay (latest load pin minus driver pin, late rise, ps)"
puts $net_file "# Parasitics: $parasitics"
puts $net_file [format "%-10s %-40s %6s %9s %s" wire_ps net loads hpwl_um driver]
foreach row [lrange [lsort -real -decreasing -index 0 $net_rows] 0 39] {
  lassign $row delay name count hpwl master
  puts $net_file [format "%-10.1f %-40s %6d %9.1f %s" $delay $name $count $hpwl $master]
}
close $net_file

set figures [open $::env(CLOCK_OUT)/clock_figures.txt w]
puts $figures [format "%-26s %8.1f ps" insertion_ps $insertion]
puts $figures [format "%-26s %8d ps" insertion_limit_ps $insertion_limit_ps]
puts $figures [format "%-26s %8.1f ps" skew_clk_ps $skew_clk]
puts $figures [format "%-26s %8d ps" skew_clk_limit_ps $skew_limit_ps]
puts $figures [format "%-26s %8.2f %%" hold_buffer_area_pct $hold_pct]
puts $figures [format "%-26s %8d %%" hold_buffer_area_limit_pct $hold_area_limit_pct]
puts $figures [format "%-26s %8.2f %%" slvt_cell_pct $slvt_pct]
puts $figures [format "%-26s %8d %%" slvt_cell_limit_pct $slvt_limit_pct]
close $figures

# ----------------------------------------------------------------------------
# clock.rpt
# ----------------------------------------------------------------------------
set report [open $::env(CLOCK_OUT)/clock.rpt w]
puts $report "Clock report"
puts $report ""
puts $report "Database     [file normalize $::env(CLOCK_ODB)]"
puts $report "Parasitics   $parasitics"
puts $report "Libraries    SS (0.63 V, 100 C), RVT LVT SLVT; SRAM views typical only"
puts $report "Constraints  constraints/bsd.sdc, flow mode, propagated clocks"
puts $report "Insertion    late rising arrival from the clock port, with the"
puts $report "             constraints' late derate and the port driving cell's delay"
puts $report ""

puts $report "Clocks"
puts $report [format "%-6s %6s %6s %8s %8s %8s %8s %8s %9s %6s" \
  clock sinks srams "min ps" "mean ps" "max ps" "skew ps" buffers inverters gates]
foreach clock_name [dict keys $network] {
  set entries [expr {[dict exists $by_clock $clock_name] ? [dict get $by_clock $clock_name] : {}}]
  lassign [spread $entries] count low mean high skew
  set srams [llength [lsearch -all -index 3 $entries macro]]
  set counts [dict get $network $clock_name]
  puts $report [format "%-6s %6d %6d %8.1f %8.1f %8.1f %8.1f %8d %9d %6d" \
    $clock_name $count $srams $low $mean $high $skew \
    [dict get $counts buffer] [dict get $counts inverter] [dict get $counts gate]]
}
puts $report ""

puts $report "Lanes (flops and SRAMs under g_lane\[N\])"
puts $report [format "%-6s %6s %8s %8s %8s %8s" lane sinks "min ps" "mean ps" "max ps" "skew ps"]
foreach lane [lsort -integer [dict keys $by_lane]] {
  lassign [spread [dict get $by_lane $lane]] count low mean high skew
  puts $report [format "%-6s %6d %8.1f %8.1f %8.1f %8.1f" $lane $count $low $mean $high $skew]
}
puts $report ""

puts $report "SRAMs: insertion, and the arrival at each flop that feeds or captures the SRAM"
puts $report "less the SRAM's own; skew is the largest of these offsets"
puts $report [format "%-44s %-16s %9s %6s %9s %9s %8s" \
  instance cell "insert ps" flops "early ps" "late ps" "skew ps"]
foreach row [lsort -index 0 -dictionary $macro_rows] {
  puts $report [format "%-44s %-16s %9.1f %6d %9.1f %9.1f %8.1f" {*}$row]
}
puts $report ""

set ordered [lsort -real -index 2 $sinks]
puts $report "Latest sinks"
foreach sink [lrange [lreverse $ordered] 0 9] {
  puts $report [format "  %8.1f ps  %-5s %s" [lindex $sink 2] [lindex $sink 1] [lindex $sink 0]]
}
puts $report ""
puts $report "Earliest sinks"
foreach sink [lrange $ordered 0 9] {
  puts $report [format "  %8.1f ps  %-5s %s" [lindex $sink 2] [lindex $sink 1] [lindex $sink 0]]
}
puts $report ""

puts $report "Cells (standard cells, without taps, end caps, fill and decap)"
puts $report [format "  cells %d, area %.1f um2" $cell_count [expr {$cell_area / $dbu2}]]
puts $report [format "  hold buffers %d, area %.1f um2" $hold_count [expr {$hold_area / $dbu2}]]
puts $report [format "  RVT %d, LVT %d, SLVT %d, other %d; SLVT area %.1f um2" \
  [dict get $vt_count R] [dict get $vt_count L] [dict get $vt_count SL] \
  [dict get $vt_count other] [expr {$slvt_area / $dbu2}]]
puts $report ""

puts $report "Figures"
puts $report [format "  insertion             %8.1f ps  limit %d ps" $insertion $insertion_limit_ps]
puts $report [format "  skew clk              %8.1f ps  limit %d ps" $skew_clk $skew_limit_ps]
puts $report [format "  hold buffer area      %8.2f %%   limit under %d %%" $hold_pct $hold_area_limit_pct]
puts $report [format "  SLVT cells            %8.2f %%   limit %d %%" $slvt_pct $slvt_limit_pct]
puts $report ""
foreach failure $failures {
  puts $report "FAIL  $failure"
}
foreach entry [lrange $missing 0 19] {
  puts $report "  no arrival: $entry"
}
puts $report [expr {[llength $failures] ? "RESULT FAIL" : "RESULT PASS"}]
close $report

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach failure $failures {
  utl::warn FLW 983 "Clock report: $failure."
}
if { [llength $failures] > 0 } {
  utl::error FLW 984 "Clock report: [llength $failures] failures, see $::env(CLOCK_OUT)/clock.rpt."
}
utl::info FLW 985 [format "Clock report passed: insertion %.1f ps, clk skew %.1f ps, hold buffers %.2f%%, SLVT %.2f%%." \
  $insertion $skew_clk $hold_pct $slvt_pct]
