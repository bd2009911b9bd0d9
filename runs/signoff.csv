name,figure,value
lbt_engine,bench_grant_latency_cycles,17.13
lbt_engine,bench_vectors_per_us,491.64
lbt_engine,cell_area_um2,9424.66
lbt_engine,core_area_um2,32750.3
lbt_engine,die_area_um2,33541.6
lbt_engine,excepted_endpoints,1116
lbt_engine,exceptions,99
lbt_engine,hold_slack_ns,0.002355
lbt_engine,max_delays_ns,17.4455
lbt_engine,period_ns,0.941
lbt_engine,power_mw,37.2741
lbt_engine,setup_slack_ns,0.001096
lbt_engine,synth_cells,55299
lbt_engine,timed_endpoints,67490
lbt_engine,wire_length_um,440296
