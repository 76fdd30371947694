# The clock distribution of clk_core, built before the tree builder runs
# (PRE_CTS_TCL), as "RSSI/RSRQ interference mapper", section Clock
# distribution, derives it. An H-tree trunk of sg13g2_buf_16 runs along the
# crossbar channel, centred on the four lanes' clock pins:
#
#   root    under the port, driving the wire down to the channel
#   level 0 the centre, between the lane pairs
#   level 1 the middle of each lane pair
#   lanes   beside each level 1 node, driving the two lanes' clock pins
#   level 2 over each lane's clock pin
#   level 3 halfway between a level 2 node and its neighbours: the eight taps
#   receive under each level 2 node, the receive channel's tap
#           (CLOCK_RECEIVE_TAPS only)
#
# Below the taps every register lies behind a tap branch, a gate or gate copy
# (a buffer for ungated registers), a gate branch buffer and a leaf, built
# here with CLOCK_BRANCHES designed; the tree builder then builds clk_csr.
# The other values of CLOCK_BRANCHES leave the levels below the taps to the
# tree builder (run top_18). Objects are found by query: the port, the lanes'
# clock pins, the bank rows, the memories and the gates.

set block [ord::get_db_block]
set db [ord::get_db]
# the trunk's cell by node kind (root, 0, 1, lane, 2, tap), sg13g2_buf_16
# where CLOCK_TRUNK_CELLS names none
set ::trunk_cells [expr { [info exists ::env(CLOCK_TRUNK_CELLS)] ? $::env(CLOCK_TRUNK_CELLS) : {} }]

proc ::trunk_um { dbu } {
  return [ord::dbu_to_microns $dbu]
}

