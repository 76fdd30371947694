# sourced after the constraints: the timer takes a set_load only with wires read after it
source [file join [file dirname [info script]] extraction.tcl]
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "extracted"} {
  read_extracted_parasitics [file join $::env(PARASITICS_DIR) [[ord::get_db_block] getName].spef]
} else {
  set_estimate_rc
  estimate_parasitics -placement
}
