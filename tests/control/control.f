rtl/rssi_csr.sv
rtl/rssi_csr_counter.sv
rtl/rssi_coef.sv
rtl/rssi_ctx.sv
rtl/rssi_gate.sv
rtl/rssi_gate_time.sv
rtl/rssi_gate_phase.sv
rtl/rssi_gate_decide.sv
rtl/rssi_sync.sv
rtl/rssi_clock_gate.sv
rtl/rssi_reset_sync.sv
rtl/rssi_sram_sp512x32.sv
rtl/rssi_sram_sp64x64.sv
tests/control/control_lane_model.sv
tests/control/control_readout_model.sv
tests/control/control_tb.sv
