name,figure,value
hfe_lane,bench_cycles,16546
hfe_lane,cell_area_um2,4243.64
hfe_lane,core_area_um2,9506.68
hfe_lane,die_area_um2,9958.2
hfe_lane,excepted_endpoints,288
hfe_lane,exceptions,12
hfe_lane,hold_slack_ns,0.00632
hfe_lane,lane_aspect,0.507129
hfe_lane,max_delays_ns,4.38889
hfe_lane,period_ns,0.88889
hfe_lane,power_mw,35.4545
hfe_lane,setup_slack_ns,0.142224
hfe_lane,synth_cells,25930
hfe_lane,timed_endpoints,21483
hfe_lane,wire_length_um,142243
hfe_top,bench_cycles,100954
hfe_top,bench_fifo_full_fraction,0.2168
hfe_top,bench_readout_cycles,43795
hfe_top,bench_traffic_end_ns,39625.6
hfe_top,bench_traffic_start_ns,32188.3
hfe_top,bench_updates_per_cycle,1.7431
hfe_top,cell_area_um2,5608.93
hfe_top,core_area_um2,131300
hfe_top,die_area_um2,133544
hfe_top,excepted_endpoints,470
hfe_top,exceptions,14
hfe_top,hold_slack_ns,0.007336
hfe_top,max_delays_ns,5.38889
hfe_top,period_ns,0.88889
hfe_top,power_mw,319.322
hfe_top,setup_slack_ns,0.025291
hfe_top,synth_cells,23798
hfe_top,timed_endpoints,28624
hfe_top,top_aspect,2.97274
hfe_top,wire_length_um,720269
