name,figure,value
rast_tile,aspect_ratio,2
rast_tile,bench_latency_cycles,84
rast_tile,bench_rule_cycles,24073
rast_tile,bench_workload_cycles,24075
rast_tile,cell_area_um2,12836.7
rast_tile,core_area_um2,30317.1
rast_tile,die_area_um2,30317.1
rast_tile,excepted_endpoints,436
rast_tile,exceptions,45
rast_tile,hold_slack_ns,0.007427
rast_tile,max_delays_ns,1.111
rast_tile,period_ns,1.111
rast_tile,power_mw,89.2849
rast_tile,setup_slack_ns,0.082179
rast_tile,synth_cells,74798
rast_tile,throughput_ratio,0.999917
rast_tile,timed_endpoints,50788
rast_tile,wire_length_um,404486
