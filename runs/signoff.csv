name,figure,value
fec_tile,bench_latency_cycles,6
fec_tile,bench_stream_gbps,3712
fec_tile,cell_area_um2,1798.17
fec_tile,core_area_um2,2943.53
fec_tile,die_area_um2,3202.24
fec_tile,excepted_endpoints,0
fec_tile,exceptions,1
fec_tile,hold_slack_ns,0.010954
fec_tile,period_ns,0.888889
fec_tile,power_mw,8.38917
fec_tile,setup_slack_ns,0.010652
fec_tile,synth_cells,9237
fec_tile,timed_endpoints,11280
fec_tile,wire_length_um,73317.4
fec_top,bench_latency_cycles,6
fec_top,bench_stream_gbps,3712
fec_top,cell_area_um2,9729.37
fec_top,core_area_um2,157676
fec_top,die_area_um2,160000
fec_top,excepted_endpoints,22
fec_top,exceptions,11
fec_top,hold_slack_ns,-0.085695
fec_top,max_delays_ns,0.888889
fec_top,period_ns,0.888889
fec_top,power_mw,122.903
fec_top,setup_slack_ns,-0.076544
fec_top,synth_cells,42123
fec_top,timed_endpoints,93826
fec_top,wire_length_um,1.4368e+06
