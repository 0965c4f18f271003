name,figure,value
ofe,bench_clustered_cycles_per_event,5
ofe,bench_cycles_per_event,5
ofe,bench_latency_cycles,30
ofe,cell_area_um2,1.0898e+06
ofe,core_area_um2,3.49576e+06
ofe,die_area_um2,3.57892e+06
ofe,excepted_endpoints,2536
ofe,exceptions,7
ofe,hold_slack_ns,0.054291
ofe,max_delays_ns,48.7
ofe,period_ns,8.7
ofe,power_mw,74.4765
ofe,setup_slack_ns,0.061694
ofe,synth_cells,63276
ofe,timed_endpoints,34469
ofe,wire_length_um,6.20998e+06
