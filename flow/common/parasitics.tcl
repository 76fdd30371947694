# sourced after the constraints: the timer takes a set_load only with wires read after it
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "extracted"} {
  # a routed stage, extracted by the kit's rules and handed to the timer as SPEF
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  set spef [file join $::env(PARASITICS_DIR) [[ord::get_db_block] getName].spef]
  file mkdir $::env(PARASITICS_DIR)
  write_spef $spef
  read_spef $spef
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}
