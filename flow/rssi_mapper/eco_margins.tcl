# Margin repairs on the routed top, after the setup and capacitance rounds of
# the routed ECO (eco_timing.tcl), timed at both corners on the routed wires
# extracted as sign-off extracts them (the slow corner's capacitance 1.12
# times and the fast corner's 0.88 times the extracted). The nets of cells
# that a repair changes, moves or adds are routed again, and every other wire
# stays.
#
# Lane reset. The synchronized reset reaches u_lane0's rst_n with +0.042 ns
# against the lane's budget at the slow corner (make boundary, run top_23),
# through a chain of sg13g2_inv_1 cells that each drive about 90 fF with a
# slew of 0.5 ns, while the top's own check on that pin (the lane view's
# recovery time) keeps +0.665 ns and so never asks the setup repair to size
# them. Each lane's rst_n whose slack is under ECO_RESET_SLACK is given a
# maximum delay that much shorter than its worst arrival, and the cells on
# its path are sized, no cell moved, until the maximum delay is met; the
# maximum delay then goes, so that it binds nothing after this step.
#
# Hold. The flow repairs hold to HOLD_SLACK_MARGIN on estimated and
# global-route wires, and detailed routing took part of it:
# u_bank4.rdata_q[31] into its memory's A_DIN[31] kept +0.033 ns at the fast
# corner (run release_1_5). The ends under ECO_HOLD_MARGIN at the fast corner
# on the extracted wires are repaired to it, with the setup slack kept at
# ECO_SETUP_MARGIN.
set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
  set key "ECO_[string toupper $corner]_LIBS"
  foreach lib $::env($key) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(STAGE_ODB)
source [file join [file dirname [info script]] .. common extraction.tcl]
set_estimate_rc
set ::clock_tree_built 1
set ::env(SDC_MODE) func
read_sdc $::env(LEVEL_SDC)
set block [ord::get_db_block]
file mkdir $::env(REPORT_DIR)

# one extraction, read at each corner's capacitance; the slow corner's is
# read ECO_CAP_SCALE times higher for the capacitance check at the end
proc read_corner_parasitics {name {slow_scale 1.0}} {
  set spef [file join $::env(REPORT_DIR) $name.spef]
  kit_cut_resistances
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  write_spef $spef
  set in [open $spef]
  set text [read $in]
  close $in
  foreach {corner scale} [list slow [expr {1.12 * $slow_scale}] fast 0.88] {
    set corner_text $text
    if {![regsub -line {^\*C_UNIT 1 PF$} $corner_text "*C_UNIT $scale PF" corner_text]} {
      error "no capacitance unit line in $spef"
    }
    set corner_spef [file rootname $spef]_$corner.spef
    set out [open $corner_spef w]
    puts -nonewline $out $corner_text
    close $out
    read_spef -corner $corner $corner_spef
  }
}

proc report_corners {label} {
  puts "eco margins: $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}

read_corner_parasitics margins_before
report_corners "before repair"
report_checks -path_delay min -group_path_count 3 -digits 3
with_output_to_variable endpoints {
  report_checks -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_HOLD_MARGIN) -format end
}
set count 0
foreach line [split $endpoints \n] {
  if {[regexp {\s-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
    puts "eco margins: below the margin: $line"
    incr count
  }
}
puts "eco margins: $count endpoints below a hold slack of $::env(ECO_HOLD_MARGIN) ns"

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

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST_UPPER)
global_route -start_incremental
# the router's own options for these repairs, if its hook names any
set reset_repair_options {}
set hold_repair_options {}
if {[info exists ::env(ECO_MARGIN_HOOK)]} {
  source $::env(ECO_MARGIN_HOOK)
}

set reset_pins {}
set reset_slack [dict create]
foreach pin [get_pins u_lane*/rst_n] {
  set slack [get_property $pin slack_max]
  puts "eco margins: [get_full_name $pin] slack [format %.3f $slack] at the slow corner"
  if {$slack < $::env(ECO_RESET_SLACK)} {
    lappend reset_pins $pin
    dict set reset_slack [get_full_name $pin] $slack
  }
}
if {[llength $reset_pins]} {
  foreach pin $reset_pins {
    set_max_delay 0 -to $pin
    set arrival [expr {-[get_property $pin slack_max]}]
    set short [expr {$::env(ECO_RESET_SLACK) - [dict get $reset_slack [get_full_name $pin]]}]
    set_max_delay [expr {$arrival - $short}] -to $pin
    puts "eco margins: [get_full_name $pin] worst arrival [format %.3f $arrival], to be [format %.3f $short] shorter"
  }
  repair_timing -setup -setup_margin 0 {*}$reset_repair_options
  foreach pin $reset_pins {
    set left [get_property $pin slack_max]
    puts "eco margins: [get_full_name $pin] [format %.3f $left] against its maximum delay"
    if {$left < 0} {
      error "eco margins: the sizing left [get_full_name $pin] [format %.3f $left] ns short"
    }
  }
  unset_path_exceptions -to $reset_pins
  foreach pin [get_pins u_lane*/rst_n] {
    puts "eco margins: [get_full_name $pin] slack [format %.3f [get_property $pin slack_max]] after sizing"
  }
}

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) {*}$hold_repair_options
detailed_placement

set touched [dict create]
set added 0
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $placed [$inst getName]]} {
    if {[dict get $placed [$inst getName]] eq $now} {
      continue
    }
  } else {
    incr added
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
puts "eco margins: $added cells added, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 0 -output_drc $::env(REPORT_DIR)/eco_margins_route_drc.rpt
if {[check_antennas]} {
  repair_antennas
  detailed_route -droute_end_iter 64 -verbose 0 -output_drc $::env(REPORT_DIR)/eco_margins_route_drc.rpt
}
filler_placement $fillers
global_connect
check_placement
write_db $::env(ECO_ODB)

read_corner_parasitics margins_after
report_corners "after repair"
report_checks -path_delay min -group_path_count 3 -digits 3

# the capacitance limits again, at the slow corner read ECO_CAP_SCALE times
# higher as in the routed ECO's capacitance round
read_corner_parasitics margins_cap $::env(ECO_CAP_SCALE)
set over [sta::max_capacitance_violation_count]
puts "eco margins: $over drivers over their capacitance limit"
if {$over} {
  report_check_types -max_capacitance -violators -digits 4
  error "eco margins: the repair left $over drivers over their capacitance limit"
}
