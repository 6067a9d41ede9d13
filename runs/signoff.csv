name,figure,value
cpr_slice,bench_latency_spread_cycles,0
cpr_slice,bench_refine_latency_cycles,22
cpr_slice,bench_words_per_cycle,1
cpr_slice,cell_area_um2,9422.66
cpr_slice,core_area_um2,28002.3
cpr_slice,die_area_um2,28731.3
cpr_slice,excepted_endpoints,288
cpr_slice,exceptions,18
cpr_slice,hold_slack_ns,0.007531
cpr_slice,max_delays_ns,0.941
cpr_slice,period_ns,0.941
cpr_slice,power_mw,38.9652
cpr_slice,setup_slack_ns,0.037117
cpr_slice,synth_cells,55992
cpr_slice,timed_endpoints,44636
cpr_slice,wire_length_um,269151
