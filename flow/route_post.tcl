# ----------------------------------------------------------------------------
# route_post.tcl : slew and capacitance again after the global-route repair
# ----------------------------------------------------------------------------

# The stock global-route stage repairs slew and capacitance before timing
# repair and not after it. On route-5's global-route database a fresh
# global route read 437.8 ps at g_lane[3].u_lane/fifo[1][6] D (limit
# 320 ps): a placement buffer at x = 16.7 um drove four lane-3 flops at
# x = 178 um. Sign-off of the routed base layout read 459.7 ps there, one
# of 10 slew misses (runs/route-5.rst). Slew and capacitance are repaired
# once more here, with 10% margin, on the global routes of the stage.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_slew.rpt
estimate_parasitics -global_routing
utl::info FLW 1046 "After the second slew repair: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations."
report_worst_slack -max
report_worst_slack -min
