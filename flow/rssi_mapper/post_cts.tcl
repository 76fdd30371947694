# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)

source $::env(TOP_FLOW_DIR)/../common/extraction.tcl
kit_cut_resistances
estimate_parasitics -placement

# the designed distribution's taps and lanes balanced on the placement's wires
if { $::env(CLOCK_DISTRIBUTION) eq "designed" } {
  set ::env(CLOCK_BALANCE_STAGE) placement
  source $::env(TOP_FLOW_DIR)/clock_balance.tcl
}

# the arrival at a clock pin of the edge that a rising edge of its clock launches: rising,
# or falling inside a stretch that the tree builder drives through an inverter
proc ::slow_arrival { pin } {
  with_output_to_variable text {report_arrival -scene slow -digits 6 $pin}
  if { ![regexp {\^\) r ([-\d.]+):([-\d.]+) f ([-\d.]+):([-\d.]+)} $text -> early late fall_early fall_late] } {
    error "no clock arrival at [get_full_name $pin]: $text"
  }
  if { ![string is double -strict $early] || ![string is double -strict $late] } {
    set early $fall_early
    set late $fall_late
  }
  if { ![string is double -strict $early] || ![string is double -strict $late] } {
    error "no clock arrival at [get_full_name $pin]: $text"
  }
  return [expr { ($early + $late) / 2 }]
}

proc ::iterm_pin { iterm } {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Clock power recovery: a leaf buffer of clk_core, one that drives register
# clock pins only, takes the next smaller size while its registers' clock
# edge at the slow corner stays within CLOCK_RECOVER_SLEW and their arrival
# moves by less than CLOCK_RECOVER_SHIFT. The tree builder sizes leaves for
# the skew it spends, and a leaf toggles in every cycle that its branch does.
# The branch buffers above the leaves follow, judged at the inputs of the
# buffers they drive, since spacing the tree for the spare clusters made
# them stronger.
proc ::recover_clock_buffer { inst pins sizes size } {
  set start 0.0
  foreach pin $pins {
    set start [expr { $start + [::slow_arrival $pin] / [llength $pins] }]
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set steps 0
  while { $size > 0 } {
    $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr { $size - 1 }]]]
    set mean 0.0
    set slew 0.0
    foreach pin $pins {
      set mean [expr { $mean + [::slow_arrival $pin] / [llength $pins] }]
      set slew [expr { max($slew, [get_property $pin slew_max]) }]
    }
    if { $slew > $::env(CLOCK_RECOVER_SLEW) || abs($mean - $start) > $::env(CLOCK_RECOVER_SHIFT) } {
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $size]]
      break
    }
    incr size -1
    incr steps
  }
  $inst setDoNotTouch $kept
  return $steps
}

# the loads of a clock buffer of clk_core when all are register clock pins
# (a leaf) or all are inputs of other clock buffers (a branch)
proc ::clock_buffer_loads { out sizes kind } {
  set pins {}
  foreach iterm [[$out getNet] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { $kind eq "leaf" && ($pin ne "CLK" || [string match sg13g2_slgcp* $master]) } {
      return {}
    }
    if { $kind eq "branch" && ($pin ne "A" || [lsearch $sizes $master] < 0) } {
      return {}
    }
    lappend pins [::iterm_pin $iterm]
  }
  return $pins
}

if { [info exists ::env(CLOCK_RECOVER_SLEW)] && $::env(CLOCK_RECOVER_SLEW) ne "" } {
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  foreach kind {leaf branch} {
    set smaller 0
    set buffers 0
    foreach inst [[ord::get_db_block] getInsts] {
      set size [lsearch $sizes [[$inst getMaster] getName]]
      set out [$inst findITerm X]
      if { $size <= 0 || $out eq "NULL" || [$out getNet] eq "NULL" || [[$out getNet] getSigType] ne "CLOCK" } {
        continue
      }
      set pins [::clock_buffer_loads $out $sizes $kind]
      if { ![llength $pins] } {
        continue
      }
      incr buffers
      incr smaller [::recover_clock_buffer $inst $pins $sizes $size]
    }
    puts "clock recovery: $smaller steps down over $buffers $kind buffers"
  }
  detailed_placement

  # the port budgets count from the new mean arrival
  read_sdc $::env(LEVEL_SDC)
  estimate_parasitics -placement
}

