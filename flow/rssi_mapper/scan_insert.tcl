# the top's own flops get their scan twins as in the lane
source $::env(PROJECT_DIR)/flow/common/scan_swap.tcl

set block [ord::get_db_block]
set chains_per_lane 4

proc scan_port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    error "scan insert: no port $name"
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# the buffer that the RTL's tie-off left on a scan output port
proc scan_port_buffer { block name } {
  set net [scan_port_net $block $name]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# The RTL ties each lane's scan_in low and leaves its scan_out open. Chain 4L + i
# is lane L's chain i: scan_in[4L + i] drives the lane's scan_in[i], and the
# buffer on scan_out[4L + i] takes the lane's scan_out[i] in place of the tie.
set wired 0
foreach lane [$block getInsts] {
  if { ![regexp {^u_lane(\d+)$} [$lane getName] -> index] } {
    continue
  }
  for {set bit 0} {$bit < $chains_per_lane} {incr bit} {
    set chain [expr { $chains_per_lane * $index + $bit }]

    set lane_in [$lane findITerm "scan_in\[$bit\]"]
    $lane_in disconnect
    $lane_in connect [scan_port_net $block "scan_in\[$chain\]"]

    set lane_out [$lane findITerm "scan_out\[$bit\]"]
    set lane_out_net [$lane_out getNet]
    if { $lane_out_net eq "NULL" } {
      set lane_out_net [odb::dbNet_create $block "[$lane getName]_scan_out_$bit"]
      $lane_out connect $lane_out_net
    }
    set buffer [scan_port_buffer $block "scan_out\[$chain\]"]
    if { $buffer eq "NULL" } {
      error "scan insert: scan_out\[$chain\] has no driver to take over"
    }
    set buffer_input [$buffer findITerm A]
    $buffer_input disconnect
    $buffer_input connect $lane_out_net
    incr wired
  }
}
if { $wired != 16 } {
  error "scan insert: $wired lane chains wired, 16 expected"
}

# the top's own chains start at 16; the stitch after the first placement
# drives their ports, so the tie buffers on them go now
set removed 0
for {set chain 16} {$chain < 21} {incr chain} {
  set buffer [scan_port_buffer $block "scan_out\[$chain\]"]
  if { $buffer ne "NULL" } {
    odb::dbInst_destroy $buffer
    incr removed
  }
}
puts "scan insert: $wired lane chains wired to the top's ports, $removed tie buffers removed"
