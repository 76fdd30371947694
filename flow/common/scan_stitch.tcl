set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# a first placement, when the pins were placed before it and the flow skipped its own
set placed 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    incr placed
  }
}
if {$placed == 0} {
  global_placement -skip_io -density $::env(PLACE_DENSITY)
}

proc clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set next ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {CLK A}} {
        set next [$iterm getNet]
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

# a flop behind a clock gate, whose branch the tree may clock apart from the rest
proc gated {inst} {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  return [expr {$driver ne "NULL" && [string match sg13g2_slgcp* [[[$driver getInst] getMaster] getName]]}]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[[$iterm getInst] getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# scan flops by the clock port that reaches them
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $x $y $inst]
}

# index of the cell (x, y) along a Hilbert curve over a grid of n by n cells, n a power of two
proc hilbert_index {n x y} {
  set d 0
  for {set s [expr {$n / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    set d [expr {$d + $s * $s * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$n - 1 - $x}]
        set y [expr {$n - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $d
}

# chains in vertical strips of equal count. Each is a serpentine from the north edge
# down, in rows of one band, or, where SCAN_ORDER is hilbert, follows a Hilbert curve over
# the strip, whose hops stay short in both directions where a serpentine's rows run the
# strip's width; a level whose lower scan ports belong to its partitions starts further up
set order serpentine
if {[info exists ::env(SCAN_ORDER)]} {
  set order $::env(SCAN_ORDER)
}
if {$order ni {serpentine hilbert}} {
  error "scan stitch: SCAN_ORDER is serpentine or hilbert, not $order"
}
set chain 0
if {[info exists ::env(SCAN_FIRST_CHAIN)]} {
  set chain $::env(SCAN_FIRST_CHAIN)
}
set band [expr {round(15.12 * $dbu)}]
foreach {clock count} $::env(SCAN_CHAINS) {
  if {![dict exists $flops $clock]} {
    error "scan stitch: no scan flop on $clock"
  }
  set members [lsort -integer -index 0 [dict get $flops $clock]]
  set total [llength $members]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    set strip {}
    if {$order eq "hilbert"} {
      set x0 [lindex $members $first 0]
      set x1 [lindex $members $last 0]
      set y0 {}
      set y1 {}
      foreach member [lrange $members $first $last] {
        set y [lindex $member 1]
        if {$y0 eq "" || $y < $y0} { set y0 $y }
        if {$y1 eq "" || $y > $y1} { set y1 $y }
      }
      set grid 1024
      set span [expr {max($x1 - $x0, $y1 - $y0) + 1}]
      foreach member [lrange $members $first $last] {
        lassign $member x y inst
        set gx [expr {($x - $x0) * $grid / $span}]
        set gy [expr {($y1 - $y) * $grid / $span}]
        lappend strip [list [hilbert_index $grid $gx $gy] [$inst getName] $inst]
      }
      set strip [lsort -integer -index 0 [lsort -index 1 $strip]]
    } else {
      foreach member [lrange $members $first $last] {
        lassign $member x y inst
        set row [expr {-($y / $band)}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend strip [list $row $key $inst]
      }
      set strip [lsort -integer -index 0 [lsort -integer -index 1 $strip]]
    }

    # Where SCAN_ENDS_FREE is set, each end of the chain is the nearest flop that
    # takes every clock edge: the ends are port registers, and those must be
    # clocked within the port skew limit of the mean, which a gated branch can miss.
    if {[info exists ::env(SCAN_ENDS_FREE)] && $::env(SCAN_ENDS_FREE)} {
      set free {}
      for {set index 0} {$index < [llength $strip]} {incr index} {
        if {![gated [lindex $strip $index 2]]} {
          lappend free $index
        }
      }
      if {[llength $free] < 2} {
        error "scan stitch: chain $chain has [llength $free] flops without a clock gate, needs two for its ends"
      }
      set head [lindex $strip [lindex $free 0]]
      set tail [lindex $strip [lindex $free end]]
      set strip [lreplace $strip [lindex $free end] [lindex $free end]]
      set strip [lreplace $strip [lindex $free 0] [lindex $free 0]]
      set strip [concat [list $head] $strip [list $tail]]
    }

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach member $strip {
      set inst [lindex $member 2]
      [$inst findITerm SCD] connect $previous
      set previous [output_net $block [$inst findITerm Q]]
    }

    # the RTL ties the scan output low; the chain's end takes it over through a buffer
    set out [port_net $block "scan_out\[$chain\]"]
    foreach iterm [$out getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$tie getITerms] {
          if {[$other getNet] ne "NULL" && ![$other isSpecial]} {
            incr used
          }
        }
        if {!$used} {
          odb::dbInst_destroy $tie
        }
      }
    }
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out
    lassign [[lindex $strip end 2] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "scan stitch: chain $chain on $clock, [llength $strip] flops, $order order"
    incr chain
  }
}

# the new buffers join the supplies by the grid's rules
global_connect
