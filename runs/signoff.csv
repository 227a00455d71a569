name,figure,value
cdr_lane,bench_loop_latency_cycles,16
cdr_lane,bench_mimo_valid_pct,98.4
cdr_lane,cell_area_um2,2465.14
cdr_lane,core_area_um2,4143.34
cdr_lane,die_area_um2,4284.07
cdr_lane,excepted_endpoints,8546
cdr_lane,exceptions,45
cdr_lane,hold_slack_ns,0.008973
cdr_lane,max_delays_ns,1.8889
cdr_lane,period_ns,0.8889
cdr_lane,power_mw,9.33446
cdr_lane,setup_slack_ns,0.014695
cdr_lane,synth_cells,10986
cdr_lane,timed_endpoints,19093
cdr_lane,wire_length_um,71315
cdr_top,bench_loop_latency_cycles,16
cdr_top,bench_mimo_valid_pct,98.4
cdr_top,cell_area_um2,7026.67
cdr_top,core_area_um2,43157.3
cdr_top,die_area_um2,43620.8
cdr_top,excepted_endpoints,11482
cdr_top,exceptions,45
cdr_top,hold_slack_ns,0.007822
cdr_top,max_delays_ns,0.8889
cdr_top,period_ns,0.8889
cdr_top,power_mw,168.666
cdr_top,setup_slack_ns,0.006605
cdr_top,synth_cells,35247
cdr_top,timed_endpoints,31437
cdr_top,wire_length_um,480188
