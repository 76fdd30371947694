# SDC_MODE is func or shift for sign-off. The flow uses flow, which leaves scan_en
# free so that the shift paths get hold repair along with the functional ones.
set sdc_mode func
if {[info exists ::env(SDC_MODE)]} {
  set sdc_mode $::env(SDC_MODE)
}

# core clock and register port clock; both run at the tester's rate in shift
if {$sdc_mode eq "shift"} {
  set core_period 40.0
  set csr_period 40.0
} else {
  set core_period 8.51
  set csr_period 50.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_csr -period $csr_period [get_ports clk_csr]
set_clock_uncertainty -setup 0.255 [get_clocks {clk_core clk_csr}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_csr}]

# register port handshake, core side: the request and the port's reset flag cross
# through synchronizers, and the held words are read only once the request is seen
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk_csr] -to [get_clocks clk_core]
# the same crossings have no hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks clk_csr] -to [get_clocks clk_core]
# register port handshake, port side: the acknowledge and the core's reset flag cross
# through synchronizers, and the read word is taken only once the acknowledge is seen
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_csr]
# the same crossings have no hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_csr]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# test controls by mode
if {$sdc_mode eq "shift"} {
  # shifting: test mode passes the resets through, the tester holds both inactive, and the
  # scan enable selects the chains
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports {rst_core_n rst_csr_n}]
} elseif {$sdc_mode eq "func"} {
  # functional: both test controls are held inactive
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} else {
  # flow: test mode is held inactive and the scan enable stays free for hold repair. Its
  # setup is timed at the tester's rate by sign-off's shift mode; at the core period the
  # repair spent over a thousand buffers on paths from the west edge port to scan enables
  # across the die and left them 1.2 ns short (run top_25), so the flow does not time it
  set_case_analysis 0 [get_ports test_mode]
  set_false_path -setup -from [get_ports scan_en]
}

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# resets are asserted asynchronously and released through their synchronizers, so the
# raw ports keep a bound of one core period and no removal check; in shift they are constant
if {$sdc_mode ne "shift"} {
  set_max_delay 8.51 -ignore_clock_latency -from [get_ports {rst_core_n rst_csr_n}]
  # removal at the synchronizers is settled by their two stages, not by the port's timing
  set_false_path -hold -from [get_ports {rst_core_n rst_csr_n}]
}

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set csr [at_mean_arrival clk_csr]

# lane inputs, lane_sync with them
set_input_delay {*}$core -max 3.4 [get_ports lane*]
set_input_delay {*}$core -min 0.0 [get_ports lane*]

# context link
set_input_delay {*}$core -max 3.8 [get_ports {ctx_valid ctx_data*}]
set_input_delay {*}$core -min 0.0 [get_ports {ctx_valid ctx_data*}]
set_output_delay {*}$core -max 3.8 [get_ports ctx_ready]
set_output_delay {*}$core -min 0.0 [get_ports ctx_ready]

# results
set_input_delay {*}$core -max 4.25 [get_ports res_ready]
set_input_delay {*}$core -min 0.0 [get_ports res_ready]
set_output_delay {*}$core -max 4.25 [get_ports {res_valid res_data* res_last}]
set_output_delay {*}$core -min 0.0 [get_ports {res_valid res_data* res_last}]

# register port
set_input_delay {*}$csr -max 25.0 [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set_input_delay {*}$csr -min 0.0 [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set_output_delay {*}$csr -max 25.0 [get_ports {csr_ack csr_rdata*}]
set_output_delay {*}$csr -min 0.0 [get_ports {csr_ack csr_rdata*}]

# scan chains and test controls at the west edge; chain 20 is the register port's
set core_scan [expr {0.4 * $core_period}]
set csr_scan [expr {0.4 * $csr_period}]
set core_chains {}
for {set index 0} {$index < 20} {incr index} {
  lappend core_chains "scan_in\[$index\]"
}
set_input_delay {*}$core -max $core_scan [get_ports [concat $core_chains scan_en test_mode]]
set_input_delay {*}$core -min 0.0 [get_ports [concat $core_chains scan_en test_mode]]
set_input_delay {*}$csr -max $csr_scan [get_ports {scan_in[20]}]
set_input_delay {*}$csr -min 0.0 [get_ports {scan_in[20]}]
set_output_delay {*}$core -max $core_scan [get_ports [string map {scan_in scan_out} $core_chains]]
set_output_delay {*}$core -min 0.0 [get_ports [string map {scan_in scan_out} $core_chains]]
set_output_delay {*}$csr -max $csr_scan [get_ports {scan_out[20]}]
set_output_delay {*}$csr -min 0.0 [get_ports {scan_out[20]}]
