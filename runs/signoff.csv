name,figure,value
fhtx,bench_msps,132.86
fhtx,bench_prb_latency_cycles,31
fhtx,cell_area_um2,3939.91
fhtx,cell_power_1_5_mw,11.1046
fhtx,cell_power_mw,11.1046
fhtx,core_area_um2,30407.9
fhtx,die_area_um2,31181.8
fhtx,excepted_endpoints,0
fhtx,exceptions,1
fhtx,hold_slack_ns,0.011295
fhtx,period_ns,0.904
fhtx,power_mw,65.6952
fhtx,setup_slack_ns,0.024307
fhtx,synth_cells,24853
fhtx,timed_endpoints,22120
fhtx,wire_length_um,160578
fhtx_1229,bench_msps,147.59
fhtx_1229,bench_prb_latency_cycles,31
fhtx_1229,cell_area_um2,4038.53
fhtx_1229,cell_power_1_5_mw,12.7172
fhtx_1229,cell_power_mw,12.7172
fhtx_1229,core_area_um2,30407.9
fhtx_1229,die_area_um2,31181.8
fhtx_1229,excepted_endpoints,0
fhtx_1229,exceptions,1
fhtx_1229,hold_slack_ns,0.010235
fhtx_1229,period_ns,0.8138
fhtx_1229,power_mw,73.2876
fhtx_1229,setup_slack_ns,0.022017
fhtx_1229,synth_cells,26431
fhtx_1229,timed_endpoints,22138
fhtx_1229,wire_length_um,168849
