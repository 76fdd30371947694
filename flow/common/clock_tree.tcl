# clock tree of a saved stage by branch: cells and sinks that take every edge
# of a clock, and those behind the clock gates; buffers by fanout and by cell
read_db $::env(STAGE_ODB)
set block [ord::get_db_block]

proc count_branch { net depth gated } {
  upvar #0 ::tree tree
  set loads 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set kind [expr { $gated ? "gated" : "free" }]
    if { [string match sg13g2_slgcp* $master] && [[$iterm getMTerm] getName] eq "CLK" } {
      dict incr tree gates
      dict incr tree ${kind}_gate_pins
      count_branch [[$inst findITerm GCLK] getNet] [expr { $depth + 1 }] 1
    } elseif { [regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} $master] } {
      dict incr tree ${kind}_buffers
      dict incr tree cell_$master
      set out [expr { [$inst findITerm X] ne "NULL" ? [$inst findITerm X] : [$inst findITerm Y] }]
      if { [$out getNet] ne "NULL" } {
        set fanout [count_branch [$out getNet] [expr { $depth + 1 }] $gated]
        set bin [expr { $fanout == 1 ? "1" : ($fanout <= 4 ? "2-4" : "5-8") }]
        if { $fanout > 8 } {
          set bin "over 8"
        }
        dict incr tree fanout_$bin
      }
    } else {
      dict incr tree ${kind}_sinks
      if { $depth > [dict get $tree depth] } {
        dict set tree depth $depth
      }
    }
  }
  return $loads
}

foreach clock $::env(CLOCK_PORTS) {
  set ::tree [dict create gates 0 free_gate_pins 0 gated_gate_pins 0 free_buffers 0 gated_buffers 0 free_sinks 0 gated_sinks 0 depth 0]
  set bterm [$block findBTerm $clock]
  if { $bterm eq "NULL" } {
    error "clock tree: no port $clock"
  }
  count_branch [$bterm getNet] 0 0
  puts "clock tree $clock: [dict get $::tree gates] gates; buffers [dict get $::tree free_buffers] free, [dict get $::tree gated_buffers] gated; sinks [dict get $::tree free_sinks] free, [dict get $::tree gated_sinks] gated; depth [dict get $::tree depth]"
  set fanouts {}
  set cells {}
  foreach key [lsort [dict keys $::tree]] {
    if { [regexp {^fanout_(.*)} $key -> bin] } {
      lappend fanouts "$bin: [dict get $::tree $key]"
    } elseif { [regexp {^cell_(.*)} $key -> cell] } {
      lappend cells "$cell [dict get $::tree $key]"
    }
  }
  puts "clock tree $clock: buffers by fanout [join $fanouts {, }]"
  puts "clock tree $clock: buffers by cell [join $cells {, }]"
}
