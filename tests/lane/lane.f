../../rtl/rssi_clock_gate.sv
../../rtl/rssi_sram_sp512x64.sv
../../rtl/rssi_sram_dp256x32.sv
../../rtl/rssi_lane_saturate.sv
../../rtl/rssi_lane_rotate.sv
../../rtl/rssi_lane_twiddle.sv
../../rtl/rssi_lane_input.sv
../../rtl/rssi_lane_filter.sv
../../rtl/rssi_lane_radix8.sv
../../rtl/rssi_lane_transform.sv
../../rtl/rssi_lane_output.sv
../../rtl/rssi_lane.sv
sg13g2_slgcp_1.sv
lane_tb.sv
