# setup repair on the legal placement, so that the placed timing is read after
# repair as at the later stages; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement
