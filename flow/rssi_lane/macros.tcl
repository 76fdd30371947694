set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set keepout [expr {round($::env(MACRO_KEEPOUT) * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc macro_of {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one instance of $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# history memory at the south-west corner, mirrored so that its pins face north
set history [macro_of $block RM_IHPSG13_1P_512x64_*]
$history setOrient MX
$history setLocation [$core xMin] [$core yMin]
$history setPlacementStatus FIRM

# transform buffer at the north-west corner, pins facing south
set transform [macro_of $block RM_IHPSG13_2P_256x32_*]
set height [[$transform getMaster] getHeight]
set top [expr {[$core yMin] + ([$core yMax] - [$core yMin] - $height) / $row_height * $row_height}]
$transform setOrient R0
$transform setLocation [$core xMin] $top
$transform setPlacementStatus FIRM

# keep-outs around both memories
foreach macro [list $history $transform] {
  set box [$macro getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $keepout, [$core xMin])}] \
    [expr {max([$box yMin] - $keepout, [$core yMin])}] \
    [expr {min([$box xMax] + $keepout, [$core xMax])}] \
    [expr {min([$box yMax] + $keepout, [$core yMax])}]
  puts "macro [$macro getName] [[$macro getMaster] getName] [$macro getOrient] at [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
