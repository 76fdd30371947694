# Balance of the taps, the branches below them and the lanes' clock pins, at
# the slow corner. After the tree is built (CLOCK_BALANCE_STAGE placement)
# early branches get weaker buffers or a buffer in front, late ones stronger
# leaves, and early taps and lanes buffers in front of them. On the wires of
# global routing (global_routing), which detour round the bank rows, the taps
# and lanes are balanced again, and late branches get stronger cells. On the
# extracted wires of the routed top (routed) each tap's delay cells are sized
# until its registers meet the lanes' registers, and nothing else changes.
set block [ord::get_db_block]
set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
set routed [expr { $::env(CLOCK_BALANCE_STAGE) eq "routed" }]
set ::clock_balance_insert [expr { !$routed }]

proc ::late_rise { pin } {
  set scene [expr { $::env(CLOCK_BALANCE_STAGE) eq "routed" ? {} : {-scene slow} }]
  with_output_to_variable text { report_arrival {*}$scene -digits 6 $pin }
  if { ![regexp {\^\) r ([-\d.]+):([-\d.]+)} $text -> early late] } {
    error "clock balance: no rising clock arrival at [get_full_name $pin]"
  }
  return $late
}

proc ::iterm_sta_pin { iterm } {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# the registers behind a net, through buffers and gates
proc ::registers_behind { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_slgcp* $master] } {
      if { [[$iterm getMTerm] getName] eq "CLK" } {
        set found [concat $found [::registers_behind [[$inst findITerm GCLK] getNet]]]
      }
    } elseif { [regexp {^sg13g2_(buf|inv|dlygate)} $master] } {
      set out [$inst findITerm X]
      if { $out eq "NULL" } {
        set out [$inst findITerm Y]
      }
      if { [$out getNet] ne "NULL" } {
        set found [concat $found [::registers_behind [$out getNet]]]
      }
    } elseif { ![string match RM_IHPSG13_* $master] } {
      lappend found $iterm
    }
  }
  return $found
}

proc ::mean_arrival { iterms } {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr { $sum + [::late_rise [::iterm_sta_pin $iterm]] }]
  }
  return [expr { $sum / [llength $iterms] }]
}

# a buffer in front of an input pin, beside it
# the delay cell for a step of a given size: the longest that fits in it
proc ::delay_cell { step } {
  foreach {cell delay} $::env(CLOCK_DELAY_CELLS) {
    if { $step >= $delay } {
      return $cell
    }
  }
  return $::env(CLOCK_BALANCE_CELL)
}

proc ::delay_in_front { block iterm name {cell ""} } {
  if { $cell eq "" } {
    set cell $::env(CLOCK_BALANCE_CELL)
  }
  set feed [$iterm getNet]
  set owner [$iterm getInst]
  set kept [$owner isDoNotTouch]
  set net_kept [$feed isDoNotTouch]
  $owner setDoNotTouch 0
  $feed setDoNotTouch 0
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  $iterm disconnect
  $iterm connect $net
  $owner setDoNotTouch $kept
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "${name}_buffer"]
  [$cell findITerm A] connect $feed
  [$cell findITerm X] connect $net
  $feed setDoNotTouch $net_kept
  lassign [$iterm getAvgXY] ok x y
  if { !$ok } {
    set box [[$iterm getInst] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
  }
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}

# the tap whose tree drives an instance
proc ::tap_of { inst } {
  while { 1 } {
    set input [$inst findITerm A]
    if { $input eq "NULL" } {
      set input [$inst findITerm CLK]
    }
    set net [$input getNet]
    if { [regexp {^clk_core_tap_(\d+)$} [$net getName] -> tap] } {
      return $tap
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
  }
}

proc ::resize { inst cell } {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $cell]
  $inst setDoNotTouch $kept
}

