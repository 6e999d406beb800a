name,figure,value
fhtx,bench_msps,132.86
fhtx,bench_prb_latency_cycles,31
fhtx,cell_area_um2,4288.52
fhtx,core_area_um2,33192.2
fhtx,die_area_um2,36785.3
fhtx,excepted_endpoints,0
fhtx,exceptions,1
fhtx,hold_slack_ns,0.00293
fhtx,period_ns,0.904
fhtx,power_mw,79.6835
fhtx,setup_slack_ns,0.021674
fhtx,synth_cells,24747
fhtx,timed_endpoints,21745
fhtx,wire_length_um,196949
