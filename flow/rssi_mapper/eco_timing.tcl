foreach lib $::env(LEVEL_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)
source [file join [file dirname [info script]] .. common extraction.tcl]
set_estimate_rc
set ::clock_tree_built 1
set ::env(SDC_MODE) func
read_sdc $::env(LEVEL_SDC)
set block [ord::get_db_block]
file mkdir $::env(REPORT_DIR)

# the routed wires extracted as sign-off extracts them, at the slow corner
proc read_max_parasitics {name} {
  read_extracted_parasitics [file join $::env(REPORT_DIR) $name.spef]
}

read_max_parasitics before
puts "eco: before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# cells as routed, to find what the repair moves, resizes or adds
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [[$inst getMaster] getName]
  }
}
set fillers [lsort -unique $fillers]

source [file join [file dirname [info script]] lane_feed_size.tcl]

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST_UPPER)
global_route -start_incremental

# designed distribution: the taps against the lanes on the extracted wires,
# since detailed routing adds to the top's tree and not to the lanes' pins
if {$::env(CLOCK_DISTRIBUTION) eq "designed"} {
  set ::env(CLOCK_BALANCE_STAGE) routed
  source [file join [file dirname [info script]] clock_balance.tcl]
  puts "eco: clock balanced"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
detailed_placement

# nets on cells that were moved, resized or added lose their wires and are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $placed [$inst getName]] && [dict get $placed [$inst getName]] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 0 -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt
if {[check_antennas]} {
  repair_antennas
  detailed_route -droute_end_iter 64 -verbose 0 -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt
}
filler_placement $fillers
global_connect
check_placement
write_db $::env(ECO_ODB)

read_max_parasitics after
puts "eco: after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 3 -digits 3

# Loads against the cells' capacitance limits on the extracted wires. Sign-off
# extracts with its own tool, which read 300.3 fF on a net that this
# extraction put under the 300 fF limit (run release_1_5), so the check reads
# the capacitance ECO_CAP_SCALE times higher. Each driver over its limit takes
# the next stronger size of its cell, and its nets are routed again; a driver
# with no stronger size stops the stage.
proc cap_violators {report} {
  report_check_types -max_capacitance -violators -digits 4 > $report
  set pins {}
  set in [open $report]
  foreach line [split [read $in] \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
    } elseif {[string match *VIOLATED* $line]} {
      error "capacitance check: unparsed line in $report: $line"
    }
  }
  close $in
  if {[llength $pins] != [sta::max_capacitance_violation_count]} {
    error "capacitance check: [llength $pins] pins read from $report, [sta::max_capacitance_violation_count] counted"
  }
  return $pins
}

proc stronger_master {master} {
  if {![regexp {^(.*)_(\d+)$} $master -> family size]} {
    return ""
  }
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {[regexp {^(.*)_(\d+)$} [$candidate getName] -> other other_size] && $other eq $family
          && $other_size > $size && ($best eq "" || $other_size < [lindex $best 0])} {
        set best [list $other_size $candidate]
      }
    }
  }
  return [lindex $best 1]
}

set cap_round 0
while 1 {
  read_extracted_parasitics [file join $::env(REPORT_DIR) cap_check_$cap_round.spef] $::env(ECO_CAP_SCALE)
  set pins [cap_violators [file join $::env(REPORT_DIR) cap_check_$cap_round.rpt]]
  puts "eco: capacitance round $cap_round, [llength $pins] drivers over their limit at $::env(ECO_CAP_SCALE) times the extracted capacitance"
  if {![llength $pins]} {
    break
  }
  if {$cap_round == 2} {
    error "eco: drivers still over their capacitance limit after two rounds: $pins"
  }
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  remove_fillers
  global_route -start_incremental
  foreach pin $pins {
    set inst [$block findInst [string map {\\ ""} [file dirname $pin]]]
    if {$inst eq "NULL"} {
      error "eco: no instance for the driver pin $pin"
    }
    set master [stronger_master [[$inst getMaster] getName]]
    if {$master eq ""} {
      error "eco: no stronger size for the driver of $pin"
    }
    puts "eco: [$inst getName] [[$inst getMaster] getName] to [$master getName]"
    $inst swapMaster $master
  }
  detailed_placement
  set touched [dict create]
  foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $placed [$inst getName]] && [dict get $placed [$inst getName]] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets routed again for capacitance"
  global_route -end_incremental
  detailed_route -droute_end_iter 64 -verbose 0 -output_drc $::env(REPORT_DIR)/eco_cap_route_drc.rpt
  if {[check_antennas]} {
    repair_antennas
    detailed_route -droute_end_iter 64 -verbose 0 -output_drc $::env(REPORT_DIR)/eco_cap_route_drc.rpt
  }
  filler_placement $fillers
  global_connect
  check_placement
  write_db $::env(ECO_ODB)
  incr cap_round
}
read_max_parasitics final
puts "eco: final"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
