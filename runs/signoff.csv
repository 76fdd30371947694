name,figure,value
rssi_lane,bench_frame_cycles,652
rssi_lane,bench_skipped_windows,0
rssi_lane,cell_area_um2,414287
rssi_lane,core_area_um2,1.15005e+06
rssi_lane,die_area_um2,1.16713e+06
rssi_lane,excepted_endpoints,0
rssi_lane,exceptions,2
rssi_lane,hold_slack_ns,0.035818
rssi_lane,period_ns,8.51
rssi_lane,power_mw,14.6463
rssi_lane,setup_slack_ns,0.253499
rssi_lane,synth_cells,20217
rssi_lane,timed_endpoints,14144
rssi_lane,wire_length_um,968560
rssi_mapper,bench_frame_cycles,652
rssi_mapper,bench_skipped_windows,0
rssi_mapper,cell_area_um2,812408
rssi_mapper,clock_register_power_mw,9.48772
rssi_mapper,core_area_um2,8.73693e+06
rssi_mapper,die_area_um2,8.78174e+06
rssi_mapper,excepted_endpoints,2062
rssi_mapper,exceptions,11
rssi_mapper,hold_slack_ns,0.093309
rssi_mapper,max_delays_ns,8.51
rssi_mapper,period_ns,8.51
rssi_mapper,power_mw,72.639
rssi_mapper,setup_slack_ns,0.268043
rssi_mapper,synth_cells,30731
rssi_mapper,timed_endpoints,33986
rssi_mapper,wire_length_um,5.27828e+06
