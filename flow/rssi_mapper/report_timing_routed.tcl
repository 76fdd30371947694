foreach lib $::env(LEVEL_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)
source [file join [file dirname [info script]] .. common extraction.tcl]
set_estimate_rc

# wires from a fresh global route with the flow's reserves
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST_UPPER)
global_route -allow_congestion
estimate_parasitics -global_routing

# slow corner, functional mode, propagated clocks
set ::clock_tree_built 1
set ::env(SDC_MODE) func
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3

file mkdir $::env(REPORT_DIR)
report_checks -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 3.0 \
  -format full -digits 3 > $::env(REPORT_DIR)/endpoints.txt
