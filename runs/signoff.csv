name,figure,value
bsd,bench_cycles,24393
bsd,bench_step_issue_cycles,11
bsd,bench_step_latency_cycles,13
bsd,cell_area_um2,11255.2
bsd,core_area_um2,47215.2
bsd,die_area_um2,49150
bsd,excepted_endpoints,480
bsd,exceptions,18
bsd,hold_slack_ns,0.004897
bsd,max_delays_ns,13.409
bsd,period_ns,0.909
bsd,power_mw,107.05
bsd,setup_slack_ns,0.005299
bsd,synth_cells,68400
bsd,timed_endpoints,56219
bsd,wire_length_um,752308
