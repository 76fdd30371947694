# Feeds from the top to the lanes, after global placement (timing-driven
# placement first removes every buffer, so these would not survive earlier).
#
# The core reset tree in two branches: the synchronizer's net gets one buffer
# for the four lanes' rst_n pins, at the strip's centre above the lanes, and
# one for every other load, beside the driver, so that the lanes' pins are not
# far leaves of the top's own reset tree and each lane sees a route of about
# the same length from the centre; repair_design then buffers each branch on
# its own.
#
# Two more feeds follow: the lane inputs that a register of the top drives keep
# only the lane pin on that register's output, and each lane status output gets
# a delay cell beside its pin.

set block [ord::get_db_block]

set lane_pins {}
set lane_top 0
foreach inst [$block getInsts] {
  if { ![regexp {^u_lane\d+$} [$inst getName]] } {
    continue
  }
  lappend lane_pins [$inst findITerm rst_n]
  set lane_top [expr { max($lane_top, [[$inst getBBox] yMax]) }]
}
if { [llength $lane_pins] != 4 } {
  error "lane reset: found [llength $lane_pins] lanes, expected 4"
}

# placement's timing-driven sizing may have buffered the reset net already: walk
# from each lane pin up through buffers to the net that the lanes share, and
# take those buffers out, so that the lanes hang on that net directly
proc buffer_chain { iterm } {
  set chain {}
  set net [$iterm getNet]
  while { 1 } {
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "" } {
      return [list $net $chain]
    }
    set inst [$driver getInst]
    if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      return [list $net $chain]
    }
    lappend chain [$inst getName]
    set net [[$inst findITerm A] getNet]
  }
}
set roots {}
set buffers {}
foreach iterm $lane_pins {
  lassign [buffer_chain $iterm] root chain
  lappend roots [$root getName]
  lappend buffers {*}$chain
}
if { [llength [lsort -unique $roots]] != 1 } {
  error "lane reset: the lanes' rst_n pins reach [llength [lsort -unique $roots]] nets through buffers"
}
set buffers [lsort -unique $buffers]
if { [llength $buffers] } {
  puts "lane reset: taking out [llength $buffers] buffers between the lanes and net [lindex $roots 0]"
  remove_buffers {*}$buffers
}
set net [$block findNet [lindex $roots 0]]
foreach iterm $lane_pins {
  if { [$iterm getNet] ne $net } {
    error "lane reset: the lanes' rst_n pins are not on one net after the buffers were taken out"
  }
}
set driver ""
set other_loads {}
foreach iterm [$net getITerms] {
  if { [$iterm isOutputSignal] } {
    set driver $iterm
  } elseif { [lsearch -exact $lane_pins $iterm] < 0 } {
    lappend other_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
if { $driver eq "" || [llength [$net getBTerms]] } {
  error "lane reset: net [$net getName] has no cell driver or reaches a port"
}
puts "lane reset: net [$net getName] driven by [[$driver getInst] getName], 4 lane pins and [llength $other_loads] other loads"

# the lanes' buffer at the strip's centre above the lanes, the other beside the driver
set die [$block getDieArea]
set x [ord::dbu_to_microns [expr { ([$die xMin] + [$die xMax]) / 2 }]]
set y [expr { [ord::dbu_to_microns $lane_top] + 10.0 }]

set lane_names [lmap iterm $lane_pins { string cat [[$iterm getInst] getName] /rst_n }]
set lane_buffer [insert_buffer -load_pins [get_pins $lane_names] -buffer_cell sg13g2_buf_8 \
  -location [list $x $y] -buffer_name lane_reset -net_name lane_reset]
puts "lane reset: [get_full_name $lane_buffer] drives [join $lane_names {, }]"
if { [llength $other_loads] } {
  set driver_box [[$driver getInst] getBBox]
  set core_buffer [insert_buffer -load_pins [get_pins $other_loads] -buffer_cell sg13g2_buf_8 \
    -location [list [ord::dbu_to_microns [$driver_box xMin]] [ord::dbu_to_microns [$driver_box yMin]]] \
    -buffer_name core_reset -net_name core_reset]
  puts "lane reset: [get_full_name $core_buffer] drives the other [llength $other_loads] loads"
}

# The lane inputs driven by a register of the top (coefficient broadcast, lane
# enable) whose register sits in its region above the lane: any other load of
# that register's output, such as the next scan flop, goes behind a buffer beside
# the register, so that the lane's pin sees only the short route to it
set isolated 0
foreach inst [$block getInsts] {
  if { ![regexp {^u_lane\d+$} [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![regexp {^(coef_data|coef_step|cfg_enable)} [[$iterm getMTerm] getName]] } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    set driver ""
    set others {}
    foreach load [$net getITerms] {
      if { [$load isOutputSignal] } {
        set driver $load
      } elseif { ![string match u_lane* [[$load getInst] getName]] || [[[$load getInst] getMaster] getType] ne "BLOCK" } {
        lappend others "[[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    }
    if { $driver eq "" || ![llength $others] } {
      continue
    }
    set box [[$driver getInst] getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    insert_buffer -load_pins [get_pins $others] -buffer_cell sg13g2_buf_1 -location $location \
      -buffer_name lane_feed_other -net_name lane_feed_other
    incr isolated
  }
}
puts "lane feeds: $isolated lane input nets keep only the lane pin on their register's output"

# The lanes' status outputs are taken by registers right above the lane, whose
# clock may arrive after the lane's mean arrival; a delay cell beside the lane
# pin holds each of them past it, as the lane's budget (hold until the mean
# arrival, no longer) asks of the top
set delayed 0
foreach inst [$block getInsts] {
  if { ![regexp {^u_lane\d+$} [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![string match stat_* [[$iterm getMTerm] getName]] || ![$iterm isOutputSignal] } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if { $load ne $iterm && [$load isInputSignal] } {
        lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    }
    if { ![llength $loads] } {
      continue
    }
    set box [$iterm getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [expr { [ord::dbu_to_microns [$box yMax]] + 2.0 }]]
    insert_buffer -load_pins [get_pins $loads] -buffer_cell sg13g2_dlygate4sd1_1 -location $location \
      -buffer_name lane_status_hold -net_name lane_status_hold
    incr delayed
  }
}
if { $delayed != 16 } {
  error "lane feeds: $delayed lane status outputs delayed, expected 16"
}
puts "lane feeds: $delayed lane status outputs delayed beside their pins"

source $::env(TOP_FLOW_DIR)/clock_gate_place.tcl
