name,figure,value
fce_lane,bench_rgba8_kilotile_cycles,2000
fce_lane,cell_area_um2,5366.34
fce_lane,core_area_um2,13533.2
fce_lane,die_area_um2,14041.1
fce_lane,excepted_endpoints,302
fce_lane,exceptions,7
fce_lane,hold_slack_ns,0.000746
fce_lane,max_delays_ns,10.9804
fce_lane,period_ns,0.9804
fce_lane,power_mw,20.8518
fce_lane,setup_slack_ns,0.0062
fce_lane,synth_cells,31777
fce_lane,timed_endpoints,25451
fce_lane,wire_length_um,308515
fce_lane_1g06,bench_rgba8_kilotile_cycles,2000
fce_lane_1g06,cell_area_um2,5366.34
fce_lane_1g06,core_area_um2,13533.2
fce_lane_1g06,die_area_um2,14041.1
fce_lane_1g06,eco_disturbed_pct,0
fce_lane_1g06,excepted_endpoints,302
fce_lane_1g06,exceptions,7
fce_lane_1g06,hold_slack_ns,0.000746
fce_lane_1g06,max_delays_ns,10.943
fce_lane_1g06,period_ns,0.943
fce_lane_1g06,power_mw,21.3902
fce_lane_1g06,setup_slack_ns,0.009424
fce_lane_1g06,synth_cells,31777
fce_lane_1g06,timed_endpoints,25451
fce_lane_1g06,wire_length_um,308515
fce_order,bench_rgba8_kilotile_cycles,2000
fce_order,cell_area_um2,4441.2
fce_order,core_area_um2,10971.5
fce_order,die_area_um2,11579.7
fce_order,excepted_endpoints,874
fce_order,exceptions,7
fce_order,hold_slack_ns,0.006088
fce_order,max_delays_ns,10.9804
fce_order,period_ns,0.9804
fce_order,power_mw,19.8359
fce_order,setup_slack_ns,0.011414
fce_order,synth_cells,30258
fce_order,timed_endpoints,22749
fce_order,wire_length_um,289927
fce_order_1g06,bench_rgba8_kilotile_cycles,2000
fce_order_1g06,cell_area_um2,4441.2
fce_order_1g06,core_area_um2,10971.5
fce_order_1g06,die_area_um2,11579.7
fce_order_1g06,eco_disturbed_pct,0
fce_order_1g06,excepted_endpoints,874
fce_order_1g06,exceptions,7
fce_order_1g06,hold_slack_ns,0.006088
fce_order_1g06,max_delays_ns,10.943
fce_order_1g06,period_ns,0.943
fce_order_1g06,power_mw,20.4224
fce_order_1g06,setup_slack_ns,0.010353
fce_order_1g06,synth_cells,30258
fce_order_1g06,timed_endpoints,22749
fce_order_1g06,wire_length_um,289927
fce_top,bench_rgba8_kilotile_cycles,2000
fce_top,cell_area_um2,2929.71
fce_top,core_area_um2,92468.1
fce_top,die_area_um2,93927.9
fce_top,excepted_endpoints,2636
fce_top,exceptions,12
fce_top,hold_slack_ns,0.016744
fce_top,max_delays_ns,10.9804
fce_top,period_ns,0.9804
fce_top,power_mw,105.296
fce_top,setup_slack_ns,0.03151
fce_top,synth_cells,10955
fce_top,timed_endpoints,20516
fce_top,wire_length_um,239601
fce_top_1g06,bench_rgba8_kilotile_cycles,2000
fce_top_1g06,cell_area_um2,2929.71
fce_top_1g06,core_area_um2,92468.1
fce_top_1g06,die_area_um2,93927.9
fce_top_1g06,eco_disturbed_pct,0
fce_top_1g06,excepted_endpoints,2636
fce_top_1g06,exceptions,12
fce_top_1g06,hold_slack_ns,0.016744
fce_top_1g06,max_delays_ns,10.943
fce_top_1g06,period_ns,0.943
fce_top_1g06,power_mw,108.113
fce_top_1g06,setup_slack_ns,0.01281
fce_top_1g06,synth_cells,10955
fce_top_1g06,timed_endpoints,20516
fce_top_1g06,wire_length_um,239601
fce_top_r11,bench_rgba8_kilotile_cycles,2000
fce_top_r11,cell_area_um2,2934.68
fce_top_r11,core_area_um2,92468.1
fce_top_r11,die_area_um2,93927.9
fce_top_r11,eco_disturbed_pct,1.65691
fce_top_r11,excepted_endpoints,2636
fce_top_r11,exceptions,12
fce_top_r11,hold_slack_ns,0.005389
fce_top_r11,max_delays_ns,10.9804
fce_top_r11,period_ns,0.9804
fce_top_r11,power_mw,104.67
fce_top_r11,setup_slack_ns,0.029941
fce_top_r11,synth_cells,10932
fce_top_r11,timed_endpoints,20516
fce_top_r11,wire_length_um,241811
fce_top_r11_1g06,bench_rgba8_kilotile_cycles,2000
fce_top_r11_1g06,cell_area_um2,2934.68
fce_top_r11_1g06,core_area_um2,92468.1
fce_top_r11_1g06,die_area_um2,93927.9
fce_top_r11_1g06,eco_disturbed_pct,1.65691
fce_top_r11_1g06,excepted_endpoints,2636
fce_top_r11_1g06,exceptions,12
fce_top_r11_1g06,hold_slack_ns,0.005348
fce_top_r11_1g06,max_delays_ns,10.943
fce_top_r11_1g06,period_ns,0.943
fce_top_r11_1g06,power_mw,107.309
fce_top_r11_1g06,setup_slack_ns,0.011853
fce_top_r11_1g06,synth_cells,10932
fce_top_r11_1g06,timed_endpoints,20516
fce_top_r11_1g06,wire_length_um,241811
