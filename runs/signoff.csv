name,figure,value
glarus_cfr,bench_cycles,51687
glarus_cfr,bench_idle_end_ns,45804
glarus_cfr,bench_idle_start_ns,43937
glarus_cfr,bench_latency_cycles,74
glarus_cfr,bench_samples_per_cycle,1
glarus_cfr,bench_traffic_end_ns,43933
glarus_cfr,bench_traffic_start_ns,41202
glarus_cfr,cell_area_um2,6250.88
glarus_cfr,core_area_um2,19744.8
glarus_cfr,die_area_um2,21051.2
glarus_cfr,excepted_endpoints,392
glarus_cfr,exceptions,18
glarus_cfr,hold_slack_ns,0.013687
glarus_cfr,max_delays_ns,0.889
glarus_cfr,period_ns,0.889
glarus_cfr,power_mw,72.0656
glarus_cfr,setup_slack_ns,0.013888
glarus_cfr,synth_cells,43876
glarus_cfr,timed_endpoints,18225
glarus_cfr,wire_length_um,223148
