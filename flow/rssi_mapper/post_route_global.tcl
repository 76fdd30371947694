# The lane feeds take their stronger sizes here, ahead of detailed routing, so
# that the routed database needs no placement change near the lanes: an ECO
# that resized them after detailed routing moved their neighbours in the lane
# feed regions and left hundreds of routing violations (run top_17).
global_route -start_incremental
source $::env(TOP_FLOW_DIR)/lane_feed_size.tcl

# the designed distribution's taps and lanes balanced again on the routed
# wires, and hold repaired for what that moved
if { $::env(CLOCK_DISTRIBUTION) eq "designed" } {
  estimate_parasitics -global_routing
  set ::env(CLOCK_BALANCE_STAGE) global_routing
  source $::env(TOP_FLOW_DIR)/clock_balance.tcl
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}
detailed_placement
check_placement
global_route -end_incremental
