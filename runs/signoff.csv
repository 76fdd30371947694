name,figure,value
rssi_lane,bench_frame_cycles,652
rssi_lane,bench_skipped_windows,0
rssi_lane,cell_area_um2,407592
rssi_lane,core_area_um2,1.15005e+06
rssi_lane,die_area_um2,1.16713e+06
rssi_lane,excepted_endpoints,0
rssi_lane,exceptions,2
rssi_lane,hold_slack_ns,0.046734
rssi_lane,period_ns,8.51
rssi_lane,power_mw,14.7475
rssi_lane,setup_slack_ns,1.15631
rssi_lane,synth_cells,20317
rssi_lane,timed_endpoints,14078
rssi_lane,wire_length_um,974437
