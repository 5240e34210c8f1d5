name,figure,value
cru,bench_down_latency_cycles,6
cru,bench_down_mbps,68012.8
cru,bench_up_mbps,68012.8
cru,cell_area_um2,19491.4
cru,core_area_um2,37629
cru,die_area_um2,38495.4
cru,excepted_endpoints,952
cru,exceptions,26
cru,hold_slack_ns,0.008724
cru,max_delays_ns,15.85
cru,outline_ratio,1.59937
cru,period_ns,0.941
cru,power_mw,116.348
cru,setup_slack_ns,0.038876
cru,synth_cells,82270
cru,timed_endpoints,211697
cru,wire_length_um,836472
