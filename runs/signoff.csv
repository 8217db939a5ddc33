name,figure,value
rtu_tile,bench_kilotest_cycles,1249
rtu_tile,bench_latency_cycles,55
rtu_tile,cell_area_um2,3437.42
rtu_tile,core_area_um2,5627.18
rtu_tile,die_area_um2,6098.76
rtu_tile,excepted_endpoints,0
rtu_tile,exceptions,2
rtu_tile,hold_slack_ns,0.009527
rtu_tile,period_ns,0.941176
rtu_tile,power_mw,6.86033
rtu_tile,setup_slack_ns,0.030938
rtu_tile,synth_cells,17796
rtu_tile,timed_endpoints,18276
rtu_tile,wire_length_um,170099
