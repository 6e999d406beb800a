name,figure,value
fhtx,bench_msps,132.86
fhtx,bench_prb_latency_cycles,32
fhtx,cell_area_um2,3308.99
fhtx,cell_power_1_5_mw,9.08751
fhtx,cell_power_mw,9.08751
fhtx,core_area_um2,28930.9
fhtx,die_area_um2,29685.9
fhtx,excepted_endpoints,0
fhtx,exceptions,1
fhtx,hold_slack_ns,0.011334
fhtx,period_ns,0.904
fhtx,power_mw,63.8127
fhtx,setup_slack_ns,0.023979
fhtx,synth_cells,20126
fhtx,timed_endpoints,20350
fhtx,wire_length_um,144301
fhtx_1229,bench_msps,147.59
fhtx_1229,bench_prb_latency_cycles,32
fhtx_1229,cell_area_um2,3373.88
fhtx_1229,cell_power_1_5_mw,10.3606
fhtx_1229,cell_power_mw,10.3606
fhtx_1229,core_area_um2,28930.9
fhtx_1229,die_area_um2,29685.9
fhtx_1229,excepted_endpoints,0
fhtx_1229,exceptions,1
fhtx_1229,hold_slack_ns,0.010162
fhtx_1229,period_ns,0.8138
fhtx_1229,power_mw,71.0444
fhtx_1229,setup_slack_ns,0.019583
fhtx_1229,synth_cells,20758
fhtx_1229,timed_endpoints,20359
fhtx_1229,wire_length_um,145629
