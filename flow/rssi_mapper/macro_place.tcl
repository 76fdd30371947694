# memories and lanes are found by master name and by the index in their
# instance name, so a changed hierarchy shows up as an error here
proc macro_by_index { master pattern {index ""} } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne $master } {
      continue
    }
    if { ![regexp $pattern [$inst getName] -> number] } {
      continue
    }
    if { $index eq "" || $number == $index } {
      lappend found [$inst getName]
    }
  }
  if { [llength $found] != 1 } {
    error "macro_by_index $master $pattern $index: found [llength $found] instances"
  }
  return [lindex $found 0]
}

# a hard placement blockage
proc add_keepout { x1 y1 x2 y2 } {
  odb::dbBlockage_create [ord::get_db_block] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
}

# a partial placement blockage, density in percent
proc add_partial_keepout { x1 y1 x2 y2 density } {
  create_blockage -region [list $x1 $y1 $x2 $y2] -max_density $density
}

# an inclusive region: the instances that match stay inside, others may join them
proc add_region { name box pattern } {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if { [regexp $pattern [$inst getName]] } {
      $group addInst $inst
      incr members
    }
  }
  if { !$members } {
    error "add_region $name: no instance matches $pattern"
  }
  puts "region $name: $members instances"
}

source $::env(TOP_FLOORPLAN_DIR)/floorplan.tcl

# every block instance must have a slot
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" && ![$inst isPlaced] } {
    error "macro [$inst getName] ([[$inst getMaster] getName]) has no slot in the floorplan"
  }
}
