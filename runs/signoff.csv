name,figure,value
pcs_lane,cell_area_um2,1485.4
pcs_lane,core_area_um2,2841.35
pcs_lane,die_area_um2,3124.09
pcs_lane,excepted_endpoints,560
pcs_lane,exceptions,30
pcs_lane,hold_slack_ns,0.00987
pcs_lane,max_delays_ns,0.97
pcs_lane,period_ns,0.9697
pcs_lane,power_mw,8.3765
pcs_lane,setup_slack_ns,0.097428
pcs_lane,synth_cells,8974
pcs_lane,timed_endpoints,7973
pcs_lane,wire_length_um,41127.2
pcs_top,bench_drain_words_per_cycle,1
pcs_top,bench_line_rate_pct,100
pcs_top,cell_area_um2,9440.01
pcs_top,core_area_um2,55315.4
pcs_top,die_area_um2,57506.3
pcs_top,excepted_endpoints,1102
pcs_top,exceptions,20
pcs_top,hold_slack_ns,0.004725
pcs_top,max_delays_ns,0.97
pcs_top,period_ns,0.9697
pcs_top,power_mw,155.387
pcs_top,setup_slack_ns,0.002775
pcs_top,synth_cells,48099
pcs_top,timed_endpoints,52438
pcs_top,wire_length_um,397570
