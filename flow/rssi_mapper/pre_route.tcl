# Metal2 and Metal3 carry the cells' pin access and most local wires, so the
# global router keeps more of them in hand there than on the long layers above
# the repair after global routing times vias at the kit's resistance
source $::env(TOP_FLOW_DIR)/../common/extraction.tcl
kit_cut_resistances

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST_UPPER)

source $::env(TOP_FLOW_DIR)/lane_antenna.tcl

# with the designed distribution the repair after global routing keeps a
# tenth of each slew limit in hand: long nets of weak cells that met the limit
# on the global route's wires missed it by a few picoseconds once extracted
# (run top_18); release 1.2's construction met the limits without it
if { $::env(CLOCK_DISTRIBUTION) eq "designed" } {
  set ::env(SLEW_MARGIN) 10
}
