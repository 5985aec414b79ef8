name,figure,value
bsd,bench_cycles,23272
bsd,bench_step_issue_cycles,8
bsd,bench_step_latency_cycles,13
bsd,cell_area_um2,14862.7
bsd,core_area_um2,58603
bsd,die_area_um2,60756.4
bsd,excepted_endpoints,4664
bsd,exceptions,18
bsd,hold_slack_ns,-0.05928
bsd,max_delays_ns,13.409
bsd,period_ns,0.909
bsd,power_mw,135.006
bsd,setup_slack_ns,-0.139391
bsd,synth_cells,81266
bsd,timed_endpoints,67943
bsd,wire_length_um,898731
