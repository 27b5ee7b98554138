name,figure,value
fme_lane,bench_block_cycles,1534
fme_lane,bench_bursty_block_cycles,1530
fme_lane,bench_filter_width,16
fme_lane,block_cycles_at_width_16,1534
fme_lane,cell_area_um2,8022.35
fme_lane,core_area_um2,22323.5
fme_lane,die_area_um2,22981.5
fme_lane,excepted_endpoints,0
fme_lane,exceptions,2
fme_lane,hold_slack_ns,0.009365
fme_lane,period_ns,0.943
fme_lane,power_mw,49.7854
fme_lane,setup_slack_ns,0.050871
fme_lane,synth_cells,46032
fme_lane,timed_endpoints,36106
fme_lane,wire_length_um,368323
fme_top,bench_bursty_ctu_cycles,2127
fme_top,bench_ctu_cycles,1550
fme_top,bench_filter_width,16
fme_top,cell_area_um2,3608.16
fme_top,core_area_um2,18910.3
fme_top,ctu_cycles_at_width_16,1550
fme_top,die_area_um2,115971
fme_top,excepted_endpoints,676
fme_top,exceptions,18
fme_top,hold_slack_ns,0.004344
fme_top,max_delays_ns,12.193
fme_top,period_ns,0.943
fme_top,power_mw,248.544
fme_top,setup_slack_ns,0.055831
fme_top,synth_cells,16802
fme_top,timed_endpoints,25748
fme_top,wire_length_um,394719
