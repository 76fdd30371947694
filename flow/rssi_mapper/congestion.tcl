read_db $::env(STAGE_ODB)

# the flow's layer reserves, without the antenna diodes
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST_UPPER)

file mkdir $::env(REPORT_DIR)
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORT_DIR)/congestion.rpt
