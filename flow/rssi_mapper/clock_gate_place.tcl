# Timing-driven placement leaves each clock gate beside the logic of its enable,
# up to 2.5 mm from its registers, since it does not pull on clock nets; the
# tree behind the gate then spans that distance. Each gate goes to the median
# of its registers, and detailed placement makes the spot legal.
set block [ord::get_db_block]
set moved 0
set total 0
foreach inst [$block getInsts] {
  if { ![string match sg13g2_slgcp* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if { $net eq "NULL" } {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
  }
  if { ![llength $xs] } {
    continue
  }
  set middle [expr { [llength $xs] / 2 }]
  set x [lindex [lsort -integer $xs] $middle]
  set y [lindex [lsort -integer $ys] $middle]
  set location [$inst getLocation]
  set total [expr { $total + abs($x - [lindex $location 0]) + abs($y - [lindex $location 1]) }]
  $inst setLocation $x $y
  incr moved
}
if { !$moved } {
  error "clock gate place: no clock gate found"
}
puts "clock gate place: $moved gates moved to their registers, [format %.0f [ord::dbu_to_microns [expr { wide($total) }]]] um in all"
