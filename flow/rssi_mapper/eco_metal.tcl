# the scratch DEF holds every net but the changed ones as special nets, so
# their wires are obstacles that the router can neither move nor rip up
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_SCRATCH_DEF)

set block [ord::get_db_block]
set regular 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    incr regular
  }
}
puts "eco: $regular regular nets to route"

# the changed nets only, on the layers that the edit may change
set_routing_layers -signal $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER)
global_route -guide_file $::env(ECO_DIR)/eco.guide -verbose

# a cure of antennas must add no cell; the router's hook says how
set route_options {}
if {[info exists ::env(ECO_ROUTE_HOOK)]} {
  source $::env(ECO_ROUTE_HOOK)
}
set drc_report $::env(ECO_DIR)/route_drc.rpt
detailed_route -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) -top_routing_layer $::env(ECO_TOP_LAYER) \
  -output_drc $drc_report -droute_end_iter 64 -verbose 1 {*}$route_options

# violations that the route left
if {[file exists $drc_report] && [file size $drc_report] > 0} {
  error "eco: the route left violations, see $drc_report"
}
puts "eco: route clean"

# antennas of the routed nets alone: a held net, being special here, is not
# judged as the full layout judges it
set antenna_violations 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    incr antenna_violations [check_antennas -net [$net getName] -verbose]
  }
}
puts "eco: $antenna_violations antenna violations on the routed nets"
if {$antenna_violations > 0} {
  error "eco: antenna violations on the routed nets"
}

write_def $::env(ECO_ROUTED_DEF)
