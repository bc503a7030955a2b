name,figure,value
wrasse_pmv,bench_latency_cycles,6400
wrasse_pmv,bench_search_cycles,5760
wrasse_pmv,bench_search_end_ns,455852
wrasse_pmv,bench_search_start_ns,406892
wrasse_pmv,bench_window_cycles,18688
wrasse_pmv,cell_area_um2,793022
wrasse_pmv,core_area_um2,4.11102e+06
wrasse_pmv,die_area_um2,4.30207e+06
wrasse_pmv,excepted_endpoints,3189
wrasse_pmv,exceptions,21
wrasse_pmv,hold_slack_ns,0.046925
wrasse_pmv,max_delays_ns,18
wrasse_pmv,period_ns,8
wrasse_pmv,power_mw,118.06
wrasse_pmv,setup_slack_ns,0.15459
wrasse_pmv,synth_cells,35200
wrasse_pmv,timed_endpoints,32300
wrasse_pmv,wire_length_um,3.3748e+06
wrasse_pmv_eco1,bench_latency_cycles,6400
wrasse_pmv_eco1,bench_search_cycles,5760
wrasse_pmv_eco1,bench_search_end_ns,455852
wrasse_pmv_eco1,bench_search_start_ns,406892
wrasse_pmv_eco1,bench_window_cycles,18688
wrasse_pmv_eco1,cell_area_um2,776082
wrasse_pmv_eco1,core_area_um2,4.08988e+06
wrasse_pmv_eco1,die_area_um2,4.27992e+06
wrasse_pmv_eco1,excepted_endpoints,3185
wrasse_pmv_eco1,exceptions,21
wrasse_pmv_eco1,hold_slack_ns,0.050288
wrasse_pmv_eco1,max_delays_ns,18
wrasse_pmv_eco1,period_ns,8
wrasse_pmv_eco1,power_mw,117.063
wrasse_pmv_eco1,setup_slack_ns,0.163336
wrasse_pmv_eco1,synth_cells,35104
wrasse_pmv_eco1,timed_endpoints,31800
wrasse_pmv_eco1,wire_length_um,3.22967e+06
wrasse_pmv_eco2,bench_latency_cycles,6400
wrasse_pmv_eco2,bench_search_cycles,5760
wrasse_pmv_eco2,bench_search_end_ns,455852
wrasse_pmv_eco2,bench_search_start_ns,406892
wrasse_pmv_eco2,bench_window_cycles,18688
wrasse_pmv_eco2,cell_area_um2,793031
wrasse_pmv_eco2,core_area_um2,4.11102e+06
wrasse_pmv_eco2,die_area_um2,4.30207e+06
wrasse_pmv_eco2,excepted_endpoints,3189
wrasse_pmv_eco2,exceptions,21
wrasse_pmv_eco2,hold_slack_ns,0.046925
wrasse_pmv_eco2,max_delays_ns,18
wrasse_pmv_eco2,period_ns,8
wrasse_pmv_eco2,power_mw,118.059
wrasse_pmv_eco2,setup_slack_ns,0.15459
wrasse_pmv_eco2,synth_cells,35006
wrasse_pmv_eco2,timed_endpoints,32300
wrasse_pmv_eco2,wire_length_um,3.37488e+06
