name,figure,value
vcache,bench_cycles,2508
vcache,bench_dispatches,1312
vcache,bench_hit_latency_cycles,13
vcache,bench_hit_triangles_per_cycle,1
vcache,bench_no_reuse_triangles_per_cycle,0.319
vcache,bench_steady_end_ns,2551.6
vcache,bench_steady_start_ns,640.8
vcache,bench_triangles_per_cycle,0.999
vcache,cell_area_um2,15427.4
vcache,core_area_um2,149113
vcache,die_area_um2,251942
vcache,excepted_endpoints,3344
vcache,exceptions,38
vcache,hold_slack_ns,0.011465
vcache,max_delays_ns,17.758
vcache,period_ns,0.909
vcache,power_mw,130.132
vcache,setup_slack_ns,0
vcache,synth_cells,48327
vcache,timed_endpoints,179720
vcache,wire_length_um,1.76483e+06
vcache_bank,bench_cycles,2508
vcache_bank,bench_dispatches,1312
vcache_bank,bench_hit_latency_cycles,13
vcache_bank,bench_hit_triangles_per_cycle,1
vcache_bank,bench_no_reuse_triangles_per_cycle,0.319
vcache_bank,bench_steady_end_ns,2551.6
vcache_bank,bench_steady_start_ns,640.8
vcache_bank,bench_triangles_per_cycle,0.999
vcache_bank,cell_area_um2,5175.54
vcache_bank,core_area_um2,14062.6
vcache_bank,die_area_um2,14580.9
vcache_bank,excepted_endpoints,0
vcache_bank,exceptions,6
vcache_bank,hold_slack_ns,0.00972
vcache_bank,period_ns,0.909
vcache_bank,power_mw,13.9144
vcache_bank,setup_slack_ns,0.023372
vcache_bank,synth_cells,24047
vcache_bank,timed_endpoints,66928
vcache_bank,wire_length_um,185033
