# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

proc ::slow_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 6 $pin}
  if {![regexp {\^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# memories are clocked about 0.4 ns ahead of their registers, which shortens their
# read paths and covers their input hold; the tree builder puts them on a leaf of
# their own, and buffers behind that leaf set the lead
set block [ord::get_db_block]
set target [expr {[mean_clock_arrival clk_core slow] - $::env(MEMORY_CLOCK_LEAD)}]
set memory_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend memory_pins $iterm
    }
  }
}
set first [get_pins [[[lindex $memory_pins 0] getInst] getName]/[[[lindex $memory_pins 0] getMTerm] getName]]
set lead_cells 0
while {[::slow_arrival $first] < $target - 0.05 && $lead_cells < 10} {
  set leaf [[lindex $memory_pins 0] getNet]
  set delayed [odb::dbNet_create $block "memory_clock_$lead_cells"]
  $delayed setSigType CLOCK
  foreach iterm $memory_pins {
    $iterm disconnect
    $iterm connect $delayed
  }
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "memory_clock_buffer_$lead_cells"]
  [$cell findITerm A] connect $leaf
  [$cell findITerm X] connect $delayed
  lassign [[[$leaf getFirstOutput] getInst] getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  global_connect
  estimate_parasitics -placement
  incr lead_cells
}
puts "memory clock: [format %.3f [::slow_arrival $first]] ns against a register mean of [format %.3f [mean_clock_arrival clk_core slow]] ns, $lead_cells buffers"

repair_timing_helper
detailed_placement