# Leaves whose registers see a slow edge, mostly where legalization moved the
# leaf out of a full channel and across a bank row from its registers, take
# a stronger cell until the edge is within CLOCK_LEAF_SLEW.
proc ::leaf_slew { inst } {
  set worst 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      set worst [expr { max($worst, [get_property [::iterm_sta_pin $iterm] slew_max]) }]
    }
  }
  return $worst
}
if { !$routed } {
  set stronger_leaves 0
  foreach inst [$block getInsts] {
    if { ![string match *_leaf*_buffer [$inst getName]] } {
      continue
    }
    foreach size {sg13g2_buf_8 sg13g2_buf_16} {
      if { [::leaf_slew $inst] <= $::env(CLOCK_LEAF_SLEW) } {
        break
      }
      set now [lsearch {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} [[$inst getMaster] getName]]
      if { $now >= [lsearch {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} $size] } {
        continue
      }
      ::resize $inst $size
      incr stronger_leaves
    }
  }
  puts "clock balance: $stronger_leaves leaves made stronger for their edges"

  # Each branch under a gate, or under a group of ungated registers, is sized
  # towards the late end of its tap: an early branch's buffer gets weaker one
  # size at a time, and a late branch's leaves get stronger, while the mean of
  # its registers lies outside CLOCK_BALANCE_TOLERANCE of the tap's target, the
  # mean that nine in ten of its registers reach.
  set sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set branches [dict create]
  foreach inst [$block getInsts] {
    if { [string match *_branch_buffer [$inst getName]] } {
      set registers [::registers_behind [[$inst findITerm X] getNet]]
      if { [llength $registers] } {
        dict lappend branches [::tap_of $inst] [list $inst $registers [::mean_arrival $registers]]
      }
    }
  }
  set slower 0
  set faster 0
  set delays 0
  dict for {tap members} $branches {
    set means {}
    foreach member $members {
      lassign $member inst registers mean
      foreach register $registers {
        lappend means $mean
      }
    }
    set means [lsort -real $means]
    set target [lindex $means [expr { int([llength $means] * 0.9) }]]
    foreach member $members {
      lassign $member inst registers mean
      set early [expr { $::env(CLOCK_BALANCE_STAGE) eq "placement" }]
      while { $early && $mean < $target - $tolerance } {
        set size [lsearch $sizes [[$inst getMaster] getName]]
        if { $size <= 0 } {
          break
        }
        ::resize $inst [lindex $sizes [expr { $size - 1 }]]
        set before $mean
        set mean [::mean_arrival $registers]
        if { $mean > $target + $tolerance } {
          ::resize $inst [lindex $sizes $size]
          set mean $before
          break
        }
        incr slower
      }

      set leaves {}
      foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if { [$iterm isInputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]] } {
          lappend leaves [$iterm getInst]
        }
      }

      # far too early: a delay buffer in front of the branch buffer
      set count 0
      while { $early && $mean < $target - $::env(CLOCK_BALANCE_DELAY_MARGIN) && $count < 2 } {
        ::delay_in_front $block [$inst findITerm A] "[$inst getName]_delay_$::env(CLOCK_BALANCE_STAGE)_$count" \
          [::delay_cell [expr { $target - $mean }]]
        global_connect
        estimate_parasitics -placement
        set mean [::mean_arrival $registers]
        incr count
        incr delays
      }

      # late: stronger leaves, then a stronger branch buffer
      if { $mean > $target + $tolerance } {
        foreach leaf $leaves {
          ::resize $leaf sg13g2_buf_8
          incr faster
        }
        set mean [::mean_arrival $registers]
      }
      if { $mean > $target + $tolerance } {
        ::resize $inst sg13g2_buf_16
        incr faster
      }
    }
  }
  puts "clock balance: $slower buffers under the gates made weaker, $faster stronger, $delays delay buffers"
}

# the taps: the register mean behind each trunk tap buffer
set taps {}
foreach inst [$block getInsts] {
  if { [regexp {^clk_core_tap_buffer_(\d+)$} [$inst getName] -> index] } {
    set registers [::registers_behind [[$inst findITerm X] getNet]]
    if { ![llength $registers] } {
      error "clock balance: no register behind [$inst getName]"
    }
    lappend taps [list $index $inst [::mean_arrival $registers]]
  }
}
if { [llength $taps] != 8 + 4 * $::env(CLOCK_RECEIVE_TAPS) } {
  error "clock balance: [llength $taps] taps found"
}

