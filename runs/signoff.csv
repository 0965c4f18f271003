name,figure,value
ofe,bench_clustered_cycles_per_event,5
ofe,bench_cycles_per_event,5
ofe,bench_latency_cycles,30
ofe,cell_area_um2,1.09299e+06
ofe,core_area_um2,3.49576e+06
ofe,die_area_um2,3.57892e+06
ofe,excepted_endpoints,2426
ofe,exceptions,8
ofe,hold_slack_ns,0.005593
ofe,max_delays_ns,48.7
ofe,period_ns,8.7
ofe,power_mw,70.0455
ofe,setup_slack_ns,-0.809515
ofe,synth_cells,62060
ofe,timed_endpoints,28262
ofe,wire_length_um,5.65476e+06
