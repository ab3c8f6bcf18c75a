name,figure,value
rast_tile,aspect_ratio,2
rast_tile,bench_latency_cycles,84
rast_tile,bench_rule_cycles,24073
rast_tile,bench_workload_cycles,24075
rast_tile,cell_area_um2,12340.4
rast_tile,core_area_um2,30317.1
rast_tile,die_area_um2,30317.1
rast_tile,excepted_endpoints,436
rast_tile,exceptions,45
rast_tile,hold_slack_ns,0.006543
rast_tile,max_delays_ns,1.111
rast_tile,period_ns,1.111
rast_tile,power_mw,85.7616
rast_tile,setup_slack_ns,0.080866
rast_tile,synth_cells,68441
rast_tile,throughput_ratio,0.999917
rast_tile,timed_endpoints,50860
rast_tile,wire_length_um,395481
