name,figure,value
cpr_tile,bench_cycles,376
cpr_tile,bench_latency_cycles,35
cpr_tile,bench_steady_end_ns,301.371
cpr_tile,bench_steady_start_ns,39.116
cpr_tile,bench_symbols_per_cycle,64
cpr_tile,cell_area_um2,3525.5
cpr_tile,core_area_um2,5583.91
cpr_tile,die_area_um2,5930.79
cpr_tile,excepted_endpoints,0
cpr_tile,exceptions,2
cpr_tile,hold_slack_ns,0.002364
cpr_tile,period_ns,0.889
cpr_tile,power_mw,18.9796
cpr_tile,setup_slack_ns,0.018333
cpr_tile,synth_cells,22415
cpr_tile,timed_endpoints,14892
cpr_tile,wire_length_um,90851.6
cpr_tile_1200,bench_cycles,376
cpr_tile_1200,bench_latency_cycles,35
cpr_tile_1200,bench_steady_end_ns,282.387
cpr_tile_1200,bench_steady_start_ns,36.652
cpr_tile_1200,bench_symbols_per_cycle,64
cpr_tile_1200,cell_area_um2,3600.94
cpr_tile_1200,core_area_um2,5583.91
cpr_tile_1200,die_area_um2,5930.79
cpr_tile_1200,excepted_endpoints,0
cpr_tile_1200,exceptions,2
cpr_tile_1200,hold_slack_ns,0.004778
cpr_tile_1200,period_ns,0.833
cpr_tile_1200,power_mw,20.5777
cpr_tile_1200,setup_slack_ns,0.016715
cpr_tile_1200,synth_cells,23043
cpr_tile_1200,timed_endpoints,14946
cpr_tile_1200,wire_length_um,92599.6
cpr_tile_eco1,bench_cycles,376
cpr_tile_eco1,bench_latency_cycles,35
cpr_tile_eco1,bench_steady_end_ns,301.371
cpr_tile_eco1,bench_steady_start_ns,39.116
cpr_tile_eco1,bench_symbols_per_cycle,64
cpr_tile_eco1,cell_area_um2,3531.83
cpr_tile_eco1,core_area_um2,5583.91
cpr_tile_eco1,die_area_um2,5930.79
cpr_tile_eco1,excepted_endpoints,0
cpr_tile_eco1,exceptions,2
cpr_tile_eco1,hold_slack_ns,0.00157
cpr_tile_eco1,period_ns,0.889
cpr_tile_eco1,power_mw,19.0054
cpr_tile_eco1,setup_slack_ns,0.01822
cpr_tile_eco1,synth_cells,22253
cpr_tile_eco1,timed_endpoints,14946
cpr_tile_eco1,wire_length_um,91155.8
cpr_top,bench_cycles,376
cpr_top,bench_latency_cycles,35
cpr_top,bench_steady_end_ns,301.371
cpr_top,bench_steady_start_ns,39.116
cpr_top,bench_symbols_per_cycle,64
cpr_top,cell_area_um2,6016.26
cpr_top,core_area_um2,127356
cpr_top,die_area_um2,127649
cpr_top,excepted_endpoints,4
cpr_top,exceptions,6
cpr_top,hold_slack_ns,0.012479
cpr_top,max_delays_ns,0.889
cpr_top,period_ns,0.889
cpr_top,power_mw,262.995
cpr_top,setup_slack_ns,0.034443
cpr_top,synth_cells,15666
cpr_top,timed_endpoints,41208
cpr_top,wire_length_um,1.12055e+06
cpr_top_1200,bench_cycles,376
cpr_top_1200,bench_latency_cycles,35
cpr_top_1200,bench_steady_end_ns,282.387
cpr_top_1200,bench_steady_start_ns,36.652
cpr_top_1200,bench_symbols_per_cycle,64
cpr_top_1200,cell_area_um2,6203.12
cpr_top_1200,core_area_um2,127356
cpr_top_1200,die_area_um2,127649
cpr_top_1200,excepted_endpoints,4
cpr_top_1200,exceptions,6
cpr_top_1200,hold_slack_ns,0.012064
cpr_top_1200,max_delays_ns,1.722
cpr_top_1200,period_ns,0.833
cpr_top_1200,power_mw,288.182
cpr_top_1200,setup_slack_ns,0.005597
cpr_top_1200,synth_cells,15682
cpr_top_1200,timed_endpoints,41236
cpr_top_1200,wire_length_um,1.25543e+06
cpr_top_eco1,bench_cycles,376
cpr_top_eco1,bench_latency_cycles,35
cpr_top_eco1,bench_steady_end_ns,301.371
cpr_top_eco1,bench_steady_start_ns,39.116
cpr_top_eco1,bench_symbols_per_cycle,64
cpr_top_eco1,cell_area_um2,6023.39
cpr_top_eco1,core_area_um2,127356
cpr_top_eco1,die_area_um2,127649
cpr_top_eco1,excepted_endpoints,4
cpr_top_eco1,exceptions,6
cpr_top_eco1,hold_slack_ns,0.010121
cpr_top_eco1,max_delays_ns,0.889
cpr_top_eco1,period_ns,0.889
cpr_top_eco1,power_mw,263.036
cpr_top_eco1,setup_slack_ns,0.034496
cpr_top_eco1,synth_cells,15684
cpr_top_eco1,timed_endpoints,41236
cpr_top_eco1,wire_length_um,1.12355e+06
