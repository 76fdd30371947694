foreach lib $::env(LEVEL_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)

# one corner a session, functional mode, propagated clocks without source latency
set ::clock_tree_built 1
set ::env(SDC_MODE) func
set ::env(SDC_VIEW) 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
source [file join [file dirname [info script]] parasitics.tcl]

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) $::env(VIEW_DIR)/${design}_$::env(VIEW_CORNER).lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
