name,figure,value
cpr_tile,bench_cycles,376
cpr_tile,bench_latency_cycles,35
cpr_tile,bench_steady_end_ns,301.371
cpr_tile,bench_steady_start_ns,39.116
cpr_tile,bench_symbols_per_cycle,64
cpr_tile,cell_area_um2,3529.61
cpr_tile,core_area_um2,5583.91
cpr_tile,die_area_um2,5930.79
cpr_tile,excepted_endpoints,0
cpr_tile,exceptions,2
cpr_tile,hold_slack_ns,0.00257
cpr_tile,period_ns,0.889
cpr_tile,power_mw,18.8573
cpr_tile,setup_slack_ns,0.02244
cpr_tile,synth_cells,22415
cpr_tile,timed_endpoints,14892
cpr_tile,wire_length_um,90594.8
