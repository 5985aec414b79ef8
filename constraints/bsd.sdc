# ----------------------------------------------------------------------------
# bsd.sdc : clocks, port budgets and crossings for every mode
# ----------------------------------------------------------------------------

# Units are ps and fF. SIGNOFF_MODE is func or shift at sign-off; the flow
# reads this file with neither, leaves scan_en and test_mode free, and uses
# the functional clocks.

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
set mode ""
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}
if {$mode ni {"" func shift}} {
  error "bsd.sdc: unknown SIGNOFF_MODE '$mode'"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The flow reads the first clk_period below as the synthesis target.
set clk_period  909
set hclk_period 2500
set clk_hold    8
set clk_setup   27
set hclk_hold   8
set hclk_setup  75

# Scan shift runs both clocks at 100 MHz.
if {$mode eq "shift"} {
  set clk_period  10000
  set hclk_period 10000
  set hclk_setup  27
}

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup $clk_setup  [get_clocks clk]
set_clock_uncertainty -hold  $clk_hold   [get_clocks clk]
set_clock_uncertainty -setup $hclk_setup [get_clocks hclk]
set_clock_uncertainty -hold  $hclk_hold  [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so they carry twice the derate.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------
# Functional mode: scan and test logic idle.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Flow: test_mode is static in both modes, so its paths to the reset muxes
# are not timed there; scan_en stays free so that shift paths get repair.
if {$mode eq ""} {
  set_case_analysis 0 [get_ports test_mode]
}

# Shift mode: chains shift, reset synchronisers bypassed, SRAMs disabled.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
set link_inputs  [get_ports -filter "direction == input"  {cand_* res_*}]
set link_outputs [get_ports -filter "direction == output" {cand_* res_*}]
set ahb_inputs   [get_ports -filter "direction == input"  ahb_*]
set ahb_outputs  [get_ports -filter "direction == output" ahb_*]
set core_inputs  [get_ports {clk rst_n scan_en test_mode}]
set hclk_inputs  [get_ports {hclk hresetn}]

# Scan ports take the clock of their chain. The flow stitches chain 15 on
# hclk and chains 0 to 14 on clk.
set hclk_registers [all_registers -clock hclk -cells]
set scan_ahb       [get_ports {scan_in[15] scan_out[15]}]
set scan_core      {}
foreach port [get_ports {scan_in* scan_out*}] {
  if {[get_full_name $port] ni {scan_in[15] scan_out[15]}} {
    lappend scan_core $port
  }
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set link_driver BUFx2_ASAP7_75t_R
set link_load   5
set ahb_driver  BUFx2_ASAP7_75t_R
set ahb_load    8

# The tester drives and loads every port alike in shift mode.
if {$mode eq "shift"} {
  set link_driver BUFx4_ASAP7_75t_R
  set link_load   8
  set ahb_driver  BUFx4_ASAP7_75t_R
}

set_driving_cell -lib_cell $link_driver      $link_inputs
set_driving_cell -lib_cell $ahb_driver       $ahb_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R $core_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R $hclk_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports scan_in*]

set_load $link_load $link_outputs
set_load $ahb_load  $ahb_outputs
set_load 8          [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set ahb_arrival  [at_mean_arrival hclk]

# Functional mode, and the flow's run.
set link_in   360
set link_out  410
set ahb_in    [expr {round(0.55 * $hclk_period)}]
set ahb_out   [expr {round(0.55 * $hclk_period)}]
set core_in   [expr {ceil(0.40 * $clk_period)}]
set core_out  [expr {ceil(0.45 * $clk_period)}]
set hclk_in   [expr {ceil(0.40 * $hclk_period)}]
set hclk_out  [expr {ceil(0.45 * $hclk_period)}]

# Shift mode: every port at 30% of the 10 ns period.
if {$mode eq "shift"} {
  set link_in   3000
  set link_out  3000
  set ahb_in    3000
  set ahb_out   3000
  set core_in   3000
  set core_out  3000
  set hclk_in   3000
  set hclk_out  3000
}

# West edge: candidate link and result stream
set_input_delay  -max $link_in  {*}$core_arrival $link_inputs
set_input_delay  -min 0         {*}$core_arrival $link_inputs
set_output_delay -max $link_out {*}$core_arrival $link_outputs
set_output_delay -min 0         {*}$core_arrival $link_outputs

# South edge: AHB-Lite
set_input_delay  -max $ahb_in   {*}$ahb_arrival $ahb_inputs
set_input_delay  -min 0         {*}$ahb_arrival $ahb_inputs
set_output_delay -max $ahb_out  {*}$ahb_arrival $ahb_outputs
set_output_delay -min 0         {*}$ahb_arrival $ahb_outputs

# Resets, test and scan ports
set core_static [get_ports {rst_n scan_en test_mode}]
set_input_delay  -max $core_in  {*}$core_arrival $core_static
set_input_delay  -min 0         {*}$core_arrival $core_static
set_input_delay  -max $hclk_in  {*}$ahb_arrival  [get_ports hresetn]
set_input_delay  -min 0         {*}$ahb_arrival  [get_ports hresetn]

foreach port $scan_core {
  if {[get_property $port direction] eq "input"} {
    set_input_delay  -max $core_in  {*}$core_arrival $port
    set_input_delay  -min 0         {*}$core_arrival $port
  } else {
    set_output_delay -max $core_out {*}$core_arrival $port
    set_output_delay -min 0         {*}$core_arrival $port
  }
}
foreach port $scan_ahb {
  if {[get_property $port direction] eq "input"} {
    set_input_delay  -max $hclk_in  {*}$ahb_arrival $port
    set_input_delay  -min 0         {*}$ahb_arrival $port
  } else {
    set_output_delay -max $hclk_out {*}$ahb_arrival $port
    set_output_delay -min 0         {*}$ahb_arrival $port
  }
}

# ----------------------------------------------------------------------------
# Crossing nets
# ----------------------------------------------------------------------------
# Synchroniser stages (bsd_sync2 instances u_sync) and the crossing unit's
# registers (u_cdc) are found by name and split by the clock that captures
# them. The exceptions name their nets, which the flow keeps when it swaps
# each flop for its scan twin. A net on a port, or driven from a port
# through a chain of buffers and inverters that the flow inserts, is left
# to the reset exceptions below, and a net between two stages keeps its
# timing.
proc port_driven { net } {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [get_ports -quiet -of_objects $net]]} {
      return 1
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      return 0
    }
    set inputs [get_pins -quiet -of_objects [get_cells -of_objects $drivers] -filter "direction == input"]
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [get_nets -quiet -of_objects $inputs]
    if {![llength $net]} {
      return 0
    }
  }
  error "bsd.sdc: driver chain of [get_full_name $net] longer than 32 cells"
}

