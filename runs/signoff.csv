name,figure,value
fhtx,bench_msps,132.86
fhtx,bench_prb_latency_cycles,31
fhtx,cell_area_um2,4224.04
fhtx,core_area_um2,30407.9
fhtx,die_area_um2,31181.8
fhtx,excepted_endpoints,0
fhtx,exceptions,1
fhtx,hold_slack_ns,0.009084
fhtx,period_ns,0.904
fhtx,power_mw,78.7538
fhtx,setup_slack_ns,0.020997
fhtx,synth_cells,24747
fhtx,timed_endpoints,21745
fhtx,wire_length_um,167920
fhtx_1229,bench_msps,147.59
fhtx_1229,bench_prb_latency_cycles,31
fhtx_1229,cell_area_um2,4350.6
fhtx_1229,core_area_um2,30407.9
fhtx_1229,die_area_um2,31181.8
fhtx_1229,excepted_endpoints,0
fhtx_1229,exceptions,1
fhtx_1229,hold_slack_ns,0.009493
fhtx_1229,period_ns,0.8138
fhtx_1229,power_mw,88.0733
fhtx_1229,setup_slack_ns,0.020046
fhtx_1229,synth_cells,25739
fhtx_1229,timed_endpoints,21745
fhtx_1229,wire_length_um,171862