# The memories are spread along both bank rows, so each one is set on its own:
# its clock pin climbs the tree one buffer at a time while it arrives later
# than the lead asks, and a buffer or two next to the pin take up what the
# last step overshot. The tree builder's leaf buffers left without a load go.
proc ::lead_memory { block iterm target } {
  set pin [::iterm_pin $iterm]
  set climbed 0
  while { [::slow_arrival $pin] > $target + 0.05 && $climbed < 6 } {
    set leaf [$iterm getNet]
    set driver [$leaf getFirstOutput]
    if { $driver eq "NULL" || [llength [$leaf getBTerms]] } {
      break
    }
    set buffer [$driver getInst]
    if { ![string match sg13g2_buf* [[$buffer getMaster] getName]] } {
      break
    }
    set parent [[$buffer findITerm A] getNet]
    $iterm disconnect
    $iterm connect $parent
    set loads 0
    foreach sink [$leaf getITerms] {
      if { [$sink isInputSignal] } {
        incr loads
      }
    }
    if { !$loads } {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $leaf
    }
    estimate_parasitics -placement
    incr climbed
  }

  # the delay buffers start at the clock pin; legalization moves them out of the memory
  set delays 0
  set pin_box [$iterm getBBox]
  set x [$pin_box xCenter]
  set y [$pin_box yCenter]
  while { [::slow_arrival $pin] < $target - 0.1 && $delays < 4 } {
    set feed [$iterm getNet]
    set name "[[$iterm getInst] getName]_clock_lead_$delays"
    regsub -all {[./]} $name _ name
    set delayed [odb::dbNet_create $block $name]
    $delayed setSigType CLOCK
    $iterm disconnect
    $iterm connect $delayed
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "${name}_buffer"]
    [$cell findITerm A] connect $feed
    [$cell findITerm X] connect $delayed
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    global_connect
    estimate_parasitics -placement
    incr delays
  }
  return [list $climbed $delays]
}

set block [ord::get_db_block]
if { $::env(CLOCK_DISTRIBUTION) eq "designed" } {
  set mean $::clock_register_mean
} else {
  set mean [mean_clock_arrival clk_core slow]
}
set target [expr { $mean - $::env(MEMORY_CLOCK_LEAD) }]
set memories {}
foreach inst [$block getInsts] {
  if { [string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
    lappend memories $inst
  }
}
foreach inst $memories {
  set iterm [$inst findITerm A_CLK]
  lassign [::lead_memory $block $iterm $target] climbed delays
  puts [format "memory clock: %s %.3f ns, %d levels up, %d buffers" [$inst getName] \
    [::slow_arrival [::iterm_pin $iterm]] $climbed $delays]
}
puts [format "memory clock: target %.3f ns against a register mean of %.3f ns" $target $mean]

# the lanes' clock pins, for the balance against the lanes' own insertion delay
foreach inst [$block getInsts] {
  if { [regexp {^u_lane\d+$} [$inst getName]] } {
    puts [format "lane clock: %s pin %.3f ns, register mean %.3f ns" [$inst getName] \
      [::slow_arrival [get_pins [$inst getName]/clk_core]] $mean]
  }
}

# A port may drive eight pins, the library's fanout limit, and the tree
# builder hangs a small clock's leaf buffers straight on its port. They are
# split by position into groups of eight, each behind a root buffer.
foreach port {clk_core clk_csr} {
  set net [$block findNet $port]
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    }
  }
  set count [llength $sinks]
  if { $count <= 8 } {
    continue
  }
  set groups [expr { ($count + 7) / 8 }]
  if { $groups > 8 } {
    error "clock port $port drives $count pins, too many for one level of root buffers"
  }
  set sinks [lsort -integer -index 0 $sinks]
  set size [expr { ($count + $groups - 1) / $groups }]
  for { set group 0 } { $group < $groups } { incr group } {
    set members [lrange $sinks [expr { $group * $size }] [expr { ($group + 1) * $size - 1 }]]
    set branch [odb::dbNet_create $block "${port}_root_$group"]
    $branch setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] "${port}_root_buffer_$group"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    set x 0
    set y 0
    foreach member $members {
      set iterm [lindex $member 1]
      $iterm disconnect
      $iterm connect $branch
      lassign [[$iterm getInst] getLocation] px py
      incr x $px
      incr y $py
    }
    $buffer setLocation [expr { $x / [llength $members] }] [expr { $y / [llength $members] }]
    $buffer setPlacementStatus PLACED
  }
  puts "clock root: $port split into $groups groups of at most $size pins"
}
global_connect

detailed_placement
estimate_parasitics -placement

# In shift, test mode takes the reset ports straight to every register under
# the same bound of one core period, which the flow's mode leaves untimed. One
# repair times both ways through the reset muxes, so that the reset tree is
# built for the port's path too, and the flow's mode then returns.
unset_case_analysis [get_ports test_mode]
repair_timing -setup
set_case_analysis 0 [get_ports test_mode]

# DATA_SLEW_SHARE: the repairs from here on hold every net's transition to
# that share of clk_core's period, where Liberty's default allows 2.5 ns. On
# the designed distribution's layout of run release_1_3 the worst setup path
# carried edges of 0.67 to 1.65 ns, and its slowest stage took 1.42 ns, a
# sixth of the period; a tenth keeps the edge of each stage short against the
# cycle. The limit goes into the stage's written constraints, which the
# global route's repair reads.
if { [info exists ::env(DATA_SLEW_SHARE)] && $::env(DATA_SLEW_SHARE) ne "" } {
  set data_slew [expr { $::env(DATA_SLEW_SHARE) * [get_property [get_clocks clk_core] period] }]
  set_max_transition $data_slew [current_design]
  puts [format "data slew: at most %.3f ns" $data_slew]
}

repair_timing_helper
detailed_placement