proc crossing_nets { cells direction } {
  set nets {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == $direction"] {
      if {$direction eq "input" && [get_property $pin lib_pin_name] ne "D"} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net] || [port_driven $net]} {
        continue
      }
      set inner 0
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {$direction eq "input" && [string match *u_sync* [get_full_name $driver]]} {
          set inner 1
        }
      }
      if {!$inner} {
        lappend nets $net
      }
    }
  }
  return $nets
}

set core_sync {}
set ahb_sync  {}
set core_cdc  {}
set ahb_cdc   {}
foreach cell [all_registers -clock clk -cells] {
  set name [get_full_name $cell]
  if {[string match *u_sync* $name]} {
    lappend core_sync $cell
  } elseif {[string match *u_cdc* $name]} {
    lappend core_cdc $cell
  }
}
foreach cell $hclk_registers {
  set name [get_full_name $cell]
  if {[string match *u_sync* $name]} {
    lappend ahb_sync $cell
  } elseif {[string match *u_cdc* $name]} {
    lappend ahb_cdc $cell
  }
}

set core_sync_inputs [crossing_nets $core_sync input]
set ahb_sync_inputs  [crossing_nets $ahb_sync input]
set core_cdc_outputs [crossing_nets $core_cdc output]
set ahb_cdc_outputs  [crossing_nets $ahb_cdc output]

