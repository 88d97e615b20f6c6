name,figure,value
rast_tile,bench_footprint_latency_cycles,17
rast_tile,bench_footprint_rate_pct,101.07
rast_tile,bench_stream_latency_cycles,3
rast_tile,cell_area_um2,4618.75
rast_tile,core_area_um2,7464.96
rast_tile,die_area_um2,7842.87
rast_tile,excepted_endpoints,0
rast_tile,exceptions,4
rast_tile,hold_slack_ns,0.009241
rast_tile,period_ns,0.8889
rast_tile,power_mw,15.6777
rast_tile,setup_slack_ns,0.015855
rast_tile,synth_cells,34108
rast_tile,timed_endpoints,7082
rast_tile,wire_length_um,172533
