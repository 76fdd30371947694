# SDC_MODE is func or shift for sign-off. The flow uses flow, which leaves scan_en
# free so that the shift paths get hold repair along with the functional ones.
set sdc_mode func
if {[info exists ::env(SDC_MODE)]} {
  set sdc_mode $::env(SDC_MODE)
}

# core clock
if {$sdc_mode eq "shift"} {
  set period 40.0
} else {
  set period 8.51
}
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 0.255 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# scan enable by mode; the lane reads no test_mode, since its reset arrives synchronized
if {$sdc_mode eq "shift"} {
  # shifting: the scan enable selects the chains
  set_case_analysis 1 [get_ports scan_en]
} elseif {$sdc_mode eq "func"} {
  # functional: the scan enable is held inactive
  set_case_analysis 0 [get_ports scan_en]
}

# port drivers and loads; the lane's timing views leave the drivers to the top,
# since a view would otherwise count the clock port's driver into every arc
if {![info exists ::env(SDC_VIEW)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.015 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Inputs that the top drives over a short route may change up to 0.3 ns before
# the mean clock arrival: the lane holds them with its own delay cells, on paths
# that have setup slack to spare, where the top would otherwise need delay cells
# that take twice their fast-corner delay at the slow corner
set early_change -0.3

# samples, from the top's lane input ports through its port buffers in the south
# band: the specification's 3.4 ns at the top's ports, 0.4 ns for the port buffer
# and its route, and 0.6 ns for the hold delay that the top still adds at the slow
# corner
set in_budget [expr {3.4 + 0.4 + 0.6}]
set_input_delay {*}$outside -max $in_budget [get_ports {in_iq* in_valid}]
set_input_delay {*}$outside -min $early_change [get_ports {in_iq* in_valid}]

# sample zero, from the top's lane_sync port at the strip's centre to every lane:
# the specification's 3.4 ns, 1.1 ns for the buffered route of 2,156 um to lanes 0
# and 3, and 0.4 ns of margin
set sync_budget [expr {3.4 + 1.1 + 0.4}]
set_input_delay {*}$outside -max $sync_budget [get_ports in_sync]
set_input_delay {*}$outside -min 0.0 [get_ports in_sync]

# coefficient broadcast and settings, from the top's last register stage in the
# receive channel above the lane: clock to output, channel route, skew between the levels
set channel_budget [expr {0.6 + 0.9 + 1.0}]
set_input_delay {*}$outside -max $channel_budget [get_ports {coef_* cfg_*}]
set_input_delay {*}$outside -min $early_change [get_ports {coef_* cfg_*}]

# synchronized reset, buffered across the strip from the top's synchronizer: half
# a period for its tree, and 1.5 ns for the route of up to 4.5 mm from the
# synchronizer, which serves the whole strip, to the farthest lane
set_input_delay {*}$outside -max [expr {$period / 2 + 1.5}] [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# pair updates and status, registered at the north edge and received in the channel above
set_output_delay {*}$outside -max [expr {$period / 2}] [get_ports {upd_* stat_*}]
set_output_delay {*}$outside -min 0.0 [get_ports {upd_* stat_*}]

# test controls, from the top's west edge: the top's own budget at its scan
# ports, 0.4 of the period. Both are held constant in func and shift.
set control_budget [expr {0.4 * $period}]
set_input_delay {*}$outside -max $control_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]

# scan chains, routed through the top from its west edge: the top's own budget at
# its scan ports, 0.4 of the period, 3.0 ns for the buffered route across the
# strip to lane 3, about 5.3 mm, and 0.4 ns of margin
set scan_budget [expr {0.4 * $period + 3.0 + 0.4}]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
