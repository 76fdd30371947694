# inputs from the environment, as for the flat timing
foreach name {FLAT_LIBS FLAT_NETLISTS FLAT_TOP FLAT_TOP_SPEF FLAT_SDC FLAT_CORNER SDC_MODE BOUNDARY_LANE_SDC BOUNDARY_LANES BOUNDARY_WORST_PATH} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "BOUNDARY ERROR: $name is not set"
    exit 1
  }
}
if {![info exists ::env(FLAT_BLOCK_SPEFS)] || [llength $::env(FLAT_BLOCK_SPEFS)] % 2} {
  puts "BOUNDARY ERROR: FLAT_BLOCK_SPEFS is not a list of instances and files"
  exit 1
}
set mode $::env(SDC_MODE)
set corner $::env(FLAT_CORNER)

# the worst path across the boundary, setup at the slow corner and hold at the fast
switch -glob $corner {
  slow_* { set worst_side max }
  fast_* { set worst_side min }
  default {
    puts "BOUNDARY ERROR: $corner is neither a slow nor a fast corner, so no worst path is chosen"
    exit 1
  }
}

set missing {}
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_TOP_SPEF) $::env(FLAT_SDC) $::env(BOUNDARY_LANE_SDC)] {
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
  puts "BOUNDARY ERROR: $mode $corner: missing [join $missing {, }]"
  exit 1
}

# The lane's constraints are read in an interpreter of their own whose
# commands only record the clock and the port delays. The budgets are then
# exactly those that the lane was timed with, in this mode.
set recorder [interp create]
$recorder eval {
  set ::record {}
  rename source source_file
  proc source {args} {}
  proc at_mean_arrival {clock} { return [list -clock $clock] }
  proc get_ports {patterns} { return [list ports $patterns] }
  proc get_clocks {patterns} { return $patterns }
  proc all_inputs {} { return [list ports *] }
  proc all_outputs {} { return [list ports *] }
  foreach command {set_timing_derate set_case_analysis set_driving_cell set_load set_propagated_clock} {
    proc $command {args} {}
  }
  proc create_clock {args} {
    set period [lindex $args [expr {[lsearch $args -period] + 1}]]
    set name [lindex $args [expr {[lsearch $args -name] + 1}]]
    lappend ::record [list clock $name $period [lindex $args end 1]]
  }
  proc set_clock_uncertainty {args} {
    set side [expr {"-hold" in $args ? "min" : "max"}]
    lappend ::record [list uncertainty $side [lindex $args end-1]]
  }
  proc port_delay {direction arguments} {
    set side [expr {"-min" in $arguments ? "min" : "max"}]
    set objects [lindex $arguments end]
    if {[lindex $objects 0] ne "ports"} {
      error "$direction delay on something other than ports: $objects"
    }
    lappend ::record [list $direction $side [lindex $arguments end-1] [lindex $objects 1]]
  }
  proc set_input_delay {args} { port_delay input $args }
  proc set_output_delay {args} { port_delay output $args }
}
if {[catch {$recorder eval [list source_file $::env(BOUNDARY_LANE_SDC)]} error]} {
  puts "BOUNDARY ERROR: reading $::env(BOUNDARY_LANE_SDC): $error"
  exit 1
}
set record [$recorder eval {set ::record}]
interp delete $recorder

set clock_port ""
set delays {}
foreach entry $record {
  switch [lindex $entry 0] {
    clock {
      lassign $entry - lane_clock period clock_port
    }
    uncertainty {
      set uncertainty([lindex $entry 1]) [lindex $entry 2]
    }
    default {
      lappend delays $entry
    }
  }
}
if {$clock_port eq "" || ![info exists uncertainty(max)] || ![info exists uncertainty(min)]} {
  puts "BOUNDARY ERROR: $::env(BOUNDARY_LANE_SDC) gives no clock or no uncertainty"
  exit 1
}
puts [format "BOUNDARY CLOCK %s period %.3f setup_uncertainty %.3f hold_uncertainty %.3f" \
  $lane_clock $period $uncertainty(max) $uncertainty(min)]

