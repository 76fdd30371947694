# spare clusters after global placement: inputs tied low, outputs open, gates
# dont_touch; the flop stays free, since a dont_touch flop stops the tree builder
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# grid inputs
set keepout [expr { $::env(SPARE_KEEPOUT) * $dbu }]
set blocks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    set box [$inst getBBox]
    lappend blocks [format {[%.3f, %.3f, %.3f, %.3f]} \
      [expr { ([$box xMin] - $keepout) / double($dbu) }] [expr { ([$box yMin] - $keepout) / double($dbu) }] \
      [expr { ([$box xMax] + $keepout) / double($dbu) }] [expr { ([$box yMax] + $keepout) / double($dbu) }]]
  }
}

foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set box [$blockage getBBox]
    lappend blocks [format {[%.3f, %.3f, %.3f, %.3f]} \
      [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
      [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
  }
}

proc flop_centre { inst dbu } {
  set box [$inst getBBox]
  return [format {[%.3f, %.3f]} [expr { [$box xCenter] / double($dbu) }] [expr { [$box yCenter] / double($dbu) }]]
}

set flops {}
foreach cell [all_registers] {
  set inst [$block findInst [get_full_name $cell]]
  if { $inst ne "NULL" && [[$inst getMaster] getType] ne "BLOCK" } {
    lappend flops [flop_centre $inst $dbu]
  }
}

# a dense cluster sits on the register nearest to the median of each group
set anchors {}
foreach pattern [env_var_or_empty SPARE_DENSE] {
  set members {}
  foreach cell [all_registers -edge_triggered -clock $::env(SPARE_DENSE_CLOCK)] {
    set name [get_full_name $cell]
    if { [regexp $pattern $name] } {
      set inst [$block findInst $name]
      set box [$inst getBBox]
      lappend members [list [$box xCenter] [$box yCenter]]
    }
  }
  if { [llength $members] == 0 } {
    utl::error FLW 801 "no register of clock $::env(SPARE_DENSE_CLOCK) matches $pattern"
  }
  set xs [lsort -integer [lmap member $members { lindex $member 0 }]]
  set ys [lsort -integer [lmap member $members { lindex $member 1 }]]
  set middle [expr { [llength $members] / 2 }]
  set median_x [lindex $xs $middle]
  set median_y [lindex $ys $middle]
  set nearest [lindex [lsort -real -index 0 [lmap member $members {
    list [expr { hypot([lindex $member 0] - $median_x, [lindex $member 1] - $median_y) }] {*}$member
  }]] 0]
  lappend anchors [format {[%.3f, %.3f]} [expr { [lindex $nearest 1] / double($dbu) }] [expr { [lindex $nearest 2] / double($dbu) }]]
  puts "dense spares: $pattern, [llength $members] registers, anchor [lindex $anchors end]"
}

# a cluster's footprint: rows of sixty sites holding the mix and its ties
set tie_master [[ord::get_db] findMaster $::env(SPARE_TIE)]
set tie_fanout $::env(SPARE_TIE_FANOUT)
set row_width [expr { 60 * $site_width }]
proc cluster_rows { factor row_width tie_master tie_fanout } {
  set width 0
  set inputs 0
  foreach { kind master_name count } $::env(SPARE_MIX) {
    set master [[ord::get_db] findMaster $master_name]
    if { $master eq "NULL" } {
      utl::error FLW 802 "spare master $master_name not found"
    }
    set width [expr { $width + $factor * $count * [$master getWidth] }]
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" } {
        incr inputs [expr { $factor * $count }]
      }
    }
  }
  set ties [expr { ($inputs + $tie_fanout - 1) / $tie_fanout }]
  set width [expr { $width + $ties * [$tie_master getWidth] }]
  return [expr { ($width + $row_width - 1) / $row_width + 1 }]
}
set rows [cluster_rows 1 $row_width $tie_master $tie_fanout]
set size [list [expr { $row_width / double($dbu) }] [expr { $rows * $row_height / double($dbu) }]]
set dense_size [list [expr { $row_width / double($dbu) }] \
  [expr { [cluster_rows $::env(SPARE_DENSE_FACTOR) $row_width $tie_master $tie_fanout] * $row_height / double($dbu) }]]

