# ----------------------------------------------------------------------------
# check_place.tcl : stop the flow on setup faults after global placement
# ----------------------------------------------------------------------------

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set faults 0

# Timing-driven placement adds buffers
global_connect

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
set check_file $::env(REPORTS_DIR)/3_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $check_file
set check_channel [open $check_file]
set check_text    [string trim [read $check_channel]]
close $check_channel
if { $check_text ne "" } {
  puts $check_text
  utl::warn FLW 931 "check_setup reports unconstrained or unclocked paths."
  incr faults
}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
# The floorplan step reads the constraints as written. Later steps read the
# copy that OpenSTA wrote, which has already lost such objects.
set log_channel [open $::env(LOG_DIR)/2_1_floorplan.log]
foreach line [split [read $log_channel] "\n"] {
  if { [regexp {WARNING STA-\d+\].* '[^']+' not found} $line] } {
    puts $line
    incr faults
  }
}
close $log_channel

# ----------------------------------------------------------------------------
# Macros: placed, fixed, inside the core, on the grid, apart
# ----------------------------------------------------------------------------
set grid   [$tech getManufacturingGrid]
set core   [$block getCoreArea]
set macros [list]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  lappend macros $inst
  set box  [$inst getBBox]
  set name [$inst getName]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    utl::warn FLW 932 "Macro $name is not fixed."
    incr faults
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    utl::warn FLW 933 "Macro $name lies outside the core."
    incr faults
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    utl::warn FLW 934 "Macro $name is off the manufacturing grid."
    incr faults
  }
}

foreach first $macros {
  set a [$first getBBox]
  foreach second $macros {
    if { $first eq $second || [$first getName] > [$second getName] } {
      continue
    }
    set b [$second getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      utl::warn FLW 935 "Macros [$first getName] and [$second getName] overlap."
      incr faults
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      utl::warn FLW 936 "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected."
      incr faults
    }
  }
}

# Cells are not yet on rows, so the grid is checked alone here and with
# every cell after detailed placement.
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net -floorplanning } message] } {
    utl::warn FLW 937 "Power grid check failed on $net: $message"
    incr faults
  }
}

if { $faults > 0 } {
  utl::error FLW 939 "Global placement check: $faults faults."
}
utl::info FLW 938 "Global placement check passed."
