foreach lib $::env(LEVEL_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)

# one corner, functional mode; clocks are ideal until the tree is built
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
set ::env(SDC_MODE) func
read_sdc $::env(LEVEL_SDC)
source [file join [file dirname [info script]] parasitics.tcl]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3

file mkdir $::env(REPORT_DIR)
report_checks -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 3.0 \
  -format full -digits 3 > $::env(REPORT_DIR)/endpoints.txt
