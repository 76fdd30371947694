# The lane feeds take their stronger sizes here, ahead of detailed routing, so
# that the routed database needs no placement change near the lanes: an ECO
# that resized them after detailed routing moved their neighbours in the lane
# feed regions and left hundreds of routing violations (run top_17).
global_route -start_incremental
source $::env(TOP_FLOW_DIR)/lane_feed_size.tcl
detailed_placement
check_placement
global_route -end_incremental