# the last matching delay wins, as in the timer
proc port_budget {delays direction side port} {
  set found ""
  foreach entry $delays {
    lassign $entry kind entry_side value patterns
    if {$kind ne $direction || $entry_side ne $side} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        set found $value
      }
    }
  }
  return $found
}

# the flat design, as in the flat timing
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)
read_spef $::env(FLAT_TOP_SPEF)
foreach {instance file} $::env(FLAT_BLOCK_SPEFS) {
  read_spef -path $instance $file
}
set clock_tree_built 1
source [file join [file dirname [info script]] flat_reference.tcl]
read_top_constraints $::env(FLAT_SDC) [dict keys $::env(FLAT_BLOCK_SPEFS)] BOUNDARY
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
sta::worst_slack_cmd min

proc ns {seconds} {
  return [sta::time_sta_ui $seconds]
}

# the mean arrival of the rising clock at a lane's flip-flops, early and late,
# which is where the lane's constraints count its port budgets from
proc lane_clock_arrival {lane clock} {
  set rise [ns [lindex [[get_clocks $clock] waveform] 0]]
  set sums {min 0.0 max 0.0}
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![string match $lane/* [get_full_name $pin]]} {
      continue
    }
    if {![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set times {}
    foreach side {min max} {
      foreach vertex [$pin vertices] {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path ne "NULL" && [regexp "\\m$clock \\^ \\(clock" [$path tag]]} {
          dict set times $side [expr {[ns [$path arrival]] - $rise}]
        }
      }
    }
    if {[dict size $times] != 2} {
      continue
    }
    foreach side {min max} {
      dict set sums $side [expr {[dict get $sums $side] + [dict get $times $side]}]
    }
    incr count
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {[dict get $sums min] / $count}] [expr {[dict get $sums max] / $count}] $count]
}

# The wire that crosses into or out of the lane, as its two cell pins: for an
# input the path is taken at the first pin inside the lane, for an output at
# the last one. The part of the wire inside the lane is then counted in the
# top's share, which errs on the safe side.
proc crossing {points lane direction} {
  set inside [lmap point $points { string match $lane/* [get_full_name [get_property $point pin]] }]
  set count [llength $points]
  for {set index 1} {$index < $count} {incr index} {
    set before [lindex $inside [expr {$index - 1}]]
    set after [lindex $inside $index]
    if {$before != $after && $after == ($direction eq "input")} {
      return [lrange $points [expr {$index - 1}] $index]
    }
  }
  return ""
}

# a pin the top holds constant carries no path in this mode
proc held_value {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return X
  }
  foreach other [get_pins -quiet -of_objects $net] {
    if {[$other is_hierarchical]} {
      continue
    }
    set value [sta::pin_sim_logic_value $other]
    if {$value in {0 1}} {
      return $value
    }
  }
  return X
}

set checked 0
foreach lane $::env(BOUNDARY_LANES) {
  set reference [lane_clock_arrival $lane $lane_clock]
  if {![llength $reference]} {
    puts "BOUNDARY ERROR: $lane: no flip-flop of $lane reached by $lane_clock"
    exit 1
  }
  lassign $reference early late registers
  puts [format "BOUNDARY REFERENCE %s %s early %.3f late %.3f registers %d" $mode $lane $early $late $registers]

  set pins {}
  foreach pin [get_pins $lane/*] {
    lappend pins [list [lindex [split [get_full_name $pin] /] end] $pin]
  }
  foreach entry [lsort -dictionary -index 0 $pins] {
    lassign $entry port pin
    if {$port eq $clock_port} {
      continue
    }
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
      puts "BOUNDARY ERROR: $lane/$port is $direction"
      exit 1
    }
    set value [held_value $pin]

    foreach side {max min} {
      set budget [port_budget $delays $direction $side $port]
      set head [format "BOUNDARY PIN %s %s %s %s %s %s" $mode $corner $lane $port $direction $side]
      incr checked
      if {$budget eq ""} {
        puts "$head nobudget"
        continue
      }
      if {$value ne "X"} {
        puts [format "%s budget %.3f constant %s" $head $budget $value]
        continue
      }

      # worst margin and worst slack over the clocked paths through the pin;
      # paths bounded only by a set_max_delay, such as those from a reset port,
      # have no budget here
      set worst_margin ""
      set worst_slack ""
      set worst_register ""
      set bounded 0
      foreach path_end [find_timing_paths -through $pin -path_delay $side -group_path_count 10 -endpoint_path_count 1] {
        if {[$path_end is_unconstrained]} {
          continue
        }
        if {[$path_end is_path_delay]} {
          set bounded 1
          continue
        }
        set wire [crossing [get_property $path_end points] $lane $direction]
        if {![llength $wire]} {
          continue
        }
        lassign [lmap point $wire { get_property $point arrival }] driver_arrival load_arrival
        set wire_delay [expr {$load_arrival - $driver_arrival}]
        set arrival [expr {$direction eq "input" ? $load_arrival : $driver_arrival}]
        set slack [ns [$path_end slack]]
        if {$direction eq "input"} {
          set register [get_full_name [get_property $path_end startpoint]]
          if {$side eq "max"} {
            set margin [expr {$budget - ($arrival - $late)}]
          } else {
            set margin [expr {($arrival - $early) - $budget}]
          }
        } else {
          set register [get_full_name [get_property $path_end endpoint]]
          if {$side eq "max"} {
            set required [expr {$arrival + $slack}]
            set margin [expr {$required - ($early + $period - $uncertainty(max) - $budget)}]
          } else {
            set required [expr {$arrival - $slack}]
            set margin [expr {($late + $uncertainty(min) - $budget) - $required}]
          }
        }
        if {$worst_margin eq "" || $margin < $worst_margin} {
          set worst_margin $margin
          set worst_register $register
          set worst_wire $wire_delay
        }
        if {$worst_slack eq "" || $slack < $worst_slack} {
          set worst_slack $slack
        }
      }
      if {$worst_margin eq "" && $bounded} {
        puts [format "%s budget %.3f max_delay_only" $head $budget]
      } elseif {$worst_margin eq ""} {
        puts [format "%s budget %.3f untimed" $head $budget]
      } else {
        puts [format "%s budget %.3f used %.3f margin %.3f slack %.3f wire %.3f top %s" $head $budget \
          [expr {$side eq "max" ? $budget - $worst_margin : $budget + $worst_margin}] \
          $worst_margin $worst_slack $worst_wire $worst_register]
      }
    }
  }
}

# worst path through any lane pin
set lane_pins {}
foreach lane $::env(BOUNDARY_LANES) {
  foreach pin [get_pins $lane/*] {
    if {[lindex [split [get_full_name $pin] /] end] ne $clock_port} {
      lappend lane_pins $pin
    }
  }
}
set worst_ends [find_timing_paths -through $lane_pins -path_delay $worst_side -group_path_count 1 -sort_by_slack]
if {![llength $worst_ends]} {
  puts "BOUNDARY ERROR: $mode $corner: no $worst_side path through a lane pin"
  exit 1
}

# This is what report_checks does, for the first path end alone. The lane
# ports show as hierarchical pins and the wires as input pins.
set report_options {-format full_clock_expanded -fields {slew cap fanout input_pin hierarchical_pins}}
sta::parse_report_path_options boundary report_options full 1
if {[catch {
  sta::redirect_file_begin $::env(BOUNDARY_WORST_PATH)
  sta::report_path_ends [lrange $worst_ends 0 0]
  sta::redirect_file_end
} error]} {
  puts "BOUNDARY ERROR: writing $::env(BOUNDARY_WORST_PATH): $error"
  exit 1
}
puts [format "BOUNDARY WORST %s %s %s slack %.3f %s" $mode $corner $worst_side \
  [ns [[lindex $worst_ends 0] slack]] $::env(BOUNDARY_WORST_PATH)]
puts "BOUNDARY END $mode $corner lanes [llength $::env(BOUNDARY_LANES)] checks $checked"