# the legal site nearest a point, on the row that contains it
proc ::trunk_site { block x y } {
  set best ""
  set best_distance ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { $x < [$box xMin] || $x > [$box xMax] } {
      continue
    }
    set distance [expr { abs([$box yMin] - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $row
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    error "clock trunk: no row at [::trunk_um $x] [::trunk_um $y]"
  }
  set box [$best getBBox]
  set pitch [[$best getSite] getWidth]
  set sx [expr { [$box xMin] + (($x - [$box xMin]) / $pitch) * $pitch }]
  return [list $sx [$box yMin] [$best getOrient]]
}

proc ::trunk_buffer { block name x y input kind } {
  set cell sg13g2_buf_16
  if { [dict exists $::trunk_cells $kind] } {
    set cell [dict get $::trunk_cells $kind]
  }
  set master [[ord::get_db] findMaster $cell]
  if { $master eq "NULL" } {
    error "clock trunk: no cell $cell for the trunk's $kind nodes"
  }
  set inst [odb::dbInst_create $block $master $name]
  lassign [::trunk_site $block $x $y] sx sy orient
  $inst setOrient $orient
  $inst setLocation $sx $sy
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  lappend ::trunk_buffers $inst
  lappend ::trunk_nets $output
  return $output
}

set port [$block findBTerm clk_core]
if { $port eq "NULL" } {
  error "clock trunk: no port clk_core"
}
set source [$port getNet]
set port_box [$port getBBox]

# the lanes' clock pins, west to east
set lanes {}
foreach inst [$block getInsts] {
  if { [regexp {^u_lane\d+$} [$inst getName]] } {
    set pin [$inst findITerm clk_core]
    lassign [$pin getAvgXY] ok x y
    if { !$ok } {
      error "clock trunk: no shape on [$inst getName]/clk_core"
    }
    lappend lanes [list $x $y $pin]
  }
}
set lanes [lsort -integer -index 0 $lanes]
if { [llength $lanes] != 4 } {
  error "clock trunk: [llength $lanes] lanes found, four expected"
}

# the crossbar channel: between the bank row whose pins face north (MX) and
# the one whose pins face south (R0)
set south_top ""
set north_bottom ""
foreach inst [$block getInsts] {
  if { ![string match u_bank* [$inst getName]] || ![string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getOrient] eq "MX" } {
    if { $south_top eq "" || [$box yMax] > $south_top } {
      set south_top [$box yMax]
    }
    if { ![info exists ::receive_top] || [$box yMin] < $::receive_top } {
      set ::receive_top [$box yMin]
    }
  } elseif { $north_bottom eq "" || [$box yMin] < $north_bottom } {
    set north_bottom [$box yMin]
  }
}
if { $south_top eq "" || $north_bottom eq "" || $north_bottom <= $south_top } {
  error "clock trunk: no crossbar channel between the bank rows"
}
set spine_y [expr { ($south_top + $north_bottom) / 2 }]

# the node positions of each level
set level2 {}
foreach lane $lanes {
  lappend level2 [lindex $lane 0]
}
set level1 [list [expr { ([lindex $level2 0] + [lindex $level2 1]) / 2 }] \
  [expr { ([lindex $level2 2] + [lindex $level2 3]) / 2 }]]
set level0 [expr { ([lindex $level1 0] + [lindex $level1 1]) / 2 }]
set level3 {}
foreach x $level2 parent {0 0 1 1} {
  set half [expr { abs([lindex $level1 $parent] - $x) / 2 }]
  lappend level3 [expr { $x - $half }] [expr { $x + $half }]
}

# the nearest tap to a point along the strip
# below the south bank row, the receive tap under the nearest lane's node
proc ::nearest_tap { x {y ""} } {
  if { $::env(CLOCK_RECEIVE_TAPS) && $y ne "" && $y < $::receive_top } {
    set tap 0
    set best ""
    for { set index 0 } { $index < [llength $::level2] } { incr index } {
      set distance [expr { abs([lindex $::level2 $index] - $x) }]
      if { $best eq "" || $distance < $best } {
        set best $distance
        set tap [expr { [llength $::level3] + $index }]
      }
    }
    return $tap
  }
  set tap 0
  set best ""
  for { set index 0 } { $index < [llength $::level3] } { incr index } {
    set distance [expr { abs([lindex $::level3 $index] - $x) }]
    if { $best eq "" || $distance < $best } {
      set best $distance
      set tap $index
    }
  }
  return $tap
}
set ::level3 $level3
set ::split_rows 1
set ::level2 $level2
set ::free_nets {}
set ::free_cells {}
set ::leaf_cells {}

proc ::median { values } {
  set values [lsort -integer $values]
  return [lindex $values [expr { [llength $values] / 2 }]]
}

# Sinks split into compact groups: halved across the longer side of their
# box while a group holds more than size sinks or spans more than span um,
# the first half a whole number of leaves where it can be. Distance across the
# strip counts CLOCK_SPAN_ACROSS times, since routes from one channel to the
# next go round the bank rows.
proc ::split_sinks { members size span } {
  set count [llength $members]
  set below {}
  set above {}
  foreach member $members {
    if { [lindex $member 2] < $::receive_top } {
      lappend below $member
    } else {
      lappend above $member
    }
  }
  if { $::split_rows && [llength $below] && [llength $above] } {
    return [concat [::split_sinks $below $size $span] [::split_sinks $above $size $span]]
  }
  set xs [lsort -integer [lmap member $members { lindex $member 1 }]]
  set ys [lsort -integer [lmap member $members { lindex $member 2 }]]
  set width [expr { [lindex $xs end] - [lindex $xs 0] }]
  set height [expr { $::env(CLOCK_SPAN_ACROSS) * ([lindex $ys end] - [lindex $ys 0]) }]
  if { $count == 1 || ($count <= $size && $width + $height <= [ord::microns_to_dbu $span]) } {
    # a group's branch buffer drives at most eight leaves
    if { $size <= $::env(CTS_CLUSTER_SIZE) || [llength [::split_sinks $members $::env(CTS_CLUSTER_SIZE) $::env(CLOCK_LEAF_SPAN)]] <= $::env(CTS_CLUSTER_SIZE) } {
      return [list $members]
    }
  }
  set sorted [lsort -integer -index [expr { $width >= $height ? 1 : 2 }] $members]
  set leaf $::env(CTS_CLUSTER_SIZE)
  set half [expr { $leaf * int(ceil($count / (2.0 * $leaf))) }]
  if { $half >= $count } {
    set half [expr { $count / 2 }]
  }
  return [concat [::split_sinks [lrange $sorted 0 [expr { $half - 1 }]] $size $span] \
    [::split_sinks [lrange $sorted $half end] $size $span]]
}

proc ::input_sinks { net } {
  set members {}
  foreach sink [$net getITerms] {
    if { [$sink isInputSignal] } {
      lassign [$sink getAvgXY] ok x y
      if { !$ok } {
        set box [[$sink getInst] getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
      }
      lappend members [list $sink $x $y]
    }
  }
  return $members
}

# one level of buffers under a net's driver, each beside the sinks it takes
proc ::build_level { block net cell span suffix } {
  set index 0
  foreach group [::split_sinks [::input_sinks $net] $::env(CTS_CLUSTER_SIZE) $span] {
    set name "[$net getName]_$suffix$index"
    set group_net [odb::dbNet_create $block $name]
    $group_net setSigType CLOCK

    # a group that spans more than CLOCK_WIDE_SPAN um takes a stronger cell
    set xs [lsort -integer [lmap member $group { lindex $member 1 }]]
    set ys [lsort -integer [lmap member $group { lindex $member 2 }]]
    set extent [expr { [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] }]
    set master $cell
    if { $extent > [ord::microns_to_dbu $::env(CLOCK_WIDE_SPAN)] && $cell eq $::env(CLOCK_LEAF_CELL) } {
      set master $::env(CLOCK_WIDE_CELL)
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${name}_buffer"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $group_net
    foreach member $group {
      set sink [lindex $member 0]
      $sink disconnect
      $sink connect $group_net
    }
    $buffer setLocation [::median [lmap member $group { lindex $member 1 }]] [::median [lmap member $group { lindex $member 2 }]]
    $buffer setPlacementStatus PLACED
    lappend ::leaf_cells [$buffer getName]
    incr index
  }
  return $index
}

# Where each gate sits, by CLOCK_GATE_PLACE:
#   registers  every gate among its registers. Its registers are split into
#              groups, and each further group gets a copy of the gate beside
#              it, with the same enable and test enable. A gated branch then
#              drives at most one level of leaves over a short distance.
#   share      by the share of cycles in which the gate is enabled, its row
#              of the gate budget table (CLOCK_GATE_SHARES): a gate enabled in
#              less than CLOCK_GATE_NEAR_SHARE of the cycles sits at a tap,
#              so that the long wires to its registers are gated and toggle
#              only in that share. Its groups of registers go to their nearest
#              taps, and the gate or a copy sits at each such tap for every
#              eight groups, with a buffer beside it that drives a branch
#              buffer amid each group.
#              A gate enabled more often sits among its registers as above.
# Every gated register lies one gate, one branch buffer and one leaf below the
# tap's tree either way.
proc ::glob_quote { pattern } {
  return [string map {[ \\[ ] \\]} $pattern]
}
set ::gate_shares {}
if { $::env(CLOCK_GATE_PLACE) eq "share" } {
  set handle [open $::env(CLOCK_GATE_SHARES)]
  gets $handle
  while { [gets $handle line] >= 0 } {
    if { [string trim $line] eq "" } {
      continue
    }
    lassign $line pattern share
    if { ![string is double -strict $share] } {
      error "clock trunk: no share in the line '$line' of $::env(CLOCK_GATE_SHARES)"
    }
    lappend ::gate_shares [::glob_quote $pattern] $share
  }
  close $handle
} elseif { $::env(CLOCK_GATE_PLACE) ne "registers" } {
  error "clock trunk: CLOCK_GATE_PLACE is registers or share, not $::env(CLOCK_GATE_PLACE)"
}
proc ::gate_share { name } {
  regsub {\.u_gate$} [string map {\\ {}} $name] {} unit
  foreach {pattern share} $::gate_shares {
    if { [string match $pattern $unit] } {
      return $share
    }
  }
  error "clock trunk: no row of $::env(CLOCK_GATE_SHARES) for the gate $name"
}
# a copy of a gate, with the same enable and test enable, for some of its registers
proc ::gate_copy { block gate source gated index members } {
  set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
  foreach pin [$gate getITerms] {
    set name [[$pin getMTerm] getName]
    if { $name in {GATE SCE} && [$pin getNet] ne "NULL" } {
      [$copy findITerm $name] connect [$pin getNet]
    }
  }
  [$copy findITerm CLK] connect $source
  set net [odb::dbNet_create $block "[$gated getName]_copy$index"]
  $net setSigType CLOCK
  [$copy findITerm GCLK] connect $net
  foreach member $members {
    set sink [lindex $member 0]
    $sink disconnect
    $sink connect $net
  }
  return [list $copy $net]
}
set clones 0
set cloned_gates 0
set near_gates 0
set all_gates 0
set ::gate_groups [dict create]
foreach iterm [$source getITerms] {
  set gate [$iterm getInst]
  if { ![$iterm isInputSignal] || ![string match sg13g2_slgcp* [[$gate getMaster] getName]] } {
    continue
  }
  incr all_gates
  set gated [[$gate findITerm GCLK] getNet]
  set members {}
  foreach sink [$gated getITerms] {
    if { [$sink isInputSignal] } {
      set box [[$sink getInst] getBBox]
      lappend members [list $sink [$box xCenter] [$box yCenter]]
    }
  }
  set groups [::split_sinks $members $::env(CLOCK_GROUP_MAX) $::env(CLOCK_GROUP_SPAN)]

  # at the taps: the groups by their nearest tap, one gate or copy for each
  # eight groups at each tap
  if { $::env(CLOCK_GATE_PLACE) eq "share" && [::gate_share [$gate getName]] < $::env(CLOCK_GATE_NEAR_SHARE) } {
    set by_tap [dict create]
    foreach group $groups {
      dict lappend by_tap [::nearest_tap [::median [lmap member $group { lindex $member 1 }]]] $group
    }
    set index 0
    foreach tap [lsort -integer [dict keys $by_tap]] {
      set tap_groups [dict get $by_tap $tap]
      for { set first 0 } { $first < [llength $tap_groups] } { incr first $::env(CTS_CLUSTER_SIZE) } {
        set chunk [lrange $tap_groups $first [expr { $first + $::env(CTS_CLUSTER_SIZE) - 1 }]]
        set target $gate
        set net $gated
        if { $index > 0 } {
          lassign [::gate_copy $block $gate $source $gated $index [concat {*}$chunk]] target net
          incr clones
        }
        $target setLocation [lindex $::level3 $tap] $spine_y
        $target setPlacementStatus PLACED
        dict set ::gate_groups [$net getName] $chunk
        incr index
      }
    }
    if { $index > 1 } {
      incr cloned_gates
    }
    incr near_gates
    continue
  }

  set index 0
  foreach group $groups {
    set target $gate
    if { $index > 0 } {
      set target [lindex [::gate_copy $block $gate $source $gated $index $group] 0]
      incr clones
    }
    $target setLocation [::median [lmap member $group { lindex $member 1 }]] [::median [lmap member $group { lindex $member 2 }]]
    $target setPlacementStatus PLACED
    incr index
  }
  if { [llength $groups] > 1 } {
    incr cloned_gates
  }
}

# The ungated registers are grouped in the same way, each group behind a
# buffer in place of a gate, so that they lie as deep as the gated ones.
set free {}
foreach iterm [$source getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if { [$iterm isInputSignal] && ![string match sg13g2_slgcp* $master] && ![string match RM_IHPSG13_* $master] \
    && ![regexp {^u_lane\d+$} [$inst getName]] } {
    set box [$inst getBBox]
    dict lappend free [::nearest_tap [$box xCenter] [$box yCenter]] [list $iterm [$box xCenter] [$box yCenter]]
  }
}
set free_buffers 0
dict for {tap members} $free {
  set index 0
  foreach group [::split_sinks $members $::env(CLOCK_GROUP_MAX) $::env(CLOCK_GROUP_SPAN)] {
    set name "clk_core_free_${tap}_$index"
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block [$db findMaster $::env(CLOCK_FREE_CELL)] "${name}_buffer"]
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
    foreach member $group {
      set sink [lindex $member 0]
      $sink disconnect
      $sink connect $net
    }
    $buffer setLocation [::median [lmap member $group { lindex $member 1 }]] [::median [lmap member $group { lindex $member 2 }]]
    $buffer setPlacementStatus PLACED
    lappend ::free_cells [$buffer getName]
    lappend ::free_nets $net
    incr index
    incr free_buffers
  }
}

# the sinks that the taps take: every clock pin on the port's net but the
# lanes', by the column of the strip that holds it
set sinks {}
foreach iterm [$source getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  if { [regexp {^u_lane\d+$} [[$iterm getInst] getName]] } {
    continue
  }
  lassign [$iterm getAvgXY] ok x y
  if { !$ok } {
    set x [[[$iterm getInst] getBBox] xCenter]
    set y [[[$iterm getInst] getBBox] yCenter]
  }
  set tap [::nearest_tap $x $y]
  lappend sinks [list $tap $iterm $x]
}

# build it, top down
set ::trunk_buffers {}
set ::trunk_nets {}
set root_y [expr { [$port_box yMin] - [ord::microns_to_dbu 8] }]
set root [::trunk_buffer $block clk_core_trunk_root [$port_box xCenter] $root_y $source root]
set node0 [::trunk_buffer $block clk_core_trunk_0 $level0 $spine_y $root 0]
set taps {}
foreach x1 $level1 side {w e} {
  set node1 [::trunk_buffer $block clk_core_trunk_1$side $x1 $spine_y $node0 1]

  # the lanes' pins hang one level above the taps, beside level 1, which
  # gives them most of the lead that their own insertion delay takes
  set lane_net [::trunk_buffer $block clk_core_trunk_lane_$side $x1 [expr { $spine_y - [ord::microns_to_dbu 12] }] $node0 lane]
  foreach x2 [lrange $level2 [expr { $side eq "w" ? 0 : 2 }] [expr { $side eq "w" ? 1 : 3 }]] {
    set lane [lindex $lanes [lsearch $level2 $x2]]
    set index [lsearch $level2 $x2]
    set node2 [::trunk_buffer $block clk_core_trunk_2_$index $x2 $spine_y $node1 2]
    set pin [lindex $lane 2]
    $pin disconnect
    $pin connect $lane_net
    foreach tap [list [expr { 2 * $index }] [expr { 2 * $index + 1 }]] {
      set out [::trunk_buffer $block clk_core_tap_buffer_$tap [lindex $level3 $tap] $spine_y $node2 tap]
      $out rename clk_core_tap_$tap
      lappend taps $out
    }
    set receive_node($index) $node2
  }
}

# the receive channel under the south bank row, reached beside each lane's pin
set receive_y [expr { ([lindex [lindex $lanes 0] 1] + $::receive_top) / 2 }]
foreach index [expr { $::env(CLOCK_RECEIVE_TAPS) ? {0 1 2 3} : {} }] {
  set tap [expr { [llength $level3] + $index }]
  set out [::trunk_buffer $block clk_core_tap_buffer_$tap [lindex $level2 $index] $receive_y $receive_node($index) tap]
  $out rename clk_core_tap_$tap
  lappend taps $out
}
# the tap nets are the builder's, not the trunk's
foreach net $taps {
  set ::trunk_nets [lsearch -all -inline -not -exact $::trunk_nets $net]
}

# A tap drives at most 64 sinks through its two levels; a full tap hands
# the sinks nearest a neighbour with room to that neighbour.
set limit [expr { $::env(CTS_CLUSTER_SIZE) ** 2 }]
while { 1 } {
  set load [lrepeat [llength $taps] 0]
  foreach sink $sinks {
    lset load [lindex $sink 0] [expr { [lindex $load [lindex $sink 0]] + 1 }]
  }
  set full -1
  for { set tap 0 } { $tap < [llength $level3] } { incr tap } {
    if { [lindex $load $tap] > $limit } {
      set full $tap
      break
    }
  }
  if { $full < 0 } {
    break
  }
  set best ""
  foreach neighbour [list [expr { $full - 1 }] [expr { $full + 1 }]] {
    if { $neighbour < 0 || $neighbour >= [llength $level3] || [lindex $load $neighbour] >= $limit } {
      continue
    }
    set index 0
    foreach sink $sinks {
      if { [lindex $sink 0] == $full } {
        set distance [expr { abs([lindex $sink 2] - [lindex $level3 $neighbour]) }]
        if { $best eq "" || $distance < [lindex $best 0] } {
          set best [list $distance $index $neighbour]
        }
      }
      incr index
    }
  }
  if { $best eq "" } {
    error "clock trunk: tap $full and its neighbours hold more than $limit sinks each"
  }
  lset sinks [lindex $best 1] 0 [lindex $best 2]
}

set counts {}
foreach sink $sinks {
  lassign $sink tap iterm
  $iterm disconnect
  $iterm connect [lindex $taps $tap]
  dict incr counts $tap
}
if { [llength [$source getITerms]] != 1 } {
  error "clock trunk: the port still drives [llength [$source getITerms]] pins"
}
global_connect
detailed_placement

# the trunk's wires, kept as built, by CLOCK_TRUNK_RULE: twice the width and
# spacing (width_spacing), or twice the spacing at the layer's width (spacing)
switch $::env(CLOCK_TRUNK_RULE) {
  width_spacing {
    create_ndr -name clock_trunk -width *2 -spacing *2
  }
  spacing {
    create_ndr -name clock_trunk -spacing *2
  }
  default {
    error "clock trunk: CLOCK_TRUNK_RULE is width_spacing or spacing, not $::env(CLOCK_TRUNK_RULE)"
  }
}
set trunk_names {}
foreach net $::trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
  lappend trunk_names [$net getName]
}
foreach inst $::trunk_buffers {
  $inst setPlacementStatus FIRM
}
set_dont_touch [get_cells [lmap inst $::trunk_buffers { $inst getName }]]
set_dont_touch [get_nets $trunk_names]

# the router's own way to keep the trunk on its layers
if { [info exists ::env(CLOCK_TRUNK_HOOK)] } {
  set ::clock_trunk_nets $trunk_names
  source $::env(CLOCK_TRUNK_HOOK)
}

set csr [[$block findBTerm clk_csr] getNet]
proc ::gated_nets { nets } {
  set found {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [string match sg13g2_slgcp* [[$inst getMaster] getName]] \
        && [[$iterm getMTerm] getName] eq "CLK" } {
        set gated [[$inst findITerm GCLK] getNet]
        if { $gated ne "NULL" } {
          lappend found $gated
        }
      }
    }
  }
  return $found
}
set core_branches [concat [::gated_nets $taps] $::free_nets]
set csr_branches [::gated_nets [list $csr]]
set tree_args [list -sink_clustering_enable -repair_clock_nets -sink_clustering_size $::env(CTS_CLUSTER_SIZE)]
proc ::names { nets } {
  return [lmap net $nets { $net getName }]
}

