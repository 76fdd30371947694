# inputs from the environment
foreach name {FLAT_LIBS FLAT_NETLISTS FLAT_TOP FLAT_TOP_SPEF FLAT_SDC FLAT_CORNER SDC_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FLAT ERROR: $name is not set"
    exit 1
  }
}
if {![info exists ::env(FLAT_BLOCK_SPEFS)] || [llength $::env(FLAT_BLOCK_SPEFS)] % 2} {
  puts "FLAT ERROR: FLAT_BLOCK_SPEFS is not a list of instances and files"
  exit 1
}
set mode $::env(SDC_MODE)
set corner $::env(FLAT_CORNER)

# a missing file fails the run before anything is read
set missing {}
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_TOP_SPEF) $::env(FLAT_SDC)] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
foreach {instance file} $::env(FLAT_BLOCK_SPEFS) {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  puts "FLAT ERROR: $mode $corner: missing [join $missing {, }]"
  exit 1
}

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# parasitics before the constraints, so that the port budgets count from the loaded clock arrivals
read_spef $::env(FLAT_TOP_SPEF)
foreach {instance file} $::env(FLAT_BLOCK_SPEFS) {
  read_spef -path $instance $file
}

# a driver without parasitics counts only where its net has a load
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set loaded {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set loads 1
  set pins [get_pins -quiet $name]
  if {$pins ne ""} {
    set net [get_nets -quiet -of_objects $pins]
  } else {
    # a port drives the net of its own name
    set net [get_nets -quiet $name]
  }
  if {$net ne "" && $net ne "NULL"} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  } elseif {$pins ne "" || [get_ports -quiet $name] ne ""} {
    set loads 0
  }
  if {$loads > 0} {
    lappend loaded $name
  }
}

set clock_tree_built 1
source [file join [file dirname [info script]] flat_reference.tcl]
read_top_constraints $::env(FLAT_SDC) [dict keys $::env(FLAT_BLOCK_SPEFS)] FLAT
set_propagated_clock [all_clocks]

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded
foreach name [lrange $loaded 0 9] {
  puts "unannotated driver with loads: $name"
}
puts [format "FLAT %s %s setup_wns %.3f hold_wns %.3f unannotated %d" $mode $corner \
  [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] [llength $loaded]]
