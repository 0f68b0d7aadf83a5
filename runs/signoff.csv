name,figure,value
mapcache,bench_hit_latency_cycles,5
mapcache,bench_hit_throughput_pct,100
mapcache,bench_passthru_latency_cycles,2
mapcache,cell_area_um2,550616
mapcache,core_area_um2,5.23941e+06
mapcache,die_area_um2,5.33927e+06
mapcache,die_aspect,1.59345
mapcache,excepted_endpoints,24017
mapcache,exceptions,12
mapcache,hold_slack_ns,0.117734
mapcache,max_delays_ns,35
mapcache,period_ns,13.333
mapcache,power_mw,108.02
mapcache,setup_slack_ns,0.953163
mapcache,synth_cells,29767
mapcache,timed_endpoints,38763
mapcache,wire_length_um,4.90674e+06
