name,figure,value
oshogbo_rtm,bench_codeword_cycles,91
oshogbo_rtm,bench_latency_cycles,193
oshogbo_rtm,cell_area_um2,12118.4
oshogbo_rtm,core_area_um2,29262.6
oshogbo_rtm,die_area_um2,29787.5
oshogbo_rtm,excepted_endpoints,912
oshogbo_rtm,exceptions,30
oshogbo_rtm,hold_slack_ns,0.008481
oshogbo_rtm,max_delays_ns,1.9411
oshogbo_rtm,period_ns,0.9411
oshogbo_rtm,power_mw,107.391
oshogbo_rtm,setup_slack_ns,0.017852
oshogbo_rtm,synth_cells,80769
oshogbo_rtm,timed_endpoints,34036
oshogbo_rtm,wire_length_um,548274
