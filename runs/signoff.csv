name,figure,value
ppe_tile,bench_cycles_per_100_packets,569
ppe_tile,bench_full_end_ns,5837
ppe_tile,bench_full_start_ns,3303
ppe_tile,bench_idle_end_ns,15022
ppe_tile,bench_idle_start_ns,12798
ppe_tile,bench_quarter_end_ns,12354
ppe_tile,bench_quarter_start_ns,7000
ppe_tile,cell_area_um2,3101.36
ppe_tile,core_area_um2,4936.2
ppe_tile,die_area_um2,5262.8
ppe_tile,excepted_endpoints,0
ppe_tile,exceptions,4
ppe_tile,hold_slack_ns,0.009006
ppe_tile,period_ns,1.111
ppe_tile,power_mw,5.89347
ppe_tile,setup_slack_ns,0.006315
ppe_tile,synth_cells,14095
ppe_tile,timed_endpoints,16574
ppe_tile,wire_length_um,135041
