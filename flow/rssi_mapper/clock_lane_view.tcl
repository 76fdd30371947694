# The latest insertion delay of the lane's clock tree that its timing view
# gives (max_clock_tree_path, rising), at the slew at its clock pin; the
# lane's registers see the clock that much after the pin.
proc ::lane_insertion { lib slew } {
  set in [open $lib]
  set text [read $in]
  close $in
  if { ![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $text -> template values] } {
    error "clock report: no max_clock_tree_path in $lib"
  }
  set pattern [format {lu_table_template\(%s\).*?index_1\("([^"]+)"} $template]
  if { ![regexp $pattern $text -> index] } {
    error "clock report: no template $template in $lib"
  }
  set xs [split $index ,]
  set ys [split $values ,]
  for { set i 1 } { $i < [llength $xs] } { incr i } {
    if { $slew <= [lindex $xs $i] || $i == [llength $xs] - 1 } {
      set x0 [lindex $xs [expr { $i - 1 }]]
      set x1 [lindex $xs $i]
      set y0 [lindex $ys [expr { $i - 1 }]]
      set y1 [lindex $ys $i]
      return [expr { $y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0) }]
    }
  }
}
