name,figure,value
cdr_lane,bench_loop_latency_cycles,17
cdr_lane,bench_mimo_valid_pct,98.43
cdr_lane,cell_area_um2,2353.17
cdr_lane,core_area_um2,4111.47
cdr_lane,die_area_um2,4251.62
cdr_lane,excepted_endpoints,8528
cdr_lane,exceptions,45
cdr_lane,hold_slack_ns,0.008289
cdr_lane,max_delays_ns,1.8889
cdr_lane,period_ns,0.8889
cdr_lane,power_mw,9.35221
cdr_lane,setup_slack_ns,0.024154
cdr_lane,synth_cells,11023
cdr_lane,timed_endpoints,19334
cdr_lane,wire_length_um,75215
cdr_top,bench_loop_latency_cycles,17
cdr_top,bench_mimo_valid_pct,98.43
cdr_top,cell_area_um2,6165.33
cdr_top,core_area_um2,43013.9
cdr_top,die_area_um2,43476.8
cdr_top,excepted_endpoints,11626
cdr_top,exceptions,49
cdr_top,hold_slack_ns,0.001111
cdr_top,max_delays_ns,0.8889
cdr_top,period_ns,0.8889
cdr_top,power_mw,156.716
cdr_top,setup_slack_ns,0.015964
cdr_top,synth_cells,35131
cdr_top,timed_endpoints,31703
cdr_top,wire_length_um,435879
cdr_top_eco2,bench_loop_latency_cycles,17
cdr_top_eco2,bench_mimo_valid_pct,98.43
cdr_top_eco2,cell_area_um2,6151.43
cdr_top_eco2,core_area_um2,43157.3
cdr_top_eco2,die_area_um2,43620.8
cdr_top_eco2,excepted_endpoints,11432
cdr_top_eco2,exceptions,49
cdr_top_eco2,hold_slack_ns,0.000299
cdr_top_eco2,max_delays_ns,0.8889
cdr_top_eco2,period_ns,0.8889
cdr_top_eco2,power_mw,164.812
cdr_top_eco2,setup_slack_ns,0.025917
cdr_top_eco2,synth_cells,34354
cdr_top_eco2,timed_endpoints,31415
cdr_top_eco2,wire_length_um,437395
