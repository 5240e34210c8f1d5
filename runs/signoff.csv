name,figure,value
cru,bench_down_latency_cycles,6
cru,bench_down_mbps,68012.8
cru,bench_up_mbps,68012.8
cru,cell_area_um2,19968.9
cru,core_area_um2,38104.1
cru,die_area_um2,38976
cru,excepted_endpoints,952
cru,exceptions,26
cru,hold_slack_ns,0.00859
cru,max_delays_ns,15.85
cru,outline_ratio,1.60035
cru,period_ns,0.941
cru,power_mw,117.423
cru,setup_slack_ns,0.028338
cru,synth_cells,85191
cru,timed_endpoints,213570
cru,wire_length_um,866770
