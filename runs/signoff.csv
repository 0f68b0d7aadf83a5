name,figure,value
mapcache,bench_hit_latency_cycles,5
mapcache,bench_hit_throughput_pct,100
mapcache,bench_passthru_latency_cycles,2
mapcache,cell_area_um2,549930
mapcache,core_area_um2,5.23941e+06
mapcache,die_area_um2,5.33927e+06
mapcache,die_aspect,1.59345
mapcache,excepted_endpoints,24013
mapcache,exceptions,12
mapcache,hold_slack_ns,0.125871
mapcache,max_delays_ns,35
mapcache,period_ns,13.333
mapcache,power_mw,105.458
mapcache,setup_slack_ns,1.01796
mapcache,synth_cells,29767
mapcache,timed_endpoints,38761
mapcache,wire_length_um,4.55016e+06
mapcache_a1,bench_hit_latency_cycles,5
mapcache_a1,bench_hit_throughput_pct,100
mapcache_a1,bench_passthru_latency_cycles,2
mapcache_a1,cell_area_um2,549930
mapcache_a1,core_area_um2,5.23941e+06
mapcache_a1,die_area_um2,5.33927e+06
mapcache_a1,die_aspect,1.59345
mapcache_a1,excepted_endpoints,24015
mapcache_a1,exceptions,12
mapcache_a1,hold_slack_ns,0.126
mapcache_a1,max_delays_ns,35
mapcache_a1,period_ns,13.333
mapcache_a1,power_mw,105.646
mapcache_a1,setup_slack_ns,0.466933
mapcache_a1,synth_cells,29760
mapcache_a1,timed_endpoints,38765
mapcache_a1,wire_length_um,4.55752e+06
mapcache_b0,bench_hit_latency_cycles,5
mapcache_b0,bench_hit_throughput_pct,100
mapcache_b0,bench_passthru_latency_cycles,2
mapcache_b0,cell_area_um2,477021
mapcache_b0,core_area_um2,5.23941e+06
mapcache_b0,die_area_um2,5.33927e+06
mapcache_b0,die_aspect,1.59345
mapcache_b0,excepted_endpoints,24111
mapcache_b0,exceptions,14
mapcache_b0,hold_slack_ns,0.059633
mapcache_b0,max_delays_ns,35
mapcache_b0,period_ns,13.333
mapcache_b0,power_mw,89.8418
mapcache_b0,setup_slack_ns,0.097693
mapcache_b0,synth_cells,29890
mapcache_b0,timed_endpoints,38957
mapcache_b0,wire_length_um,4.6976e+06
