set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# slow corner first, since the first library sets the units; macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# registers keep their names and polarity, so that sign-off's rtl check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {[llength $::env(SYNTH_RESETS)]} {
  set_reset_inputs $::env(SYNTH_RESETS)
}

# sources, with hardened levels as black boxes
set options {}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $box
}
read_rtl -top $top {*}$options {*}$::env(SYNTH_RTL)
link_design $top

# instantiated clock gates stay, the always-enabled ones included
set gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
synthesize -stages $out/stages

report_results > $out/results.txt
report_checks -path_count 20 -group_path_count 20 > $out/paths.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
write_netlist $out/synth.v
