name,figure,value
rast_tile,aspect_ratio,2
rast_tile,bench_latency_cycles,84
rast_tile,bench_rule_cycles,24073
rast_tile,bench_workload_cycles,24075
rast_tile,cell_area_um2,12942.5
rast_tile,core_area_um2,30317.1
rast_tile,die_area_um2,30317.1
rast_tile,excepted_endpoints,436
rast_tile,exceptions,45
rast_tile,hold_slack_ns,0.00603
rast_tile,max_delays_ns,1.111
rast_tile,period_ns,1.111
rast_tile,power_mw,87.3464
rast_tile,setup_slack_ns,0.140388
rast_tile,synth_cells,73437
rast_tile,throughput_ratio,0.999917
rast_tile,timed_endpoints,51348
rast_tile,wire_length_um,427584
rast_tile_1ghz,aspect_ratio,2
rast_tile_1ghz,bench_latency_cycles,84
rast_tile_1ghz,bench_rule_cycles,24552
rast_tile_1ghz,bench_workload_cycles,24557
rast_tile_1ghz,cell_area_um2,12942.5
rast_tile_1ghz,core_area_um2,30317.1
rast_tile_1ghz,die_area_um2,30317.1
rast_tile_1ghz,excepted_endpoints,436
rast_tile_1ghz,exceptions,45
rast_tile_1ghz,hold_slack_ns,0.00603
rast_tile_1ghz,max_delays_ns,1
rast_tile_1ghz,period_ns,1
rast_tile_1ghz,power_mw,94.7122
rast_tile_1ghz,setup_slack_ns,0.029388
rast_tile_1ghz,synth_cells,73437
rast_tile_1ghz,throughput_ratio,0.999796
rast_tile_1ghz,timed_endpoints,51348
rast_tile_1ghz,wire_length_um,427584
