# The top's clk_core distribution on a saved stage, at the slow corner:
# buffers of the trunk, of the ungated tree and behind the gates; levels from
# the port to each register and memory; arrival at the top's registers, the
# memories and the lanes' clock pins, with the lanes' registers taken as their
# pin's arrival plus the insertion delay that the lane's view gives; the
# clock slew at the registers. The clock nets are written to a file, so that
# their wire can be summed by layer from the stage's DEF.
foreach lib $::env(LEVEL_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)
set ::clock_tree_built 1
set ::env(SDC_MODE) func
read_sdc $::env(LEVEL_SDC)
source [file join $::env(PROJECT_DIR) flow common parasitics.tcl]

set block [ord::get_db_block]
set port [$block findBTerm clk_core]
if { $port eq "NULL" } {
  error "clock report: no port clk_core"
}

proc ::late_rise { pin } {
  with_output_to_variable text { report_arrival -digits 6 $pin }
  if { ![regexp {\^\) r ([-\d.]+):([-\d.]+)} $text -> early late] } {
    error "clock report: no rising clock arrival at [get_full_name $pin]"
  }
  return $late
}

proc ::is_buffer { master } {
  return [regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} $master]
}

# walk the tree from the port: each cell's kind and its level
set ::counts [dict create trunk 0 free 0 gated 0 gates 0 antennas 0]
set ::sinks {}
set ::memories {}
set ::lanes {}
set ::nets {}
proc ::walk { net depth gated {gate -} {tap -} } {
  lappend ::nets [$net getName]
  regexp {^clk_core_tap_(\d+)$} [$net getName] -> tap
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_slgcp* $master] && [[$iterm getMTerm] getName] eq "CLK" } {
      dict incr ::counts gates
      ::walk [[$inst findITerm GCLK] getNet] [expr { $depth + 1 }] 1 $name $tap
    } elseif { [::is_buffer $master] } {
      if { [string match clk_core_trunk* $name] || [string match clk_core_tap_buffer* $name] } {
        dict incr ::counts trunk
      } elseif { $gated } {
        dict incr ::counts gated
      } else {
        dict incr ::counts free
      }
      set out [$inst findITerm X]
      if { $out eq "NULL" } {
        set out [$inst findITerm Y]
      }
      if { [$out getNet] ne "NULL" } {
        ::walk [$out getNet] [expr { $depth + 1 }] $gated $gate $tap
      }
    } elseif { [regexp {^u_lane\d+$} $name] } {
      lappend ::lanes [list $iterm $depth]
    } elseif { [string match RM_IHPSG13_* $master] } {
      lappend ::memories [list $iterm $depth]
    } elseif { [string match sg13g2_antenna* $master] } {
      dict incr ::counts antennas
    } else {
      lappend ::sinks [list $iterm $depth $gated $gate $tap]
    }
  }
}
::walk [$port getNet] 0 0

proc ::stats { values } {
  set values [lsort -real $values]
  set count [llength $values]
  set sum 0.0
  foreach value $values {
    set sum [expr { $sum + $value }]
  }
  return [list [lindex $values 0] [lindex $values [expr { $count / 2 }]] [lindex $values end] [expr { $sum / $count }] $count]
}

set arrivals {}
set depths {}
set slews {}
if { [info exists ::env(CLOCK_ARRIVALS)] } {
  set dump [open $::env(CLOCK_ARRIVALS) w]
}
foreach sink $::sinks {
  lassign $sink iterm depth gated gate tap
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  lappend arrivals [::late_rise $pin]
  if { [info exists dump] } {
    set box [[$iterm getInst] getBBox]
    puts $dump [format "%s %.4f %d %s %s %.1f %.1f %.4f" [[$iterm getInst] getName] [lindex $arrivals end] $depth $tap $gate \
      [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]] [get_property $pin slew_max]]
  }
  lappend depths $depth
  lappend slews [get_property $pin slew_max]
}
if { [info exists dump] } {
  close $dump
}
if { ![llength $arrivals] } {
  error "clock report: no register on clk_core"
}
lassign [::stats $arrivals] first median last mean count
lassign [::stats $depths] shallow - deep
lassign [::stats $slews] - - slew
set memory_arrivals {}
foreach memory $::memories {
  lassign $memory iterm depth
  lappend memory_arrivals [::late_rise [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
  lappend depths $depth
  if { $depth > $deep } {
    set deep $depth
  }
}
lassign [::stats $memory_arrivals] memory_first - memory_last memory_mean

# the lanes' registers: the pin's arrival plus the view's insertion delay
source [file join $::env(PROJECT_DIR) flow rssi_mapper clock_lane_view.tcl]
set lane_means {}
foreach lane $::lanes {
  lassign $lane iterm depth
  set name [[$iterm getInst] getName]
  set pin [get_pins $name/clk_core]
  set arrival [::late_rise $pin]
  set insertion [::lane_insertion $::env(LANE_LIB) [get_property $pin slew_max]]
  lappend lane_means [expr { $arrival + $insertion }]
  puts [format "clock report: lane %s pin %.3f ns, registers %.3f ns (insertion %.3f ns), %d levels" $name $arrival \
    [expr { $arrival + $insertion }] $insertion $depth]
}
lassign [::stats $lane_means] - - - lane_mean

puts [format "clock report: buffers %d: trunk %d, ungated %d, behind gates %d; %d gates; %d antenna diodes left out" \
  [expr { [dict get $::counts trunk] + [dict get $::counts free] + [dict get $::counts gated] }] \
  [dict get $::counts trunk] [dict get $::counts free] [dict get $::counts gated] [dict get $::counts gates] \
  [dict get $::counts antennas]]
puts [format "clock report: levels from the port %d to %d, registers and memories" $shallow $deep]
puts [format "clock report: top registers %d, arrival %.3f to %.3f ns, median %.3f, mean %.3f, skew %.3f ns" \
  $count $first $last $median $mean [expr { $last - $first }]]
puts [format "clock report: memories %d, arrival %.3f to %.3f ns, mean %.3f, %.3f ns ahead of the registers" \
  [llength $memory_arrivals] $memory_first $memory_last $memory_mean [expr { $mean - $memory_mean }]]
puts [format "clock report: lanes' registers mean %.3f ns; top registers %+.3f ns from them" $lane_mean [expr { $mean - $lane_mean }]]
puts [format "clock report: largest slew at a register %.1f ps" [expr { $slew * 1000 }]]

if { [info exists ::env(CLOCK_NETS)] } {
  set out [open $::env(CLOCK_NETS) w]
  puts $out [join $::nets \n]
  close $out
}
