# After the design repair has buffered the lanes' branch of the core reset tree
# (flow/rssi_mapper/lane_feeds.tcl), its buffers are kept as they are: timing
# repair would otherwise take them out and hang the lanes' pins on the far
# leaves of the top's own reset tree again.

set block [ord::get_db_block]
set root ""
foreach inst [$block getInsts] {
  if { [string match lane_reset* [$inst getName]] } {
    lappend root $inst
  }
}
if { [llength $root] != 1 } {
  error "lane reset keep: found [llength $root] lane_reset buffers, expected 1"
}

# every buffer from the branch's root down to the lanes' rst_n pins
set kept {}
set lane_pins 0
set queue [list [lindex $root 0]]
while { [llength $queue] } {
  set inst [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lappend kept $inst
  set net [[$inst findITerm X] getNet]
  foreach load [$net getITerms] {
    if { [$load isOutputSignal] } {
      continue
    }
    set next [$load getInst]
    if { [[$next getMaster] getType] eq "BLOCK" } {
      if { [[$load getMTerm] getName] ne "rst_n" } {
        error "lane reset keep: the branch reaches [$next getName]/[[$load getMTerm] getName]"
      }
      incr lane_pins
    } elseif { [string match sg13g2_buf_* [[$next getMaster] getName]] } {
      lappend queue $next
    } else {
      error "lane reset keep: the branch reaches [$next getName] ([[$next getMaster] getName])"
    }
  }
}
if { $lane_pins != 4 } {
  error "lane reset keep: the branch reaches $lane_pins lane pins, expected 4"
}
foreach inst $kept {
  $inst setDoNotTouch 1
}
puts "lane reset keep: [llength $kept] buffers from [[lindex $root 0] getName] to the 4 lanes kept"

# the delay cells on the lanes' status outputs, which timing repair would take out
set holds 0
foreach inst [$block getInsts] {
  if { [string match lane_status_hold* [$inst getName]] } {
    $inst setDoNotTouch 1
    incr holds
  }
}
if { $holds != 16 } {
  error "lane reset keep: found $holds status delay cells, expected 16"
}
puts "lane reset keep: $holds status delay cells kept"
