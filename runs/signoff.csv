name,figure,value
cordoba_fdb,bench_cycles,20161
cordoba_fdb,bench_latency_cycles,11
cordoba_fdb,bench_lookups_per_kcycle,937.5
cordoba_fdb,bench_repair_cycles,2646
cordoba_fdb,cell_area_um2,6413.12
cordoba_fdb,core_area_um2,76142.9
cordoba_fdb,die_area_um2,77637.6
cordoba_fdb,excepted_endpoints,240
cordoba_fdb,exceptions,15
cordoba_fdb,hold_slack_ns,0.008793
cordoba_fdb,max_delays_ns,0.85
cordoba_fdb,period_ns,0.9259
cordoba_fdb,power_mw,142.447
cordoba_fdb,setup_slack_ns,0.007939
cordoba_fdb,synth_cells,30198
cordoba_fdb,timed_endpoints,37992
cordoba_fdb,wire_length_um,979583
cordoba_fdb_b0,bench_cycles,20161
cordoba_fdb_b0,bench_latency_cycles,11
cordoba_fdb_b0,bench_lookups_per_kcycle,937.5
cordoba_fdb_b0,bench_repair_cycles,2647
cordoba_fdb_b0,cell_area_um2,6413.12
cordoba_fdb_b0,core_area_um2,76142.9
cordoba_fdb_b0,die_area_um2,77637.6
cordoba_fdb_b0,eco_touched_pct,0.406545
cordoba_fdb_b0,excepted_endpoints,240
cordoba_fdb_b0,exceptions,15
cordoba_fdb_b0,hold_slack_ns,0.008793
cordoba_fdb_b0,max_delays_ns,0.85
cordoba_fdb_b0,period_ns,0.8888
cordoba_fdb_b0,power_mw,145.137
cordoba_fdb_b0,setup_slack_ns,0.005412
cordoba_fdb_b0,synth_cells,30198
cordoba_fdb_b0,timed_endpoints,37992
cordoba_fdb_b0,wire_length_um,979583
