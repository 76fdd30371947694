foreach lib $::env(LEVEL_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)
set block [ord::get_db_block]
set failures {}

# a query that finds nothing is recorded, so that a constraint naming nothing fails
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::checked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::checked_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}

set ::env(SDC_MODE) $::env(CHECK_MODE)
read_sdc $::env(LEVEL_SDC)
foreach query $::unmatched {
  lappend failures "constraint in $::env(CHECK_MODE) mode matches nothing: $query"
}

# every endpoint timed
if {![check_setup -verbose -unconstrained_endpoints]} {
  lappend failures "unconstrained endpoints in $::env(CHECK_MODE) mode"
}

# every register clocked, but for spare flops whose clock pin a tie cell holds
with_output_to_variable unclocked {check_setup -verbose -no_clock}
foreach line [split $unclocked "\n"] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^Warning: There (is|are) \d+ unclocked register/latch pins?\.$} $line]} {
    continue
  }
  set pin [get_pins -quiet $line]
  if {![llength $pin]} {
    lappend failures "unread line in the unclocked register list: $line"
    continue
  }
  set tied 0
  set net [[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm [get_property $pin lib_pin_name]]
  if {[$net getNet] ne "NULL"} {
    set driver [[$net getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {!$tied || ![string match spare_c* [get_full_name [get_cells -of_objects $pin]]]} {
    lappend failures "register clock pin $line has no clock in $::env(CHECK_MODE) mode"
  }
}

# memories placed only as R0 or MX, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MX}} {
    lappend failures "macro $name is placed [$inst getOrient], not R0 or MX"
  }
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {![llength $macros]} {
  lappend failures "no macro found"
}

# every supply pin on its net, and every supply net one connected grid
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
      if {$open <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
if {$open > 10} {
  lappend failures "[expr {$open - 10}] more supply pins are not connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} connected] || !$connected} {
    lappend failures "supply net $net is not one connected grid"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "flow checks: [llength $failures] failures in $::env(CHECK_MODE) mode"
  exit 1
}
puts "flow checks: passed in $::env(CHECK_MODE) mode ([llength $macros] macros)"
