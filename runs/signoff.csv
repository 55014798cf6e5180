name,figure,value
fec_tile,bench_latency_cycles,6
fec_tile,bench_stream_gbps,3712
fec_tile,cell_area_um2,1780.95
fec_tile,core_area_um2,2943.53
fec_tile,die_area_um2,3202.24
fec_tile,excepted_endpoints,0
fec_tile,exceptions,1
fec_tile,hold_slack_ns,0.011249
fec_tile,period_ns,0.888889
fec_tile,power_mw,7.97422
fec_tile,setup_slack_ns,0.020519
fec_tile,synth_cells,9216
fec_tile,timed_endpoints,11259
fec_tile,wire_length_um,73124.3
