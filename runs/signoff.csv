name,figure,value
vcache_bank,bench_cycles,2508
vcache_bank,bench_dispatches,1312
vcache_bank,bench_hit_latency_cycles,13
vcache_bank,bench_hit_triangles_per_cycle,1
vcache_bank,bench_no_reuse_triangles_per_cycle,0.319
vcache_bank,bench_steady_end_ns,2814.3
vcache_bank,bench_steady_start_ns,906.3
vcache_bank,bench_triangles_per_cycle,1
vcache_bank,cell_area_um2,5175.54
vcache_bank,core_area_um2,14062.6
vcache_bank,die_area_um2,14580.9
vcache_bank,excepted_endpoints,0
vcache_bank,exceptions,6
vcache_bank,hold_slack_ns,0.00972
vcache_bank,period_ns,0.909
vcache_bank,power_mw,13.8334
vcache_bank,setup_slack_ns,0.023372
vcache_bank,synth_cells,24047
vcache_bank,timed_endpoints,66928
vcache_bank,wire_length_um,185033
