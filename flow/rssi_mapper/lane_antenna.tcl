# The lane's abstract carries no antenna figures, so the router's check cannot
# see a long top wire into a lane input, or out of a lane output into a gate.
# Each such net gets a diode beside the lane pin or beside the gate.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::lane_diode_count 0

proc add_lane_diode { block master net x y } {
  set diode [odb::dbInst_create $block $master lane_antenna_$::lane_diode_count]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr ::lane_diode_count
}

set lanes {}
foreach inst [$block getInsts] {
  if { [regexp {^u_lane\d+$} [$inst getName]] && [[$inst getMaster] getType] eq "BLOCK" } {
    lappend lanes $inst
  }
}

foreach lane $lanes {
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    if { [$iterm isInputSignal] } {
      set box [$iterm getBBox]
      add_lane_diode $block $diode_master $net [$box xCenter] [$box yCenter]
    } elseif { [$iterm isOutputSignal] } {
      foreach sink [$net getITerms] {
        set gate [$sink getInst]
        if { [[$gate getMaster] getType] eq "BLOCK" || ![$sink isInputSignal] } {
          continue
        }
        set location [$gate getLocation]
        add_lane_diode $block $diode_master $net [lindex $location 0] [lindex $location 1]
      }
    }
  }
}
puts "lane antenna diodes: $::lane_diode_count"

global_connect
detailed_placement
check_placement
