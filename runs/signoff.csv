name,figure,value
lbt_engine,bench_grant_latency_cycles,17.08
lbt_engine,bench_vectors_per_us,491.64
lbt_engine,cell_area_um2,9506.6
lbt_engine,core_area_um2,32750.3
lbt_engine,die_area_um2,33541.6
lbt_engine,excepted_endpoints,1115
lbt_engine,exceptions,97
lbt_engine,hold_slack_ns,0.003903
lbt_engine,max_delays_ns,16.9755
lbt_engine,period_ns,0.941
lbt_engine,power_mw,36.2576
lbt_engine,setup_slack_ns,0.001044
lbt_engine,synth_cells,55458
lbt_engine,timed_endpoints,67511
lbt_engine,wire_length_um,436083
