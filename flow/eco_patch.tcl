# ----------------------------------------------------------------------------
# eco_patch.tcl : last fixes on route-11's routed database, every wire kept
# ----------------------------------------------------------------------------

# Run by make eco-patch on the second ECO round's result (variant eco2) of
# run route-11, in a plain session: no router and no timer are loaded, so
# that a change of master takes no wire off (flow/eco.tcl, Vt round). Writes
# PATCH_OUT (the variant patch's 5_route.odb). The fixes are specific to
# route-11's layout and stop with an error on any other:
#
# 1. Port register skew at FF (sign-off clocks, route-11: 45.547 ps against
#    45.45 ps). u_ingress/candidate_beats[1:0] sit on clkbuf_leaf_57_clk_regs,
#    which follows its parent clkbuf_4_4__f_clk_regs by 94.2 ps at FF. Seven
#    of the parent's other twelve leaf buffers take LVT of the same size,
#    whose input pin is lighter (BUFx16f at FF: SLVT 2.832 fF, LVT 2.713 fF):
#    the parent's net is lighter and leaf 57 earlier. Scratch STA sessions,
#    one swap at a time, read the registers' lead over the mean of the clk
#    sinks at FF, the worst hold at FF and the latest clk sink at SS. The
#    seven lower the lead and leave hold at FF as it was, and none puts a
#    sink at SS later than 317.3 ps (earliest clk sink 242.1 ps; the own
#    clock report's skew limit is 80 ps). All seven together: lead 1.02 ps
#    lower at FF, latest SS sink 316.5 ps, setup and hold as before at SS,
#    TT and FF in both modes. Leaves 60 and 61 at LVT put sinks
#    at 323.9 and 321.6 ps; RVT lowered hold at FF on nine of the twelve, and
#    RVT on leaves 46, 47 and 50 raised the clock report's skew to 99.1 ps.
#
# 2. DRC V1.S.2 (route-11: 1 marker at (184.46, 125.11) um). The router's V1
#    on the CLK pin of g_lane[3].u_lane/_6878_ (ICGx8DC, FS at (184.194,
#    125.010)) stands 4 nm in x and 18 nm in y from the cell's own V1, against
#    23 nm corner to corner. The via moves 20 nm east along the pin's M1 bar
#    (184.442 to 184.511 um), and the M2 segment that it ends gets 20 nm
#    longer: the gap in x becomes 24 nm, 30 nm corner to corner.

foreach name {PATCH_IN PATCH_DEF PATCH_OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "eco_patch: $name is not set."
  }
}
foreach name {PATCH_IN PATCH_DEF} {
  if { ![file isfile $::env($name)] } {
    error "eco_patch: $name: $::env($name) not found."
  }
}

set db [ord::get_db]
read_db $::env(PATCH_IN)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# 1. Leaf buffers to RVT
# ----------------------------------------------------------------------------
set patch_parent clkbuf_4_4__f_clk_regs
set parent_net ""
foreach iterm [[$block findInst $patch_parent] getITerms] {
  if { [$iterm isOutputSignal] } {
    set parent_net [$iterm getNet]
  }
}
if { $parent_net eq "" || $parent_net eq "NULL" } {
  error "eco_patch: $patch_parent drives no net."
}
set patch_leaves_wanted [lsort {clkbuf_leaf_42_clk_regs clkbuf_leaf_44_clk_regs clkbuf_leaf_45_clk_regs
  clkbuf_leaf_46_clk_regs clkbuf_leaf_47_clk_regs clkbuf_leaf_48_clk_regs clkbuf_leaf_49_clk_regs
  clkbuf_leaf_50_clk_regs clkbuf_leaf_51_clk_regs clkbuf_leaf_52_clk_regs clkbuf_leaf_60_clk_regs
  clkbuf_leaf_61_clk_regs}]
set loads {}
foreach iterm [$parent_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend loads [[$iterm getInst] getName]
  }
}
if { [lsort $loads] ne [lsort [concat $patch_leaves_wanted clkbuf_leaf_57_clk_regs]] } {
  error "eco_patch: the loads of [$parent_net getName] are not route-11's: [lsort $loads]."
}
set patch_swaps [dict create clkbuf_leaf_44_clk_regs _L clkbuf_leaf_47_clk_regs _L clkbuf_leaf_48_clk_regs _L \
  clkbuf_leaf_49_clk_regs _L clkbuf_leaf_50_clk_regs _L clkbuf_leaf_51_clk_regs _L clkbuf_leaf_52_clk_regs _L]
dict for {name vt} $patch_swaps {
  if { $name ni $patch_leaves_wanted } {
    error "eco_patch: $name is not a leaf of $patch_parent."
  }
  set inst   [$block findInst $name]
  set master [[$inst getMaster] getName]
  if { ![regsub {_SL$} $master $vt target] } {
    error "eco_patch: $name is $master, not SLVT."
  }
  set nets_before [lmap iterm [$inst getITerms] {list [[$iterm getMTerm] getName] [$iterm getNet]}]
  $inst swapMaster [$db findMaster $target]
  set nets_after [lmap iterm [$inst getITerms] {list [[$iterm getMTerm] getName] [$iterm getNet]}]
  if { $nets_before ne $nets_after } {
    error "eco_patch: $name changed its connections."
  }
  puts "eco_patch: $name $master to $target"
}

# ----------------------------------------------------------------------------
# 2. The via on the ICG's CLK pin
# ----------------------------------------------------------------------------
set net_name  clknet_leaf_24_clk
set via_x_old 184473
set via_x_new 184493
set via_y     125091
set net  [$block findNet $net_name]
set wire [$net getWire]
if { $net eq "NULL" || $wire eq "NULL" } {
  error "eco_patch: $net_name has no wire."
}

