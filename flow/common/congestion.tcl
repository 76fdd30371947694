read_db $::env(STAGE_ODB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/fastroute.tcl
file mkdir $::env(REPORT_DIR)
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORT_DIR)/congestion.rpt
