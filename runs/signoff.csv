name,figure,value
fhtx,bench_msps,132.86
fhtx,bench_prb_latency_cycles,31
fhtx,cell_area_um2,4252.71
fhtx,cell_power_mw,13.1619
fhtx,core_area_um2,30407.9
fhtx,die_area_um2,31181.8
fhtx,excepted_endpoints,0
fhtx,exceptions,1
fhtx,hold_slack_ns,0.009424
fhtx,period_ns,0.904
fhtx,power_mw,67.7418
fhtx,setup_slack_ns,0.021103
fhtx,synth_cells,24650
fhtx,timed_endpoints,22030
fhtx,wire_length_um,169246
fhtx_1229,bench_msps,147.59
fhtx_1229,bench_prb_latency_cycles,31
fhtx_1229,cell_area_um2,4427.07
fhtx_1229,cell_power_mw,15.1587
fhtx_1229,core_area_um2,30407.9
fhtx_1229,die_area_um2,31181.8
fhtx_1229,excepted_endpoints,0
fhtx_1229,exceptions,1
fhtx_1229,hold_slack_ns,0.009684
fhtx_1229,period_ns,0.8138
fhtx_1229,power_mw,75.7214
fhtx_1229,setup_slack_ns,0.019604
fhtx_1229,synth_cells,26316
fhtx_1229,timed_endpoints,22021
fhtx_1229,wire_length_um,174232
