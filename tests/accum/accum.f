../../rtl/rssi_clock_gate.sv
clock_gate_model.sv
../../rtl/rssi_sram_sp512x64.sv
../../rtl/rssi_xbar_lane.sv
../../rtl/rssi_xbar.sv
../../rtl/rssi_bank.sv
../../rtl/rssi_readout_lg.sv
../../rtl/rssi_readout_fifo.sv
../../rtl/rssi_readout.sv
tb_accum.sv
