name,figure,value
oshogbo_rtm,bench_codeword_cycles,91
oshogbo_rtm,bench_latency_cycles,194
oshogbo_rtm,bench_latency_max_cycles,204
oshogbo_rtm,cell_area_um2,12220.9
oshogbo_rtm,core_area_um2,29262.6
oshogbo_rtm,die_area_um2,29787.5
oshogbo_rtm,excepted_endpoints,916
oshogbo_rtm,exceptions,30
oshogbo_rtm,hold_slack_ns,0.007044
oshogbo_rtm,max_delays_ns,1.9411
oshogbo_rtm,period_ns,0.9411
oshogbo_rtm,power_mw,107.567
oshogbo_rtm,setup_slack_ns,0.007304
oshogbo_rtm,synth_cells,80723
oshogbo_rtm,timed_endpoints,33780
oshogbo_rtm,wire_length_um,562716
oshogbo_rtm_lock_lost,bench_codeword_cycles,91
oshogbo_rtm_lock_lost,bench_latency_cycles,193
oshogbo_rtm_lock_lost,cell_area_um2,12118.4
oshogbo_rtm_lock_lost,core_area_um2,29262.6
oshogbo_rtm_lock_lost,die_area_um2,29787.5
oshogbo_rtm_lock_lost,excepted_endpoints,916
oshogbo_rtm_lock_lost,exceptions,34
oshogbo_rtm_lock_lost,hold_slack_ns,0.008481
oshogbo_rtm_lock_lost,max_delays_ns,1.9411
oshogbo_rtm_lock_lost,period_ns,0.9411
oshogbo_rtm_lock_lost,power_mw,107.391
oshogbo_rtm_lock_lost,setup_slack_ns,0.017949
oshogbo_rtm_lock_lost,synth_cells,80546
oshogbo_rtm_lock_lost,timed_endpoints,34042
oshogbo_rtm_lock_lost,wire_length_um,548530
