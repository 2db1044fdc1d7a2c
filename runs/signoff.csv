name,figure,value
dtf_tile,bench_event_interval_cycles,274
dtf_tile,bench_jet_latency_cycles,302
dtf_tile,bench_merge_interval_cycles,26
dtf_tile,cell_area_um2,6999.74
dtf_tile,core_area_um2,9571.01
dtf_tile,die_area_um2,10003
dtf_tile,excepted_endpoints,0
dtf_tile,exceptions,2
dtf_tile,hold_slack_ns,0.011749
dtf_tile,period_ns,0.7127
dtf_tile,power_mw,5.34201
dtf_tile,setup_slack_ns,0.014958
dtf_tile,synth_cells,41286
dtf_tile,timed_endpoints,30982
dtf_tile,wire_length_um,181976
rainy_dtf,bench_event_interval_cycles,274
rainy_dtf,bench_jet_latency_cycles,302
rainy_dtf,bench_merge_interval_cycles,26
rainy_dtf,cell_area_um2,5354.77
rainy_dtf,core_area_um2,96112.5
rainy_dtf,die_area_um2,97652.9
rainy_dtf,excepted_endpoints,740
rainy_dtf,exceptions,14
rainy_dtf,hold_slack_ns,0.007972
rainy_dtf,max_delays_ns,15.7127
rainy_dtf,multicycles,7
rainy_dtf,period_ns,0.7127
rainy_dtf,power_mw,45.2806
rainy_dtf,setup_slack_ns,0.007702
rainy_dtf,synth_cells,23571
rainy_dtf,timed_endpoints,21518
rainy_dtf,wire_length_um,374957
