name,figure,value
bsd,bench_cycles,24173
bsd,bench_step_issue_cycles,11
bsd,bench_step_latency_cycles,13
bsd,cell_area_um2,11243
bsd,core_area_um2,47215.2
bsd,die_area_um2,49150
bsd,excepted_endpoints,4526
bsd,exceptions,18
bsd,hold_slack_ns,0.001112
bsd,max_delays_ns,13.409
bsd,period_ns,0.909
bsd,power_mw,107.172
bsd,setup_slack_ns,0.003872
bsd,synth_cells,67777
bsd,timed_endpoints,56225
bsd,wire_length_um,745797