# An empty list would widen an exception to every path.
foreach group {core_sync_inputs ahb_sync_inputs core_cdc_outputs ahb_cdc_outputs} {
  if {![llength [set $group]]} {
    error "bsd.sdc: no net found for $group"
  }
}

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# clk and hclk are asynchronous. Each crossing keeps a bound of one clk
# period, taken without clock latency, and has no hold check.
set crossing_bound $clk_period

# Request toggle into its clk synchroniser.
set_max_delay $crossing_bound -ignore_clock_latency -through $core_sync_inputs -to [get_clocks clk]
# Hold is meaningless between asynchronous clocks.
set_false_path -hold -through $core_sync_inputs -to [get_clocks clk]

# Acknowledge toggle and interrupt into their hclk synchronisers.
set_max_delay $crossing_bound -ignore_clock_latency -through $ahb_sync_inputs -to [get_clocks hclk]
# Hold is meaningless between asynchronous clocks.
set_false_path -hold -through $ahb_sync_inputs -to [get_clocks hclk]

# Address and write data: held by hclk registers while the request toggle
# is in flight, and captured in clk under the synchronised toggle.
set_max_delay $crossing_bound -ignore_clock_latency -through $ahb_cdc_outputs -to [get_clocks clk]
# The captured data is stable for two clk cycles before its select.
set_false_path -hold -through $ahb_cdc_outputs -to [get_clocks clk]

# Read data: held by clk registers while the acknowledge toggle is in
# flight, and captured in hclk under the synchronised toggle.
set_max_delay $crossing_bound -ignore_clock_latency -through $core_cdc_outputs -to [get_clocks hclk]
# The captured data is stable for two hclk cycles before its select.
set_false_path -hold -through $core_cdc_outputs -to [get_clocks hclk]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# With test_mode at 0, each reset port reaches the other domain only at its
# synchroniser's first stage. With test_mode at 1 or free, it also reaches
# that domain's registers through the bypass, where it is held static.

# rst_n is asserted at any time, asynchronous to hclk.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks hclk]
# rst_n keeps no hold relation to hclk.
set_false_path -hold -from [get_ports rst_n] -to [get_clocks hclk]

# hresetn is driven in hclk and its budget takes 40% of that period, so
# its bound into clk is one hclk period.
set_max_delay $hclk_period -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
# hresetn keeps no hold relation to clk.
set_false_path -hold -from [get_ports hresetn] -to [get_clocks clk]

# In the functional mode rst_n reaches clk registers only at its synchroniser.
if {$mode eq "func"} {
  # rst_n is asserted at any time, asynchronous to clk.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk]
  # rst_n keeps no hold relation to clk.
  set_false_path -hold -from [get_ports rst_n] -to [get_clocks clk]
}

# ----------------------------------------------------------------------------
# Test inputs in the flow's run
# ----------------------------------------------------------------------------
# scan_en and test_mode are timed against clk and also reach hclk scan flops
# and reset muxes. They are static in the functional mode and change only
# in shift, where both clocks run at 10 ns, so the flow bounds those paths
# by the shift period instead of timing two asynchronous clocks together.
if {$mode eq ""} {
  set test_inputs [get_ports {scan_en test_mode}]
  set_max_delay 10000 -ignore_clock_latency -from $test_inputs -to [get_clocks hclk]
  # Static inputs keep no hold relation to the other clock.
  set_false_path -hold -from $test_inputs -to [get_clocks hclk]

  # scan_en is held at 0 in the functional mode and changes only in shift,
  # where clk runs at 10 ns, so its setup into clk is taken over 11 periods
  # and its hold stays at the launch edge.
  set_multicycle_path 11 -setup -from [get_ports scan_en] -to [get_clocks clk]
  set_multicycle_path 10 -hold  -from [get_ports scan_en] -to [get_clocks clk]
}
