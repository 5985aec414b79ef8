# ----------------------------------------------------------------------------
# loop_report.tcl : failure loop, merge loop and macro row fit
# ----------------------------------------------------------------------------

# Run by make loop-report on a placed database. Timing at SS with the
# flow's constraints and ideal clocks, as in the placement stage.
foreach name {LOOP_ODB LOOP_OUT FLOW_HOME} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    utl::error FLW 991 "$name is not set."
  }
}
if { ![file isfile $::env(LOOP_ODB)] } {
  utl::error FLW 991 "Database $::env(LOOP_ODB) not found."
}

set project  [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm     $platform/lib/NLDM

foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [glob -nocomplain $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    if { [llength $files] != 1 } {
      utl::error FLW 992 "Expected one SS library for $group $vt, found [llength $files]."
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_liberty $nldm/$macro.lib
}

read_db $::env(LOOP_ODB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

unset -nocomplain ::env(SIGNOFF_MODE)
set ::clock_tree_built 0
read_sdc $project/constraints/bsd.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set out [open $::env(LOOP_OUT) w]
close [open $::env(LOOP_OUT).paths w]

# ----------------------------------------------------------------------------
# Loops
# ----------------------------------------------------------------------------
# Failure loop: lane SRAM read data to the lane SRAM address and enable
set lane_rams [get_cells -hierarchical -filter "ref_name == fakeram_256x128 || ref_name == fakeram_256x64"]
set lane_rams [lmap cell $lane_rams {expr {[string match g_lane* [get_full_name $cell]] ? $cell : [continue]}}]
set ram_clocks {}
set ram_inputs {}
foreach cell $lane_rams {
  lappend ram_clocks [get_pins -of_objects $cell -filter "name == clk"]
  foreach pin [get_pins -of_objects $cell] {
    if { [regexp {^(addr_in|ce_in)} [get_name $pin]] } {
      lappend ram_inputs $pin
    }
  }
}

# Merge loop: the sorter's running list to itself. Synthesis names its
# flops after the slot's candidate wire; they are the ones with a reset and
# an enable ($_SDFFE_), the others stage the group.
set running {}
foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  if { [string match {u_sorter/g_slot*candidate*_SDFFE_*} $name] } {
    lappend running $cell
  }
}

set loops [list failure $ram_clocks $ram_inputs merge $running $running]
foreach {loop from to} $loops {
  if { [llength $from] == 0 || [llength $to] == 0 } {
    utl::error FLW 993 "No start or end points for the $loop loop."
  }
  set paths [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1]
  if { [llength $paths] == 0 } {
    utl::error FLW 994 "No timing path in the $loop loop."
  }
  set path  [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  puts $out [format "%-8s loop  slack %7.1f ps  %s -> %s" $loop $slack $start $end]
  report_checks -path_delay max -from $from -to $to -format full_clock_expanded -digits 1 >> $::env(LOOP_OUT).paths
}

# ----------------------------------------------------------------------------
# Macro row fit
# ----------------------------------------------------------------------------
set core    [$block getCoreArea]
set row_min ""
set row_max ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  if { [$box yMax] != [$core yMax] && [$box yMin] <= [$core yMin] } {
    continue
  }
  if { [$box yMin] < [$core yMin] + ([$core dy] / 3) } {
    continue
  }
  set row_min [expr {$row_min eq "" ? [$box xMin] : min($row_min, [$box xMin])}]
  set row_max [expr {$row_max eq "" ? [$box xMax] : max($row_max, [$box xMax])}]
}
if { $row_min eq "" } {
  utl::error FLW 995 "No macro in the north row."
}
puts $out [format "macro row  %.2f um from the core's west edge to the last SRAM's east edge, core %.2f um, %.2f um to spare" \
  [expr {($row_max - [$core xMin]) / double($dbu)}] [expr {[$core dx] / double($dbu)}] \
  [expr {([$core xMax] - $row_max) / double($dbu)}]]
close $out
puts [exec cat $::env(LOOP_OUT)]
