name,figure,value
pcs_lane,cell_area_um2,1459.75
pcs_lane,core_area_um2,2841.35
pcs_lane,die_area_um2,3124.09
pcs_lane,excepted_endpoints,548
pcs_lane,exceptions,30
pcs_lane,hold_slack_ns,0.009441
pcs_lane,max_delays_ns,0.97
pcs_lane,period_ns,0.9697
pcs_lane,power_mw,8.38648
pcs_lane,setup_slack_ns,0.128715
pcs_lane,synth_cells,8897
pcs_lane,timed_endpoints,8021
pcs_lane,wire_length_um,41677.6
pcs_top,bench_drain_words_per_cycle,1
pcs_top,bench_line_rate_pct,100
pcs_top,cell_area_um2,9448.6
pcs_top,core_area_um2,55315.4
pcs_top,die_area_um2,57506.3
pcs_top,excepted_endpoints,1078
pcs_top,exceptions,20
pcs_top,hold_slack_ns,0.008962
pcs_top,max_delays_ns,0.97
pcs_top,period_ns,0.9697
pcs_top,power_mw,155.452
pcs_top,setup_slack_ns,0.006132
pcs_top,synth_cells,48099
pcs_top,timed_endpoints,52438
pcs_top,wire_length_um,399252
