name,figure,value
rast_engine,bench_footprint_latency_cycles,17
rast_engine,bench_footprint_rate_pct,102.23
rast_engine,bench_stream_latency_cycles,3
rast_engine,cell_area_um2,11038.3
rast_engine,core_area_um2,112575
rast_engine,die_area_um2,114459
rast_engine,excepted_endpoints,48
rast_engine,exceptions,6
rast_engine,hold_slack_ns,0.001265
rast_engine,period_ns,0.8889
rast_engine,power_mw,210.551
rast_engine,setup_slack_ns,0.005978
rast_engine,synth_cells,54266
rast_engine,timed_endpoints,69682
rast_engine,wire_length_um,1.02095e+06
rast_tile,bench_footprint_latency_cycles,17
rast_tile,bench_footprint_rate_pct,102.23
rast_tile,bench_stream_latency_cycles,3
rast_tile,cell_area_um2,4618.75
rast_tile,core_area_um2,7464.96
rast_tile,die_area_um2,7842.87
rast_tile,excepted_endpoints,0
rast_tile,exceptions,4
rast_tile,hold_slack_ns,0.009241
rast_tile,period_ns,0.8889
rast_tile,power_mw,15.7887
rast_tile,setup_slack_ns,0.015855
rast_tile,synth_cells,34108
rast_tile,timed_endpoints,7082
rast_tile,wire_length_um,172533
