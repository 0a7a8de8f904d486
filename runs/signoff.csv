name,figure,value
ppe_tile,bench_cycles_per_100_packets,560
ppe_tile,bench_full_end_ns,5780
ppe_tile,bench_full_start_ns,3287
ppe_tile,bench_idle_end_ns,14946
ppe_tile,bench_idle_start_ns,12722
ppe_tile,bench_quarter_end_ns,12281
ppe_tile,bench_quarter_start_ns,6927
ppe_tile,cell_area_um2,3080.35
ppe_tile,core_area_um2,4936.2
ppe_tile,die_area_um2,5262.8
ppe_tile,excepted_endpoints,0
ppe_tile,exceptions,4
ppe_tile,hold_slack_ns,0.009006
ppe_tile,period_ns,1.111
ppe_tile,power_mw,5.89899
ppe_tile,setup_slack_ns,0.015895
ppe_tile,synth_cells,14046
ppe_tile,timed_endpoints,16612
ppe_tile,wire_length_um,127987