set grid_input $::env(RESULTS_DIR)/spare_grid.json
set handle [open $grid_input w]
puts $handle [format {{"core": [%.3f, %.3f, %.3f, %.3f], "blocks": [%s], "flops": [%s], "dense": [%s]}} \
  [expr { [$core xMin] / double($dbu) }] [expr { [$core yMin] / double($dbu) }] \
  [expr { [$core xMax] / double($dbu) }] [expr { [$core yMax] / double($dbu) }] \
  [join $blocks ", "] [join $flops ", "] [join $anchors ", "]]
close $handle

set sites [exec python3 $::env(PROJECT_DIR)/flow/common/spare_grid.py $grid_input \
  --pitch $::env(SPARE_PITCH) --reach $::env(SPARE_REACH) --margin $::env(SPARE_MARGIN) \
  --size {*}$size --dense-size {*}$dense_size 2>@1]
puts [lindex [split $sites "\n"] 0]

# the mix: kind, master and count, doubled in a dense cluster
set spare_count 0
set tie_count 0
set spares {}

foreach line [split $sites "\n"] {
  if { [string match "#*" $line] } {
    continue
  }
  lassign $line index x y dense width
  set row_width [expr { round($width * $dbu) }]
  set cluster [format "spare_c%03d" $index]
  set members {}
  foreach { kind master_name count } $::env(SPARE_MIX) {
    set master [[ord::get_db] findMaster $master_name]
    if { $master eq "NULL" } {
      utl::error FLW 802 "spare master $master_name not found"
    }
    for { set n 0 } { $n < $count * ($dense ? $::env(SPARE_DENSE_FACTOR) : 1) } { incr n } {
      lappend members [odb::dbInst_create $block $master ${cluster}_${kind}_$n]
    }
  }

  # from the footprint's lower left corner, on the sites and rows
  set left [expr { round($x * $dbu) }]
  set origin_x [expr { $left + ($site_width - ($left - [$core xMin]) % $site_width) % $site_width }]
  set bottom [expr { round($y * $dbu) }]
  set origin_y [expr { $bottom + ($row_height - ($bottom - [$core yMin]) % $row_height) % $row_height }]
  set cursor_x $origin_x
  set cursor_y $origin_y

  # a cluster that falls into a region joins the region's group, since only
  # group members may stand there
  set group ""
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if { [$box xMin] <= $origin_x + $row_width / 2 && $origin_x + $row_width / 2 <= [$box xMax]
           && [$box yMin] <= $origin_y && $origin_y < [$box yMax] } {
        set group [lindex [$region getGroups] 0]
      }
    }
  }

  set inputs {}
  foreach inst $members {
    set width [[$inst getMaster] getWidth]
    if { $cursor_x + $width > $origin_x + $row_width } {
      set cursor_x $origin_x
      set cursor_y [expr { $cursor_y + $row_height }]
    }
    $inst setLocation $cursor_x $cursor_y
    $inst setPlacementStatus PLACED
    set cursor_x [expr { $cursor_x + $width }]
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        lappend inputs $iterm
      }
    }
    incr spare_count
  }

  # tie cells, each driving at most tie_fanout inputs
  set tie_index 0
  for { set first 0 } { $first < [llength $inputs] } { incr first $tie_fanout } {
    set tie [odb::dbInst_create $block $tie_master ${cluster}_tie_$tie_index]
    $tie setLocation $cursor_x $cursor_y
    $tie setPlacementStatus PLACED
    set cursor_x [expr { $cursor_x + [$tie_master getWidth] }]
    set net [odb::dbNet_create $block ${cluster}_low_$tie_index]
    foreach iterm [$tie getITerms] {
      if { [$iterm isOutputSignal] } {
        $iterm connect $net
      }
    }
    foreach iterm [lrange $inputs $first [expr { $first + $tie_fanout - 1 }]] {
      $iterm connect $net
    }
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
    lappend spares $tie
    lappend members $tie
    incr tie_index
    incr tie_count
  }
  foreach inst $members {
    if { ![string match "*_flop_*" [$inst getName]] } {
      $inst setDoNotTouch 1
    }
    if { $group ne "" } {
      $group addInst $inst
    }
  }
  lappend spares {*}[lsearch -all -inline -not -glob $members *_tie_*]
}

global_connect
puts "spare cells: $spare_count, tie cells: $tie_count"

estimate_parasitics -placement
