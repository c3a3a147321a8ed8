name,figure,value
fpn_merge,bench_idle_end_ns,243122
fpn_merge,bench_idle_start_ns,236010
fpn_merge,bench_lanes,4
fpn_merge,bench_load_end_ns,177100
fpn_merge,bench_load_start_ns,61504
fpn_merge,bench_pixel_cycles,1101
fpn_merge,cell_area_um2,9808.67
fpn_merge,core_area_um2,26220
fpn_merge,die_area_um2,26943.7
fpn_merge,excepted_endpoints,134
fpn_merge,exceptions,12
fpn_merge,hold_slack_ns,0.009521
fpn_merge,max_delays_ns,4.889
fpn_merge,period_ns,0.889
fpn_merge,pixel_cycles_at_4_lanes,1101
fpn_merge,power_mw,100.224
fpn_merge,setup_slack_ns,0.042355
fpn_merge,synth_cells,49902
fpn_merge,timed_endpoints,52723
fpn_merge,wire_length_um,344975
fpn_merge_1250,bench_idle_end_ns,218849
fpn_merge_1250,bench_idle_start_ns,212449
fpn_merge_1250,bench_lanes,4
fpn_merge_1250,bench_load_end_ns,159436
fpn_merge_1250,bench_load_start_ns,55412
fpn_merge_1250,bench_pixel_cycles,1101
fpn_merge_1250,cell_area_um2,10060.8
fpn_merge_1250,core_area_um2,26220
fpn_merge_1250,die_area_um2,26943.7
fpn_merge_1250,excepted_endpoints,136
fpn_merge_1250,exceptions,12
fpn_merge_1250,hold_slack_ns,0.008968
fpn_merge_1250,max_delays_ns,4.8
fpn_merge_1250,period_ns,0.8
fpn_merge_1250,pixel_cycles_at_4_lanes,1101
fpn_merge_1250,power_mw,111.654
fpn_merge_1250,setup_slack_ns,0.019861
fpn_merge_1250,synth_cells,51446
fpn_merge_1250,timed_endpoints,52738
fpn_merge_1250,wire_length_um,351362
fpn_merge_eco1,bench_idle_end_ns,243122
fpn_merge_eco1,bench_idle_start_ns,236010
fpn_merge_eco1,bench_lanes,4
fpn_merge_eco1,bench_load_end_ns,177100
fpn_merge_eco1,bench_load_start_ns,61504
fpn_merge_eco1,bench_pixel_cycles,1101
fpn_merge_eco1,cell_area_um2,9818.42
fpn_merge_eco1,core_area_um2,26220
fpn_merge_eco1,die_area_um2,26943.7
fpn_merge_eco1,excepted_endpoints,138
fpn_merge_eco1,exceptions,12
fpn_merge_eco1,hold_slack_ns,0.009565
fpn_merge_eco1,max_delays_ns,4.889
fpn_merge_eco1,period_ns,0.889
fpn_merge_eco1,pixel_cycles_at_4_lanes,1101
fpn_merge_eco1,power_mw,100.234
fpn_merge_eco1,setup_slack_ns,0.042347
fpn_merge_eco1,synth_cells,50030
fpn_merge_eco1,timed_endpoints,52739
fpn_merge_eco1,wire_length_um,346911
fpn_merge_eco2,bench_idle_end_ns,243126
fpn_merge_eco2,bench_idle_start_ns,236014
fpn_merge_eco2,bench_lanes,4
fpn_merge_eco2,bench_load_end_ns,177105
fpn_merge_eco2,bench_load_start_ns,61508
fpn_merge_eco2,bench_pixel_cycles,1101
fpn_merge_eco2,cell_area_um2,9407.29
fpn_merge_eco2,core_area_um2,26220
fpn_merge_eco2,die_area_um2,26943.7
fpn_merge_eco2,excepted_endpoints,134
fpn_merge_eco2,exceptions,13
fpn_merge_eco2,hold_slack_ns,0.007402
fpn_merge_eco2,max_delays_ns,4.889
fpn_merge_eco2,period_ns,0.889
fpn_merge_eco2,pixel_cycles_at_4_lanes,1101
fpn_merge_eco2,power_mw,97.7177
fpn_merge_eco2,setup_slack_ns,0.023005
fpn_merge_eco2,standard_cell_power_mw,15.5696
fpn_merge_eco2,standard_cell_power_spare_mw,15.5696
fpn_merge_eco2,synth_cells,49206
fpn_merge_eco2,timed_endpoints,50971
fpn_merge_eco2,wire_length_um,342182
fpn_merge_lp,bench_idle_end_ns,243122
fpn_merge_lp,bench_idle_start_ns,236010
fpn_merge_lp,bench_lanes,4
fpn_merge_lp,bench_load_end_ns,177100
fpn_merge_lp,bench_load_start_ns,61504
fpn_merge_lp,bench_pixel_cycles,1101
fpn_merge_lp,cell_area_um2,9324.77
fpn_merge_lp,core_area_um2,26220
fpn_merge_lp,die_area_um2,26943.7
fpn_merge_lp,excepted_endpoints,136
fpn_merge_lp,exceptions,12
fpn_merge_lp,hold_slack_ns,0.009388
fpn_merge_lp,max_delays_ns,4.889
fpn_merge_lp,period_ns,0.889
fpn_merge_lp,pixel_cycles_at_4_lanes,1101
fpn_merge_lp,power_mw,97.6854
fpn_merge_lp,setup_slack_ns,0.030825
fpn_merge_lp,standard_cell_power_mw,15.5393
fpn_merge_lp,synth_cells,49544
fpn_merge_lp,timed_endpoints,50964
fpn_merge_lp,wire_length_um,345675
fpn_merge_spare,bench_idle_end_ns,243122
fpn_merge_spare,bench_idle_start_ns,236010
fpn_merge_spare,bench_lanes,4
fpn_merge_spare,bench_load_end_ns,177100
fpn_merge_spare,bench_load_start_ns,61504
fpn_merge_spare,bench_pixel_cycles,1101
fpn_merge_spare,cell_area_um2,9499.25
fpn_merge_spare,core_area_um2,26220
fpn_merge_spare,die_area_um2,26943.7
fpn_merge_spare,excepted_endpoints,136
fpn_merge_spare,exceptions,12
fpn_merge_spare,hold_slack_ns,0.00947
fpn_merge_spare,max_delays_ns,4.889
fpn_merge_spare,period_ns,0.889
fpn_merge_spare,pixel_cycles_at_4_lanes,1101
fpn_merge_spare,power_mw,97.8056
fpn_merge_spare,setup_slack_ns,0.025627
fpn_merge_spare,standard_cell_power_mw,15.6594
fpn_merge_spare,standard_cell_power_spare_mw,15.6594
fpn_merge_spare,synth_cells,49544
fpn_merge_spare,timed_endpoints,50964
fpn_merge_spare,wire_length_um,349050
