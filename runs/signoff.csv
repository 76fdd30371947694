name,figure,value
rssi_lane,bench_frame_cycles,652
rssi_lane,bench_skipped_windows,0
rssi_lane,cell_area_um2,407687
rssi_lane,core_area_um2,1.15043e+06
rssi_lane,die_area_um2,1.16752e+06
rssi_lane,excepted_endpoints,0
rssi_lane,exceptions,2
rssi_lane,hold_slack_ns,0.079845
rssi_lane,period_ns,8.51
rssi_lane,power_mw,14.4657
rssi_lane,setup_slack_ns,1.03996
rssi_lane,synth_cells,20308
rssi_lane,timed_endpoints,14078
rssi_lane,wire_length_um,980182
