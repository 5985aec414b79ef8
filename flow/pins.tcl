# ----------------------------------------------------------------------------
# pins.tcl : block pins by edge
# ----------------------------------------------------------------------------

# Spreads PINS evenly along one edge between FROM and TO (um).
proc place_edge { edge pins from to } {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set count [llength $pins]
  set step  [expr {($to - $from) / max($count, 1)}]
  set index 0
  foreach pin $pins {
    set along [expr {$from + ($index + 0.5) * $step}]
    if { $edge eq "west" } {
      place_pin -pin_name $pin -layer M4 -pin_size {0.144 0.024} -force_to_die_boundary \
        -location [list 0 $along]
    } else {
      place_pin -pin_name $pin -layer M5 -pin_size {0.024 0.144} -force_to_die_boundary \
        -location [list $along [expr {[$die yMin] / 1000.0}]]
    }
    incr index
  }
}

# Port bits in bus order
proc port_bits { pattern } {
  set bits {}
  foreach port [lsort -dictionary [get_ports $pattern]] {
    lappend bits [get_name $port]
  }
  return [lsort -dictionary $bits]
}

set block    [ord::get_db_block]
set die_xmax [expr {[[$block getDieArea] xMax] / 1000.0}]
set die_ymax [expr {[[$block getDieArea] yMax] / 1000.0}]
set centre   [expr {$die_xmax / 2.0}]

# ----------------------------------------------------------------------------
# West edge: candidates in the north half, results in the south half
# ----------------------------------------------------------------------------
set candidate_pins [concat cand_valid cand_sop cand_ready [port_bits cand_data*]]
set result_pins    [concat res_valid res_ready res_last [port_bits res_type*] [port_bits res_data*]]

place_edge west $result_pins    2.0 [expr {$die_ymax / 2.0}]
place_edge west $candidate_pins [expr {$die_ymax / 2.0}] [expr {$die_ymax - 2.0}]

# ----------------------------------------------------------------------------
# South edge: AHB west of centre, clock at the centre, scan east of centre
# ----------------------------------------------------------------------------
set ahb_pins [concat [port_bits ahb_*] hresetn hclk rst_n]
set pitch    1.0

place_edge south $ahb_pins [expr {$centre - 2.0 - $pitch * [llength $ahb_pins]}] [expr {$centre - 2.0}]
place_edge south clk [expr {$centre - 0.5}] [expr {$centre + 0.5}]

set scan_pins [concat scan_en test_mode [port_bits scan_in*] [port_bits scan_out*]]
place_edge south $scan_pins [expr {$centre + 2.0}] [expr {$centre + 2.0 + $pitch * [llength $scan_pins]}]
