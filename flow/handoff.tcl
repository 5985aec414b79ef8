# ----------------------------------------------------------------------------
# handoff.tcl : hand-off views of the routed block
# ----------------------------------------------------------------------------

# Run by make handoff-views, one session a corner or mode. With several
# corners loaded a timing view gets the slow corner's delays, so each
# session loads one. HANDOFF_VIEWS names what the session writes: lib (the
# timing view), lef (the abstract) or sdc (the constraints of HANDOFF_MODE).
foreach name {HANDOFF_ODB HANDOFF_SPEF HANDOFF_SDC HANDOFF_CORNER HANDOFF_MODE HANDOFF_VIEWS
              HANDOFF_DIR HANDOFF_HEADER FLOW_HOME} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    utl::error FLW 1001 "$name is not set."
  }
}
foreach name {HANDOFF_ODB HANDOFF_SPEF HANDOFF_SDC} {
  if { ![file isfile $::env($name)] } {
    utl::error FLW 1001 "$name: $::env($name) not found."
  }
}
set corner $::env(HANDOFF_CORNER)
if { $corner ni {SS TT FF} } {
  utl::error FLW 1002 "HANDOFF_CORNER is $corner, not SS, TT or FF."
}
set mode $::env(HANDOFF_MODE)
if { $mode ni {func shift} } {
  utl::error FLW 1002 "HANDOFF_MODE is $mode, not func or shift."
}
set views $::env(HANDOFF_VIEWS)
foreach view $views {
  if { $view ni {lib lef sdc} } {
    utl::error FLW 1002 "HANDOFF_VIEWS holds $view, not lib, lef or sdc."
  }
}
set out      $::env(HANDOFF_DIR)
set header   $::env(HANDOFF_HEADER)
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm     $platform/lib/NLDM
file mkdir $out

# Each view opens with one comment line that names the run and commit.
proc write_with_header { source target comment } {
  set input [open $source r]
  set text [read $input]
  close $input
  set output [open $target w]
  puts $output $comment
  puts -nonewline $output $text
  close $output
  file delete $source
}

# ----------------------------------------------------------------------------
# Libraries, design, constraints and parasitics
# ----------------------------------------------------------------------------
# The platform's releases of each library group
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach vt {RVT LVT SLVT} {
  dict for {group release} $releases {
    set file $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    if { ![file isfile $file] } {
      utl::error FLW 1003 "Library $file not found."
    }
    read_liberty $file
  }
}

# The SRAM views are typical only; the SDC derates them.
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_liberty $nldm/$macro.lib
}

read_db $::env(HANDOFF_ODB)

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1

# The parasitics are read before the constraints, so that the port budgets
# take their reference pins on the routed parasitics as sign-off does, and
# again after them, since a load set after the parasitics is timed wrongly
# until they are read again.
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
# The SDC given here has no port drivers: write_timing_model would count the
# clock port's driver into every arc. The model leaves out the SDC's derates
# and uncertainty, which the integrator's own constraints apply.
if { "lib" in $views } {
  set name bsd_$corner
  write_timing_model -library_name $name -cell_name bsd $out/$name.lib.new
  write_with_header $out/$name.lib.new $out/$name.lib "/* bsd timing view, corner $corner, mode $mode: $header */"
  utl::info FLW 1004 "Timing view $out/$name.lib written."
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# write_abstract_lef obstructs every layer it finds, the implant layers and
# the supply pins' own layer among them. The obstructions written here cover
# the die on every routing layer below the supply pins, so that the supply
# straps stay open to the integrator's grid.
if { "lef" in $views } {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set units [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]

  # Supply pin layer
  set supply_level 0
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          continue
        }
        set supply_level [expr {max($supply_level, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  if { $supply_level == 0 } {
    utl::error FLW 1006 "No supply strap found in $::env(HANDOFF_ODB)."
  }

  # Obstructions below it
  set rect [format "%.3f %.3f %.3f %.3f" \
    [expr {double([$die xMin]) / $units}] [expr {double([$die yMin]) / $units}] \
    [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]
  set obstructions "  OBS\n"
  for {set level 1} {$level < $supply_level} {incr level} {
    set layer [$tech findRoutingLayer $level]
    append obstructions "    LAYER [$layer getName] ;\n      RECT $rect ;\n"
  }
  append obstructions "  END\n"

  write_abstract_lef -bloat_occupied_layers $out/bsd.lef.new
  set input [open $out/bsd.lef.new r]
  set text [read $input]
  close $input
  if { ![regsub {\n  OBS\n.*?\n  END\n(END bsd\n)} $text "\n${obstructions}\\1" text] } {
    utl::error FLW 1007 "No obstruction section in the abstract that write_abstract_lef wrote."
  }
  set output [open $out/bsd.lef.new w]
  puts -nonewline $output $text
  close $output
  write_with_header $out/bsd.lef.new $out/bsd.lef "# bsd abstract: $header"
  utl::info FLW 1005 "Abstract $out/bsd.lef written, obstructions on routing layers 1 to [expr {$supply_level - 1}]."
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# write_sdc resolves the project's procedures and its port budgets against
# the mean clock arrival into plain commands, so the file sources nothing.
if { "sdc" in $views } {
  write_sdc -no_timestamp $out/bsd_$mode.sdc.new
  write_with_header $out/bsd_$mode.sdc.new $out/bsd_$mode.sdc \
    "# bsd constraints, mode $mode, port budgets from the mean clock arrival at corner $corner: $header"
  utl::info FLW 1008 "Constraints $out/bsd_$mode.sdc written."
}
