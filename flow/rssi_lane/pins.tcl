set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# pins stay over the logic column, east of the memories
set memory_width 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set memory_width [expr {max($memory_width, [[$inst getMaster] getWidth])}]
  }
}
set column_start [expr {([[$block getCoreArea] xMin] + $memory_width) / double($dbu) + $::env(MACRO_KEEPOUT)}]
set column_end [expr {[$die xMax] / double($dbu) - 5.0}]

# samples enter from the south, everything else leaves to the north
set south [lmap port [get_ports in_*] {get_name $port}]
set north {}
foreach port [all_inputs] {
  if {[get_name $port] ni $south} {
    lappend north [get_name $port]
  }
}
foreach port [all_outputs] {
  lappend north [get_name $port]
}
set_io_pin_constraint -pin_names $south -region bottom:$column_start-$column_end
set_io_pin_constraint -pin_names $north -region top:$column_start-$column_end
