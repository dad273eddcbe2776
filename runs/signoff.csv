name,figure,value
glarus_cfr,bench_cycles,49600
glarus_cfr,bench_latency_cycles,74
glarus_cfr,bench_samples_per_cycle,1
glarus_cfr,bench_traffic_end_ns,43929
glarus_cfr,bench_traffic_start_ns,41197
glarus_cfr,cell_area_um2,8850.73
glarus_cfr,core_area_um2,19744.8
glarus_cfr,die_area_um2,21051.2
glarus_cfr,excepted_endpoints,1308
glarus_cfr,exceptions,18
glarus_cfr,hold_slack_ns,0.004682
glarus_cfr,max_delays_ns,0.889
glarus_cfr,period_ns,0.889
glarus_cfr,power_mw,81.6006
glarus_cfr,setup_slack_ns,0.011603
glarus_cfr,synth_cells,61946
glarus_cfr,timed_endpoints,21409
glarus_cfr,wire_length_um,285515
