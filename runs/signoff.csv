name,figure,value
lane,bench_capture_beats_per_kcycle,803
lane,bench_line_rate_drops,0
lane,bench_packets_per_kcycle,1000
lane,cell_area_um2,3092
lane,core_area_um2,4943.42
lane,die_area_um2,5113.25
lane,excepted_endpoints,323
lane,exceptions,16
lane,hold_slack_ns,0.00349
lane,max_delays_ns,0.94
lane,period_ns,0.94118
lane,power_mw,3.88131
lane,setup_slack_ns,0.144492
lane,synth_cells,19374
lane,timed_endpoints,20337
lane,wire_length_um,89656.4
tracker,bench_capture_beats_per_kcycle,803
tracker,bench_line_rate_drops,0
tracker,bench_packets_per_kcycle,1000
tracker,cell_area_um2,12022.5
tracker,core_area_um2,98246.6
tracker,die_area_um2,98970.1
tracker,excepted_endpoints,36
tracker,exceptions,11
tracker,hold_slack_ns,0.004398
tracker,max_delays_ns,0.94
tracker,period_ns,0.94118
tracker,power_mw,109.565
tracker,setup_slack_ns,0.009133
tracker,synth_cells,58510
tracker,timed_endpoints,86237
tracker,wire_length_um,795129