# The decoder gives a patch rectangle's offsets only through reference
# arguments, which Tcl cannot pass; they are read from the DEF of the same
# database, in the order in which the DEF writer decodes them.
set input [open $::env(PATCH_DEF) r]
set rects {}
set in_net 0
while { [gets $input line] >= 0 } {
  if { [regexp {^\s*- (\S+)} $line -> name] } {
    set in_net [expr {[string map {\\ {}} $name] eq $net_name}]
  }
  if { $in_net } {
    foreach {all x1 y1 x2 y2} [regexp -all -inline {RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line] {
      lappend rects [list $x1 $y1 $x2 $y2]
    }
    if { [regexp {;\s*$} $line] } {
      set in_net 0
    }
  }
}
close $input

proc decode_wire { wire rects } {
  set names [dict create]
  foreach n {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
    dict set names [set ::odb::dbWireDecoder_$n] $n
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  set rect 0
  while { 1 } {
    set name [dict get $names [$decoder next]]
    switch $name {
      END_DECODE { break }
      PATH       { lappend ops [list PATH [$decoder getLayer] [$decoder getWireType]] }
      RULE       { lappend ops [list RULE [$decoder getRule]] }
      POINT      { lappend ops [list POINT {*}[$decoder getPoint]] }
      POINT_EXT  { lappend ops [list POINT_EXT {*}[$decoder getPoint_ext]] }
      TECH_VIA   { lappend ops [list TECH_VIA [$decoder getTechVia]] }
      RECT {
        if { $rect >= [llength $rects] } {
          error "eco_patch: more patch rectangles in the wire than in the DEF."
        }
        lappend ops [list RECT {*}[lindex $rects $rect]]
        incr rect
      }
      default { error "eco_patch: wire element $name is not handled." }
    }
  }
  if { $rect != [llength $rects] } {
    error "eco_patch: $rect patch rectangles in the wire, [llength $rects] in the DEF."
  }
  return $ops
}

set ops [decode_wire $wire $rects]

# Each path of this wire is one segment or one via, with no junction.
set moved_segment 0
set moved_via 0
set new_ops {}
for {set i 0} {$i < [llength $ops]} {incr i} {
  set op [lindex $ops $i]
  if { [lindex $op 0] eq "PATH" } {
    set layer [[lindex $op 1] getName]
    set next  [lindex $ops [expr {$i + 1}]]
    set after [lindex $ops [expr {$i + 2}]]
    # M2 segment from the VIA23 to the VIA12
    if { $layer eq "M2" && [lindex $next 0] eq "POINT" && [lindex $after 0] eq "POINT" &&
         [lrange $after 1 2] eq [list $via_x_old $via_y] && [lindex $next 2] == $via_y } {
      lappend new_ops $op $next [list POINT $via_x_new $via_y]
      incr i 2
      incr moved_segment
      continue
    }
    # The VIA12 on the pin's M1
    if { $layer eq "M1" && [lindex $next 0] eq "POINT" && [lrange $next 1 2] eq [list $via_x_old $via_y] &&
         [lindex $after 0] eq "TECH_VIA" && [[lindex $after 1] getName] eq "VIA12" } {
      lappend new_ops $op [list POINT $via_x_new $via_y] $after
      incr i 2
      incr moved_via
      continue
    }
  }
  lappend new_ops $op
}
if { $moved_segment != 1 || $moved_via != 1 } {
  error "eco_patch: found $moved_segment M2 segments and $moved_via VIA12 at ($via_x_old, $via_y) on $net_name, not 1 and 1."
}

# The pin's M1 bar must hold the via where it goes
set icg [$block findInst {g_lane\[3\].u_lane/_6878_}]
if { $icg eq "NULL" || [[$icg getMaster] getName] ne "ICGx8DC_ASAP7_75t_SL" ||
     [$icg getLocation] ne {184194 125010} || [$icg getOrient] ne "MX" } {
  error "eco_patch: the ICG under the via is not route-11's."
}

# Encode the wire again from the list
set encoder [odb::dbWireEncoder]
$encoder begin $wire
set pending ""
foreach op $new_ops {
  switch [lindex $op 0] {
    PATH { set pending [lrange $op 1 2]; set rule "" }
    RULE { set rule [lindex $op 1] }
    POINT - POINT_EXT {
      if { $pending ne "" } {
        if { $rule ne "" } {
          $encoder newPath [lindex $pending 0] [lindex $pending 1] $rule
        } else {
          $encoder newPath [lindex $pending 0] [lindex $pending 1]
        }
        set pending ""
      }
      if { [lindex $op 0] eq "POINT" } {
        $encoder addPoint [lindex $op 1] [lindex $op 2]
      } else {
        $encoder addPoint [lindex $op 1] [lindex $op 2] [lindex $op 3]
      }
    }
    TECH_VIA { $encoder addTechVia [lindex $op 1] }
    RECT     { $encoder addRect {*}[lrange $op 1 4] }
  }
}
$encoder end

# The wire read back equals the list that was written
set check [decode_wire $wire $rects]
if { $check ne $new_ops } {
  error "eco_patch: the wire of $net_name read back differs from the one written."
}
puts "eco_patch: $net_name: VIA12 and the M2 segment end moved from x $via_x_old to $via_x_new at y $via_y; [llength $new_ops] wire elements"

write_db $::env(PATCH_OUT)
