name,figure,value
dtf_tile,bench_event_interval_cycles,274
dtf_tile,bench_jet_latency_cycles,302
dtf_tile,bench_merge_interval_cycles,26
dtf_tile,cell_area_um2,6786.67
dtf_tile,core_area_um2,9609.27
dtf_tile,die_area_um2,10044.1
dtf_tile,excepted_endpoints,0
dtf_tile,exceptions,2
dtf_tile,hold_slack_ns,0.009042
dtf_tile,period_ns,0.7127
dtf_tile,power_mw,5.79404
dtf_tile,setup_slack_ns,0.021545
dtf_tile,synth_cells,38065
dtf_tile,timed_endpoints,30362
dtf_tile,wire_length_um,176638
rainy_dtf,bench_event_interval_cycles,274
rainy_dtf,bench_jet_latency_cycles,302
rainy_dtf,bench_merge_interval_cycles,26
rainy_dtf,cell_area_um2,5448.43
rainy_dtf,core_area_um2,97733.4
rainy_dtf,die_area_um2,99300.4
rainy_dtf,excepted_endpoints,740
rainy_dtf,exceptions,14
rainy_dtf,hold_slack_ns,0.010345
rainy_dtf,max_delays_ns,15.7127
rainy_dtf,multicycles,7
rainy_dtf,period_ns,0.7127
rainy_dtf,power_mw,49.6033
rainy_dtf,setup_slack_ns,0.00588
rainy_dtf,synth_cells,22965
rainy_dtf,timed_endpoints,21442
rainy_dtf,wire_length_um,348025
