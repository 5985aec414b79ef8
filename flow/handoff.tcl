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
# Timing views
# ----------------------------------------------------------------------------
# The SDC given here has no port drivers: write_timing_model would count the
# clock port's driver into every arc. The views leave out the SDC's derates
# and uncertainty, which the integrator's own constraints apply.
#
# write_timing_model gives each output the driving cell's delay table at the
# lumped load, and leaves out the delay and slew of the block's wire from
# that cell to the pin. Its clock-to-output arcs are therefore replaced here
# by the block's own STA: for each external load in the list below (fF), the
# load is set on every output, the parasitics are read again, and the
# latest and earliest arrival and slew at each output are read. A table's
# index is the pin's capacitance (the view's own, which the integrator's
# timer adds to the net's load) plus the external load. bsd_CORNER.lib holds
# the latest arrivals; bsd_CORNER_early.lib, the same view with the earliest
# ones, is read for min analysis (read_liberty -min).
set loads {0 2.88 5.76 11.52 23.04 46.08 92.16}

# Reads one table group's index and values lines, and returns the text with
# them replaced: {kind {index values}} per port in the dict tables.
proc replace_output_tables { text tables } {
  set result {}
  set port ""
  set arc 0
  set kind ""
  set replaced {}
  foreach line [split $text "\n"] {
    if { [regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin_name] } {
      set port $pin_name
      set arc 0
    } elseif { [regexp {^\s*bus\(} $line] } {
      set port ""
      set arc 0
    } elseif { [regexp {^\s*timing\(\)\s*\{} $line] } {
      set arc 0
    } elseif { [regexp {^\s*timing_type\s*:\s*rising_edge\s*;} $line] } {
      if { ![dict exists $tables $port] } {
        utl::error FLW 1010 "Output $port has a clock-to-output arc and no figures from the load sweep."
      }
      if { [dict exists $replaced $port] } {
        utl::error FLW 1010 "Output $port has more than one clock-to-output arc."
      }
      dict set replaced $port {}
      set arc 1
    } elseif { $arc && [regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(\w+\)\s*\{} $line -> table] } {
      set kind $table
    } elseif { $kind ne "" && [regexp {^(\s*)index_1\(} $line -> indent] } {
      set line "${indent}index_1(\"[join [lindex [dict get $tables $port $kind] 0] {, }]\");"
    } elseif { $kind ne "" && [regexp {^(\s*)values\(} $line -> indent] } {
      set line "${indent}values(\"[join [lindex [dict get $tables $port $kind] 1] {,}]\");"
      dict lappend replaced $port $kind
      set kind ""
    }
    lappend result $line
  }
  foreach port [dict keys $tables] {
    if { ![dict exists $replaced $port] } {
      utl::error FLW 1011 "Output $port has figures from the load sweep and no clock-to-output arc in the view."
    }
    if { [lsort [dict get $replaced $port]] ne {cell_fall cell_rise fall_transition rise_transition} } {
      utl::error FLW 1011 "Output $port: tables replaced [dict get $replaced $port], not the four of its arc."
    }
  }
  return [join $result "\n"]
}

if { "lib" in $views } {
  set name bsd_$corner
  write_timing_model -library_name $name -cell_name bsd $out/$name.lib.new
  set input [open $out/$name.lib.new r]
  set model [read $input]
  close $input
  file delete $out/$name.lib.new

  # Outputs with a clock-to-output arc in the model, and their capacitance
  set arced {}
  set capacitance {}
  array unset sweep
  set port ""
  foreach line [split $model "\n"] {
    if { [regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin_name] } {
      set port $pin_name
    } elseif { [regexp {^\s*bus\(} $line] } {
      # A bus group has a capacitance of its own.
      set port ""
    } elseif { [regexp {^\s*capacitance\s*:\s*([-0-9.eE+]+)\s*;} $line -> value] && $port ne "" } {
      if { [dict exists $capacitance $port] } {
        utl::error FLW 1012 "Pin $port has two capacitance attributes in the model."
      }
      dict set capacitance $port $value
    } elseif { [regexp {^\s*timing_type\s*:\s*rising_edge\s*;} $line] } {
      dict set arced $port 1
    }
  }
  if { [dict size $arced] == 0 } {
    utl::error FLW 1012 "The model has no clock-to-output arc."
  }
  foreach port [dict keys $arced] {
    if { ![dict exists $capacitance $port] } {
      utl::error FLW 1012 "Output $port has no capacitance in the model."
    }
  }

  # The load sweep, without derates, as the model is written
  unset_timing_derate
  set outputs [get_ports [dict keys $arced]]
  foreach load $loads {
    set_load $load $outputs
    read_spef $::env(HANDOFF_SPEF)
    foreach port [dict keys $arced] {
      set pin [sta::get_port_pin [get_ports $port]]
      foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall
                        slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
        set value [get_property $pin $property]
        if { ![string is double -strict $value] || $value < 0 || $value > 1e5 } {
          utl::error FLW 1013 "Output $port: $property is '$value' at $load fF."
        }
        lappend sweep($port,$property) [format %.5f $value]
      }
    }
  }

  # Tables of each view
  foreach {suffix side} {"" max _early min} {
    set tables {}
    foreach port [dict keys $arced] {
      set index {}
      foreach load $loads {
        lappend index [format %.5f [expr {[dict get $capacitance $port] + $load}]]
      }
      foreach {kind property} [list cell_rise arrival_${side}_rise cell_fall arrival_${side}_fall \
                                    rise_transition slew_${side}_rise fall_transition slew_${side}_fall] {
        dict set tables $port $kind [list $index $sweep($port,$property)]
      }
    }
    set text [replace_output_tables $model $tables]
    if { $suffix ne "" } {
      if { ![regsub {^library\s*\(\s*"?bsd_[A-Z]+"?\s*\)} $text "library (${name}${suffix})" text] } {
        utl::error FLW 1014 "No library group at the start of the model."
      }
    }
    set output [open $out/$name$suffix.lib w]
    puts $output "/* bsd timing view, corner $corner, mode $mode, [expr {$side eq {max} ? {latest} : {earliest}}] clock-to-output: $header */"
    puts -nonewline $output $text
    close $output
    utl::info FLW 1004 "Timing view $out/$name$suffix.lib written, [dict size $arced] clock-to-output arcs from the load sweep."
  }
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