# Branches below the taps, by CLOCK_BRANCHES:
#   leaves   one level of leaf buffers under each gate and each group of
#            ungated registers, built here; the builder builds the taps
#   builder  the builder builds the branches first and then the taps, which
#            it balances against the time behind each gate
#   together the builder builds branches and taps in one call
set leaf_count 0
set tap_cells 0
set branch_cells 0
switch $::env(CLOCK_BRANCHES) {
  leaves {
    foreach net $core_branches {
      incr leaf_count [::build_level $block $net $::env(CLOCK_LEAF_CELL) $::env(CLOCK_LEAF_SPAN) leaf]
    }
    set_dont_touch [get_cells [concat $::leaf_cells $::free_cells]]
    set ::env(CTS_ARGS) [list {*}$tree_args -clk_nets [::names [concat $taps [list $csr] $csr_branches]]]
  }
  designed {
    # a buffer beside each gate takes the branch, so that every gate drives
    # the same small load, and the leaves hang from it
    foreach net $core_branches {
      set driver [[$net getFirstOutput] getInst]

      # a gate at its tap: a buffer beside it drives a branch buffer amid
      # each group
      if { [dict exists $::gate_groups [$net getName]] } {
        set spread [odb::dbNet_create $block "[$net getName]_spread"]
        $spread setSigType CLOCK
        set gate_buffer [odb::dbInst_create $block [$db findMaster $::env(CLOCK_BRANCH_CELL)] "[$net getName]_gate_buffer"]
        [$gate_buffer findITerm A] connect $net
        [$gate_buffer findITerm X] connect $spread
        lassign [$driver getLocation] x y
        $gate_buffer setLocation $x $y
        $gate_buffer setPlacementStatus PLACED
        lappend ::leaf_cells [$gate_buffer getName]
        set index 0
        foreach group [dict get $::gate_groups [$net getName]] {
          set branch [odb::dbNet_create $block "[$net getName]_group${index}_branch"]
          $branch setSigType CLOCK
          set buffer [odb::dbInst_create $block [$db findMaster $::env(CLOCK_BRANCH_CELL)] "[$net getName]_group${index}_branch_buffer"]
          foreach member $group {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $branch
          }
          [$buffer findITerm A] connect $spread
          [$buffer findITerm X] connect $branch
          $buffer setLocation [::median [lmap member $group { lindex $member 1 }]] [::median [lmap member $group { lindex $member 2 }]]
          $buffer setPlacementStatus PLACED
          lappend ::leaf_cells [$buffer getName]
          incr branch_cells
          incr leaf_count [::build_level $block $branch $::env(CLOCK_LEAF_CELL) $::env(CLOCK_LEAF_SPAN) leaf]
          incr index
        }
        continue
      }

      set branch [odb::dbNet_create $block "[$net getName]_branch"]
      $branch setSigType CLOCK
      set buffer [odb::dbInst_create $block [$db findMaster $::env(CLOCK_BRANCH_CELL)] "[$net getName]_branch_buffer"]
      foreach sink [::input_sinks $net] {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      lassign [$driver getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend ::leaf_cells [$buffer getName]
      incr branch_cells
      incr leaf_count [::build_level $block $branch $::env(CLOCK_LEAF_CELL) $::env(CLOCK_LEAF_SPAN) leaf]
    }
    foreach net $taps {
      if { [llength [::input_sinks $net]] > $::env(CTS_CLUSTER_SIZE) ** 2 } {
        error "clock trunk: [$net getName] takes [llength [::input_sinks $net]] sinks, more than two levels drive"
      }
      # the tap drives at most eight branches, so their span grows where needed
      set ::split_rows 0
      set span $::env(CLOCK_TAP_SPAN)
      while { [llength [::split_sinks [::input_sinks $net] $::env(CTS_CLUSTER_SIZE) $span]] > $::env(CTS_CLUSTER_SIZE) } {
        set span [expr { $span * 1.25 }]
      }
      incr tap_cells [::build_level $block $net $::env(CLOCK_TAP_CELL) $span branch]
      set ::split_rows 1
    }
    set_dont_touch [get_cells [concat $::leaf_cells $::free_cells]]
    set ::env(CTS_ARGS) [list {*}$tree_args -clk_nets [::names [concat [list $csr] $csr_branches]]]
  }
  builder {
    clock_tree_synthesis {*}$tree_args -clk_nets [::names $core_branches]

    # the taps' call sizes every cell that it times; the branches keep theirs
    set pending $core_branches
    while { [llength $pending] } {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { [$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]] } {
          lappend ::leaf_cells [$inst getName]
          lappend pending [[$inst findITerm X] getNet]
        }
      }
    }
    set_dont_touch [get_cells [concat $::leaf_cells $::free_cells]]
    set ::env(CTS_ARGS) [list {*}$tree_args -clk_nets [::names [concat $taps [list $csr] $csr_branches]]]
  }
  together {
    set ::env(CTS_ARGS) [list {*}$tree_args -clk_nets [::names [concat $core_branches $taps [list $csr] $csr_branches]]]
  }
  default {
    error "clock trunk: CLOCK_BRANCHES is leaves, builder or together, not $::env(CLOCK_BRANCHES)"
  }
}

puts [format "clock trunk: root %.1f %.1f, channel at %.1f um, level 0 at %.1f, level 1 at %s, level 2 at %s, taps at %s" \
  [::trunk_um [$port_box xCenter]] [::trunk_um $root_y] [::trunk_um $spine_y] [::trunk_um $level0] \
  [lmap x $level1 { format %.1f [::trunk_um $x] }] [lmap x $level2 { format %.1f [::trunk_um $x] }] \
  [lmap x $level3 { format %.1f [::trunk_um $x] }]]
puts "clock trunk: [llength $::trunk_buffers] buffers, [llength $::trunk_nets] trunk nets; sinks by tap [lmap tap [lsort -integer [dict keys $counts]] { dict get $counts $tap }]"
puts "clock trunk: $near_gates gates at their taps, [expr { $all_gates - $near_gates }] gates among their registers with $clones copies of $cloned_gates of them, $free_buffers groups of ungated registers"
puts "clock trunk: branches by $::env(CLOCK_BRANCHES), $leaf_count leaf buffers, $branch_cells gate branch buffers and $tap_cells tap branch buffers built here"
