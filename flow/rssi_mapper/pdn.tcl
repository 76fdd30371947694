# supply nets, memories' own pin names included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# masters of the memories and lanes, by query
set memory_masters {}
set lane_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match RM_IHPSG13_* $master] } {
    lappend memory_masters $master
  } elseif { [regexp {^u_lane\d+$} [$inst getName]] } {
    lappend lane_masters $master
  }
}
set memory_masters [lsort -unique $memory_masters]
set lane_masters [lsort -unique $lane_masters]

# cell rows and the top mesh; TopMetal2 is the top's supply layer and
# TopMetal1 also carries signals
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid top -layer TopMetal2 -width 3.0 -pitch 37.8 -offset 13.6
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# memories: Metal5 straps across their upright Metal4 supply pins, joined to
# the TopMetal1 mesh above; the 20 um pitch puts straps of both nets over the
# 19 um tall VDDARRAY! pins of the 64x64 context store
define_pdn_grid -name memory -macro -cells $memory_masters -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid memory -layer Metal5 -width 2.0 -pitch 40.0 -offset 10.0 -starts_with POWER
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

# lanes: supply pins on TopMetal1, joined from the top's TopMetal2 straps
define_pdn_grid -name lane -macro -cells $lane_masters -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid lane -layers {TopMetal1 TopMetal2}
