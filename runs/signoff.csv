name,figure,value
ofe,bench_clustered_cycles_per_event,5
ofe,bench_cycles_per_event,5
ofe,bench_latency_cycles,30
ofe,cell_area_um2,1.08343e+06
ofe,core_area_um2,3.49576e+06
ofe,die_area_um2,3.57892e+06
ofe,excepted_endpoints,2432
ofe,exceptions,8
ofe,hold_slack_ns,0.053125
ofe,max_delays_ns,48.7
ofe,period_ns,8.7
ofe,power_mw,75.2816
ofe,setup_slack_ns,-0.10112
ofe,synth_cells,63282
ofe,timed_endpoints,28175
ofe,wire_length_um,6.0482e+06
