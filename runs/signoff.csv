name,figure,value
cpr_slice,bench_latency_spread_cycles,0
cpr_slice,bench_refine_latency_cycles,22
cpr_slice,bench_words_per_cycle,1
cpr_slice,cell_area_um2,9387.01
cpr_slice,core_area_um2,27155.5
cpr_slice,die_area_um2,27874.3
cpr_slice,excepted_endpoints,33495
cpr_slice,exceptions,19
cpr_slice,hold_slack_ns,0.006767
cpr_slice,max_delays_ns,10.941
cpr_slice,period_ns,0.941
cpr_slice,power_mw,26.2069
cpr_slice,setup_slack_ns,0.040116
cpr_slice,synth_cells,56086
cpr_slice,timed_endpoints,55923
cpr_slice,wire_length_um,268867
cpr_slice_1g125,bench_latency_spread_cycles,0
cpr_slice_1g125,bench_refine_latency_cycles,22
cpr_slice_1g125,bench_words_per_cycle,1
cpr_slice_1g125,cell_area_um2,9432.02
cpr_slice_1g125,core_area_um2,27155.5
cpr_slice_1g125,die_area_um2,27874.3
cpr_slice_1g125,excepted_endpoints,33495
cpr_slice_1g125,exceptions,19
cpr_slice_1g125,hold_slack_ns,0.009333
cpr_slice_1g125,max_delays_ns,10.888
cpr_slice_1g125,period_ns,0.888
cpr_slice_1g125,power_mw,27.9806
cpr_slice_1g125,setup_slack_ns,0.024672
cpr_slice_1g125,synth_cells,56086
cpr_slice_1g125,timed_endpoints,55923
cpr_slice_1g125,wire_length_um,272057
cpr_slice_2x128,bench_latency_spread_cycles,0
cpr_slice_2x128,bench_refine_latency_cycles,22
cpr_slice_2x128,bench_words_per_cycle,1
cpr_slice_2x128,cell_area_um2,9399.68
cpr_slice_2x128,core_area_um2,27155.5
cpr_slice_2x128,die_area_um2,27874.3
cpr_slice_2x128,excepted_endpoints,33861
cpr_slice_2x128,exceptions,19
cpr_slice_2x128,hold_slack_ns,0.007686
cpr_slice_2x128,max_delays_ns,10.941
cpr_slice_2x128,period_ns,0.941
cpr_slice_2x128,power_mw,20.3158
cpr_slice_2x128,setup_slack_ns,0.032018
cpr_slice_2x128,synth_cells,55954
cpr_slice_2x128,timed_endpoints,56493
cpr_slice_2x128,wire_length_um,266955
cpr_slice_eco2,bench_latency_spread_cycles,0
cpr_slice_eco2,bench_refine_latency_cycles,22
cpr_slice_eco2,bench_words_per_cycle,1
cpr_slice_eco2,cell_area_um2,9387.01
cpr_slice_eco2,core_area_um2,27155.5
cpr_slice_eco2,die_area_um2,27874.3
cpr_slice_eco2,excepted_endpoints,33495
cpr_slice_eco2,exceptions,19
cpr_slice_eco2,hold_slack_ns,0.006767
cpr_slice_eco2,max_delays_ns,10.941
cpr_slice_eco2,period_ns,0.941
cpr_slice_eco2,power_mw,26.2071
cpr_slice_eco2,setup_slack_ns,0.040116
cpr_slice_eco2,synth_cells,55585
cpr_slice_eco2,timed_endpoints,55923
cpr_slice_eco2,wire_length_um,268892
cpr_slice_rect,bench_latency_spread_cycles,0
cpr_slice_rect,bench_refine_latency_cycles,22
cpr_slice_rect,bench_words_per_cycle,1
cpr_slice_rect,cell_area_um2,9440.38
cpr_slice_rect,core_area_um2,20188.6
cpr_slice_rect,die_area_um2,20822.9
cpr_slice_rect,excepted_endpoints,33471
cpr_slice_rect,exceptions,19
cpr_slice_rect,hold_slack_ns,0.006214
cpr_slice_rect,max_delays_ns,10.941
cpr_slice_rect,period_ns,0.941
cpr_slice_rect,power_mw,26.336
cpr_slice_rect,setup_slack_ns,0.032712
cpr_slice_rect,synth_cells,56086
cpr_slice_rect,timed_endpoints,55899
cpr_slice_rect,wire_length_um,276201
