source $::env(PROJECT_DIR)/flow/common/spares.tcl
source $::env(TOP_FLOW_DIR)/lane_feeds.tcl
