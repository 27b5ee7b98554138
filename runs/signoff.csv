name,figure,value
fme_lane,bench_block_cycles,2465
fme_lane,bench_bursty_block_cycles,2465
fme_lane,bench_filter_width,8
fme_lane,block_cycles_at_width_16,1232.5
fme_lane,cell_area_um2,6313.99
fme_lane,core_area_um2,18699.5
fme_lane,die_area_um2,19302.2
fme_lane,excepted_endpoints,0
fme_lane,exceptions,2
fme_lane,hold_slack_ns,0.010783
fme_lane,period_ns,0.943
fme_lane,power_mw,39.8745
fme_lane,setup_slack_ns,0.040059
fme_lane,synth_cells,33517
fme_lane,timed_endpoints,32450
fme_lane,wire_length_um,270880
fme_lane_1200,bench_block_cycles,2465
fme_lane_1200,bench_bursty_block_cycles,2465
fme_lane_1200,bench_filter_width,8
fme_lane_1200,block_cycles_at_width_16,1232.5
fme_lane_1200,cell_area_um2,6341.48
fme_lane_1200,core_area_um2,18699.5
fme_lane_1200,die_area_um2,19302.2
fme_lane_1200,excepted_endpoints,0
fme_lane_1200,exceptions,2
fme_lane_1200,hold_slack_ns,0.009569
fme_lane_1200,period_ns,0.833
fme_lane_1200,power_mw,45.6712
fme_lane_1200,setup_slack_ns,0.024413
fme_lane_1200,synth_cells,33973
fme_lane_1200,timed_endpoints,32450
fme_lane_1200,wire_length_um,277191
fme_top,bench_bursty_ctu_cycles,3057
fme_top,bench_ctu_cycles,2481
fme_top,bench_filter_width,8
fme_top,cell_area_um2,3593.08
fme_top,core_area_um2,17384
fme_top,ctu_cycles_at_width_16,1240.5
fme_top,die_area_um2,99325.5
fme_top,excepted_endpoints,668
fme_top,exceptions,18
fme_top,hold_slack_ns,0.013437
fme_top,max_delays_ns,10.943
fme_top,period_ns,0.943
fme_top,power_mw,187.076
fme_top,setup_slack_ns,0.040994
fme_top,synth_cells,16451
fme_top,timed_endpoints,25860
fme_top,wire_length_um,387697
fme_top_1200,bench_bursty_ctu_cycles,3059
fme_top_1200,bench_ctu_cycles,2481
fme_top_1200,bench_filter_width,8
fme_top_1200,cell_area_um2,3810.5
fme_top_1200,core_area_um2,17384
fme_top_1200,ctu_cycles_at_width_16,1240.5
fme_top_1200,die_area_um2,99325.5
fme_top_1200,excepted_endpoints,668
fme_top_1200,exceptions,18
fme_top_1200,hold_slack_ns,0.01287
fme_top_1200,max_delays_ns,10.833
fme_top_1200,period_ns,0.833
fme_top_1200,power_mw,213.978
fme_top_1200,setup_slack_ns,0.042859
fme_top_1200,synth_cells,17544
fme_top_1200,timed_endpoints,26584
fme_top_1200,wire_length_um,393683
fme_top_eco,bench_bursty_ctu_cycles,3057
fme_top_eco,bench_ctu_cycles,2481
fme_top_eco,bench_filter_width,8
fme_top_eco,cell_area_um2,3614.13
fme_top_eco,core_area_um2,17384
fme_top_eco,ctu_cycles_at_width_16,1240.5
fme_top_eco,die_area_um2,99325.5
fme_top_eco,excepted_endpoints,676
fme_top_eco,exceptions,18
fme_top_eco,hold_slack_ns,0.012968
fme_top_eco,max_delays_ns,12.193
fme_top_eco,period_ns,0.943
fme_top_eco,power_mw,187.08
fme_top_eco,setup_slack_ns,0.031001
fme_top_eco,synth_cells,16580
fme_top_eco,timed_endpoints,25848
fme_top_eco,wire_length_um,392737
fme_top_metal,bench_bursty_ctu_cycles,3057
fme_top_metal,bench_ctu_cycles,2481
fme_top_metal,bench_filter_width,8
fme_top_metal,cell_area_um2,3614.13
fme_top_metal,core_area_um2,17384
fme_top_metal,ctu_cycles_at_width_16,1240.5
fme_top_metal,die_area_um2,99325.5
fme_top_metal,excepted_endpoints,676
fme_top_metal,exceptions,18
fme_top_metal,hold_slack_ns,0.012968
fme_top_metal,max_delays_ns,12.193
fme_top_metal,period_ns,0.943
fme_top_metal,power_mw,187.08
fme_top_metal,setup_slack_ns,0.031001
fme_top_metal,synth_cells,16620
fme_top_metal,timed_endpoints,25850
fme_top_metal,wire_length_um,392868
