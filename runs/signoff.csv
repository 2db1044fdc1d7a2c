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
