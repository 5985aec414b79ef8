# ----------------------------------------------------------------------------
# scan_swap.tcl : replace every flop by its scan twin
# ----------------------------------------------------------------------------

# scan_replace fails on this kit, so each DFFHQN becomes the SDFH of the
# same drive and Vt by hand. SI and SE are tied low until the chains are
# stitched after global placement.
set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Tie cells, one for each group of flops
# ----------------------------------------------------------------------------
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_pin    [lindex $::env(TIELO_CELL_AND_PORT) 1]
set tie_fanout 32
set tie_nets   [dict create]
set tie_load   [dict create]
set tie_count  0

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
set swapped 0
set flops   [list]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "BLOCK" && [$master isSequential] } {
    lappend flops $inst
  }
}

foreach inst $flops {
  set master_name [[$inst getMaster] getName]
  if { [string match ICG* $master_name] } {
    continue
  }
  if { ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt] } {
    utl::error FLW 921 "Flop [$inst getName] is a $master_name, which has no scan twin."
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

  # Nets of the plain flop
  set name  [$inst getName]
  set nets  [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  # Scan flop under the same name
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if { $net ne "NULL" } {
      [$scan findITerm $pin] connect $net
    }
  }

  # Ties stay inside the flop's unit, so that they join its fence
  set unit [string range $name 0 [string last / $name]]
  if { ![dict exists $tie_load $unit] || [dict get $tie_load $unit] == $tie_fanout } {
    set tie     [odb::dbInst_create $block $tie_master ${unit}scan_tie_$tie_count]
    set tie_net [odb::dbNet_create $block ${unit}scan_tie_$tie_count]
    [$tie findITerm $tie_pin] connect $tie_net
    dict set tie_nets $unit $tie_net
    dict set tie_load $unit 0
    incr tie_count
  }
  set tie_net [dict get $tie_nets $unit]
  dict incr tie_load $unit
  [$scan findITerm SI] connect $tie_net
  [$scan findITerm SE] connect $tie_net
  incr swapped
}

utl::info FLW 922 "Scan swap: $swapped flops, $tie_count tie cells."
