name,figure,value
rtu_tile,bench_kilotest_cycles,1249
rtu_tile,bench_latency_cycles,55
rtu_tile,cell_area_um2,3517.37
rtu_tile,core_area_um2,5627.18
rtu_tile,die_area_um2,6098.76
rtu_tile,excepted_endpoints,0
rtu_tile,exceptions,2
rtu_tile,hold_slack_ns,0.008921
rtu_tile,period_ns,0.941176
rtu_tile,power_mw,7.00959
rtu_tile,setup_slack_ns,0.03895
rtu_tile,synth_cells,17796
rtu_tile,timed_endpoints,18276
rtu_tile,wire_length_um,165388
rtu_tile_fast,bench_kilotest_cycles,1249
rtu_tile_fast,bench_latency_cycles,55
rtu_tile_fast,cell_area_um2,3519.95
rtu_tile_fast,core_area_um2,5627.18
rtu_tile_fast,die_area_um2,6098.76
rtu_tile_fast,excepted_endpoints,0
rtu_tile_fast,exceptions,2
rtu_tile_fast,hold_slack_ns,0.008673
rtu_tile_fast,period_ns,0.888889
rtu_tile_fast,power_mw,7.40309
rtu_tile_fast,setup_slack_ns,0.042487
rtu_tile_fast,synth_cells,18126
rtu_tile_fast,timed_endpoints,18276
rtu_tile_fast,wire_length_um,169536
rtu_tile_spare,bench_kilotest_cycles,1249
rtu_tile_spare,bench_latency_cycles,55
rtu_tile_spare,cell_area_um2,3527.85
rtu_tile_spare,core_area_um2,5627.18
rtu_tile_spare,die_area_um2,6098.76
rtu_tile_spare,excepted_endpoints,0
rtu_tile_spare,exceptions,2
rtu_tile_spare,hold_slack_ns,0.009168
rtu_tile_spare,period_ns,0.941176
rtu_tile_spare,power_mw,6.95885
rtu_tile_spare,setup_slack_ns,0.033534
rtu_tile_spare,synth_cells,17796
rtu_tile_spare,timed_endpoints,18290
rtu_tile_spare,wire_length_um,166031
rtu_top,bench_kilotest_cycles,1249
rtu_top,bench_latency_cycles,55
rtu_top,cell_area_um2,2941.22
rtu_top,core_area_um2,114155
rtu_top,die_area_um2,117566
rtu_top,excepted_endpoints,368
rtu_top,exceptions,22
rtu_top,hold_slack_ns,0.007547
rtu_top,max_delays_ns,0.941176
rtu_top,multicycles,19
rtu_top,period_ns,0.941176
rtu_top,power_mw,119.198
rtu_top,setup_slack_ns,0.1102
rtu_top,synth_cells,8717
rtu_top,timed_endpoints,22484
rtu_top,wire_length_um,705217
rtu_top_compact,bench_kilotest_cycles,1249
rtu_top_compact,bench_latency_cycles,55
rtu_top_compact,cell_area_um2,3525.62
rtu_top_compact,core_area_um2,80380.1
rtu_top_compact,die_area_um2,93630.4
rtu_top_compact,excepted_endpoints,376
rtu_top_compact,exceptions,22
rtu_top_compact,hold_slack_ns,0.009936
rtu_top_compact,max_delays_ns,0.941176
rtu_top_compact,multicycles,19
rtu_top_compact,period_ns,0.941176
rtu_top_compact,power_mw,120.047
rtu_top_compact,setup_slack_ns,0.08904
rtu_top_compact,synth_cells,8757
rtu_top_compact,timed_endpoints,22540
rtu_top_compact,wire_length_um,840919
rtu_top_cull,bench_kilotest_cycles,1249
rtu_top_cull,bench_latency_cycles,55
rtu_top_cull,cell_area_um2,2943.98
rtu_top_cull,core_area_um2,114155
rtu_top_cull,die_area_um2,117566
rtu_top_cull,excepted_endpoints,372
rtu_top_cull,exceptions,22
rtu_top_cull,hold_slack_ns,0.007632
rtu_top_cull,max_delays_ns,0.941176
rtu_top_cull,multicycles,19
rtu_top_cull,period_ns,0.941176
rtu_top_cull,power_mw,119.08
rtu_top_cull,setup_slack_ns,0.111679
rtu_top_cull,synth_cells,8710
rtu_top_cull,timed_endpoints,22488
rtu_top_cull,wire_length_um,706608
rtu_top_fast,bench_kilotest_cycles,1249
rtu_top_fast,bench_latency_cycles,55
rtu_top_fast,cell_area_um2,3012.58
rtu_top_fast,core_area_um2,114155
rtu_top_fast,die_area_um2,117566
rtu_top_fast,excepted_endpoints,372
rtu_top_fast,exceptions,22
rtu_top_fast,hold_slack_ns,0.006189
rtu_top_fast,max_delays_ns,0.888889
rtu_top_fast,multicycles,19
rtu_top_fast,period_ns,0.888889
rtu_top_fast,power_mw,124.293
rtu_top_fast,setup_slack_ns,0.078378
rtu_top_fast,synth_cells,8698
rtu_top_fast,timed_endpoints,22488
rtu_top_fast,wire_length_um,708130
rtu_top_metal,bench_kilotest_cycles,1249
rtu_top_metal,bench_latency_cycles,55
rtu_top_metal,cell_area_um2,3148.32
rtu_top_metal,core_area_um2,114155
rtu_top_metal,die_area_um2,117566
rtu_top_metal,excepted_endpoints,376
rtu_top_metal,exceptions,22
rtu_top_metal,hold_slack_ns,0.0069
rtu_top_metal,max_delays_ns,0.941176
rtu_top_metal,multicycles,19
rtu_top_metal,period_ns,0.941176
rtu_top_metal,power_mw,118.802
rtu_top_metal,setup_slack_ns,0.052412
rtu_top_metal,synth_cells,8775
rtu_top_metal,timed_endpoints,22540
rtu_top_metal,wire_length_um,706697
rtu_top_spare,bench_kilotest_cycles,1249
rtu_top_spare,bench_latency_cycles,55
rtu_top_spare,cell_area_um2,3148.32
rtu_top_spare,core_area_um2,114155
rtu_top_spare,die_area_um2,117566
rtu_top_spare,excepted_endpoints,372
rtu_top_spare,exceptions,22
rtu_top_spare,hold_slack_ns,0.006843
rtu_top_spare,max_delays_ns,0.941176
rtu_top_spare,multicycles,19
rtu_top_spare,period_ns,0.941176
rtu_top_spare,power_mw,118.921
rtu_top_spare,setup_slack_ns,0.105005
rtu_top_spare,synth_cells,8703
rtu_top_spare,timed_endpoints,22538
rtu_top_spare,wire_length_um,705530
