name,figure,value
ppe_tile,bench_cycles_per_100_packets,569
ppe_tile,bench_full_end_ns,5824
ppe_tile,bench_full_start_ns,3289
ppe_tile,bench_idle_end_ns,15008
ppe_tile,bench_idle_start_ns,12784
ppe_tile,bench_quarter_end_ns,12341
ppe_tile,bench_quarter_start_ns,6987
ppe_tile,cell_area_um2,3106.5
ppe_tile,core_area_um2,4936.2
ppe_tile,die_area_um2,5262.8
ppe_tile,excepted_endpoints,0
ppe_tile,exceptions,4
ppe_tile,hold_slack_ns,0.002177
ppe_tile,period_ns,1.111
ppe_tile,power_mw,5.90286
ppe_tile,setup_slack_ns,0.009047
ppe_tile,synth_cells,14095
ppe_tile,timed_endpoints,16576
ppe_tile,wire_length_um,141121
