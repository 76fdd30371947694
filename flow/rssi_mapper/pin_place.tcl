# a lane input port goes straight below the lane pin that it feeds; a port
# that feeds several lanes (lane_sync) goes below the middle of their pins
proc lane_pin_columns { net lane_master } {
  set columns {}
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getName] eq $lane_master } {
      lappend columns [ord::dbu_to_microns [[$iterm getBBox] xCenter]]
    }
  }
  return $columns
}

proc place_lane_pins { pattern lane_master layer } {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { ![regexp $pattern [$bterm getName]] } {
      continue
    }
    set net [$bterm getNet]
    set columns [lane_pin_columns $net $lane_master]

    # through one port buffer or register
    if { $columns eq "" } {
      foreach iterm [$net getITerms] {
        foreach output [[$iterm getInst] getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend columns {*}[lane_pin_columns [$output getNet] $lane_master]
          }
        }
      }
    }
    if { $columns eq "" } {
      error "port [$bterm getName] reaches no $lane_master pin"
    }
    set x [expr { [tcl::mathop::+ {*}$columns] / [llength $columns] }]
    place_pin -pin_name [$bterm getName] -layer $layer -location [list $x 0] -pin_size {0.2 1.0} -force_to_die_boundary
  }
}

proc place_pin_row { edge layer low high pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [regexp $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  if { $names eq "" } {
    error "place_pin_row: no port matches $pattern"
  }
  set names [lsort -dictionary $names]
  set pitch [expr { ($high - $low) / [llength $names] }]
  set die [ord::get_die_area]
  set index 0
  foreach name $names {
    set along [expr { $low + ($index + 0.5) * $pitch }]
    switch $edge {
      top    { set location [list $along [lindex $die 3]]; set size {0.2 1.0} }
      bottom { set location [list $along [lindex $die 1]]; set size {0.2 1.0} }
      left   { set location [list [lindex $die 0] $along]; set size {1.0 0.2} }
      right  { set location [list [lindex $die 2] $along]; set size {1.0 0.2} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

source $::env(TOP_FLOORPLAN_DIR)/pins.tcl

# every port must be placed by now
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND" && [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    error "port [$bterm getName] has no place in the floorplan"
  }
}
