# ----------------------------------------------------------------------------
# clock_inputs.tcl : faulty databases and parasitics for the clock report test
# ----------------------------------------------------------------------------

# KIND is chain, floating, slvt, hold, unknown or spef. INPUT_ODB is read;
# OUTPUT is the database, or for spef the parasitics, that is written.

set kind $::env(KIND)

# The parasitics need units and pin capacitances from the SS libraries.
if { $kind eq "spef" } {
  set platform $::env(FLOW_HOME)/platforms/asap7
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
    }
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

read_db $::env(INPUT_ODB)
set db    [ord::get_db]
set block [ord::get_db_block]

proc lane_flop { skip } {
  foreach inst [$::block getInsts] {
    if { [string match SDF* [[$inst getMaster] getName]] && [string match g_lane* [$inst getName]] } {
      if { $skip == 0 } {
        return $inst
      }
      incr skip -1
    }
  }
  utl::error FLW 991 "No lane flop found."
}

proc is_standard_cell { master } {
  set type [$master getType]
  return [expr {[string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}}]
}

switch $kind {
  chain {
    # 24 buffers between one lane flop's clock pin and its leaf net
    set buffer [$db findMaster BUFx2_ASAP7_75t_R]
    set flop   [lane_flop 0]
    set pin    [$flop findITerm CLK]
    set net    [$pin getNet]
    lassign [$flop getLocation] x y
    $pin disconnect
    for {set index 0} {$index < 24} {incr index} {
      set cell [odb::dbInst_create $block $buffer clock_fault_buffer_$index]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
      set net [odb::dbNet_create $block clock_fault_net_$index]
      [$cell findITerm Y] connect $net
    }
    $pin connect $net
    utl::info FLW 992 "Clock pin of [$flop getName] behind 24 buffers."
  }
  floating {
    # One lane flop and one SRAM lose their clock net
    set flop [lane_flop 1]
    [$flop findITerm CLK] disconnect
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getType] eq "BLOCK" } {
        [$inst findITerm clk] disconnect
        break
      }
    }
    utl::info FLW 992 "Clock pins of [$flop getName] and [$inst getName] unconnected."
  }
  unknown {
    # A cell whose master no library describes
    set library [lindex [$db getLibs] 0]
    set site    [[lindex [$block getRows] 0] getSite]
    set master  [odb::dbMaster_create $library UNKNOWNx1_ASAP7_75t_R]
    $master setType CORE
    $master setWidth [$site getWidth]
    $master setHeight [$site getHeight]
    $master setFrozen
    odb::dbInst_create $block $master unknown_cell
    utl::info FLW 992 "Cell unknown_cell of an undescribed master added."
  }
  slvt {
    # Every RVT and LVT standard cell to its SLVT twin
    set swapped 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if { ![is_standard_cell $master] } {
        continue
      }
      if { [regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem] } {
        set twin [$db findMaster ${stem}SL]
        if { $twin ne "NULL" && [$inst swapMaster $twin] } {
          incr swapped
        }
      }
    }
    utl::info FLW 992 "$swapped cells swapped to SLVT."
  }
  hold {
    # Buffers named as hold repair names them, 15% of the cell area
    set cell_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if { [is_standard_cell $master] } {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
      }
    }
    set buffer [$db findMaster BUFx2_ASAP7_75t_R]
    set area   [expr {double([$buffer getWidth]) * [$buffer getHeight]}]
    set count  [expr {int(ceil(0.15 * $cell_area / $area))}]
    for {set index 0} {$index < $count} {incr index} {
      odb::dbInst_create $block $buffer hold[expr {900000 + $index}]
    }
    utl::info FLW 992 "$count hold buffers added."
  }
  spef {
    # Placement estimate, clock wires as the report assumes them
    source $platform/setRC.tcl
    set_wire_rc -clock -layers {M5 M6}
    estimate_parasitics -placement -spef_file $::env(OUTPUT)
    utl::info FLW 992 "Parasitics written to $::env(OUTPUT)."
  }
  default {
    utl::error FLW 991 "Unknown kind '$kind'."
  }
}

if { $kind ne "spef" } {
  write_db $::env(OUTPUT)
}