# the lanes: pin arrival plus the insertion delay that the view gives
source $::env(TOP_FLOW_DIR)/clock_lane_view.tcl
set lanes {}
foreach inst [$block getInsts] {
  if { [regexp {^u_lane\d+$} [$inst getName]] } {
    set iterm [$inst findITerm clk_core]
    set pin [::iterm_sta_pin $iterm]
    lappend lanes [list $inst $iterm [expr { [::late_rise $pin] + [::lane_insertion $::env(LANE_SLOW_LIB) [get_property $pin slew_max]] }]]
  }
}

set target 0.0
foreach tap $taps {
  set target [expr { max($target, [lindex $tap 2]) }]
}

# routed: the lanes' registers' mean is the target
if { $routed } {
  set target 0.0
  foreach lane $lanes {
    set target [expr { $target + [lindex $lane 2] / [llength $lanes] }]
  }
}
# After global routing the lanes keep their drivers: a delay cell at a lane's
# pin lands where the full receive channel leaves room, which can be across
# the bank row from the pin.
if { $::env(CLOCK_BALANCE_STAGE) ne "placement" } {
  set lanes {}
}
foreach lane $lanes {
  set target [expr { max($target, [lindex $lane 2]) }]
}

# the cells in front of a pin, nearest first
proc ::delay_chain { iterm } {
  set chain {}
  while { 1 } {
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver eq "NULL" || ![string match *_delay_*_buffer [[$driver getInst] getName]] } {
      return $chain
    }
    lappend chain [$driver getInst]
    set iterm [[$driver getInst] findITerm A]
  }
}

# an early pin: buffers in front of it, or at a routed stage weaker sizes of
# those in front of it, the nearest first
proc ::delay_pin { block iterm name mean target } {
  set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
  set pin [::iterm_sta_pin $iterm]
  set start [::late_rise $pin]
  set shift 0.0
  set count 0
  if { $::clock_balance_insert } {
    while { $mean + $shift < $target - $tolerance && $count < $::env(CLOCK_BALANCE_MAX) } {
      ::delay_in_front $block $iterm "${name}_$count" [::delay_cell [expr { $target - $mean - $shift }]]
      global_connect
      estimate_parasitics -$::env(CLOCK_BALANCE_STAGE)
      set shift [expr { [::late_rise $pin] - $start }]
      incr count
    }
    return [list $count $shift]
  }
  set sizes {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  foreach cell [::delay_chain $iterm] {
    while { abs($mean + $shift - $target) > $tolerance } {
      set size [lsearch $sizes [[$cell getMaster] getName]]
      set step [expr { $mean + $shift < $target ? -1 : 1 }]
      if { $size + $step < 0 || $size + $step >= [llength $sizes] } {
        break
      }
      set before $shift
      ::resize $cell [lindex $sizes [expr { $size + $step }]]
      set shift [expr { [::late_rise $pin] - $start }]
      incr count
      if { abs($mean + $shift - $target) > abs($mean + $before - $target) } {
        ::resize $cell [lindex $sizes $size]
        set shift $before
        incr count -1
        break
      }
    }
  }
  return [list $count $shift]
}

set added 0
foreach tap $taps {
  lassign $tap index inst mean
  lassign [::delay_pin $block [$inst findITerm A] "clk_core_tap_delay_${index}_$::env(CLOCK_BALANCE_STAGE)" $mean $target] count shift
  incr added $count
  puts [format "clock balance: tap %d registers %.3f ns, %d changes, %.3f ns later" $index $mean $count $shift]
}
foreach lane $lanes {
  lassign $lane inst iterm mean
  lassign [::delay_pin $block $iterm "[$inst getName]_clock_delay_$::env(CLOCK_BALANCE_STAGE)" $mean $target] count shift
  incr added $count
  puts [format "clock balance: lane %s registers %.3f ns, %d changes, %.3f ns later" [$inst getName] $mean $count $shift]
}
puts [format "clock balance: target %.3f ns, %d changes" $target $added]
detailed_placement
if { !$routed } {
  estimate_parasitics -$::env(CLOCK_BALANCE_STAGE)
}

# the registers' mean arrival, which the memories' lead counts from
set registers {}
foreach tap $taps {
  set registers [concat $registers [::registers_behind [[[lindex $tap 1] findITerm X] getNet]]]
}
set ::clock_register_mean [::mean_arrival $registers]
