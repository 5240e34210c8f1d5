name,figure,value
cru,bench_down_latency_cycles,6
cru,bench_down_mbps,68012.8
cru,bench_up_mbps,68012.8
cru,cell_area_um2,22690.5
cru,core_area_um2,44516.7
cru,die_area_um2,45458.7
cru,excepted_endpoints,952
cru,exceptions,26
cru,hold_slack_ns,0.005103
cru,max_delays_ns,15.85
cru,outline_ratio,1.60045
cru,period_ns,0.941
cru,power_mw,148.012
cru,setup_slack_ns,0.030046
cru,synth_cells,126801
cru,timed_endpoints,203393
cru,wire_length_um,981341
