# The top's port budgets count from the mean clock arrival over the top's own
# registers, as in the top's sign-off, where the lanes are timing views. In the
# flat design the lanes' registers arrive about 0.46 ns before the top's and
# would pull that mean forward. So the cells inside the blocks that drive their
# registers' clock pins are disabled while the constraints pick their
# reference registers, and timed again after.
proc read_top_constraints {sdc blocks prefix} {
  set hidden {}
  set drivers {}
  set counts {}
  foreach block $blocks {
    dict set counts $block 0
  }
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set block [lindex [split $name /] 0]
    if {![dict exists $counts $block]} {
      continue
    }
    dict incr counts $block
    dict set hidden $name 1
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      if {[string match $block/* [get_full_name $driver]]} {
        set cell [get_cells -of_objects $driver]
        dict set drivers [get_full_name $cell] $cell
      }
    }
  }
  dict for {block count} $counts {
    if {!$count} {
      puts "$prefix ERROR: no register inside $block"
      exit 1
    }
  }
  set drivers [dict values $drivers]

  set_disable_timing $drivers
  read_sdc $sdc
  set references {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    set index [lsearch $words -reference_pin]
    if {$index < 0} {
      puts "$prefix ERROR: $name has no reference register"
      exit 1
    }
    set pin [get_full_name [lindex $words $index+1]]
    if {[dict exists $hidden $pin]} {
      puts "$prefix ERROR: $name counts from $pin, which is not one of the top's registers"
      exit 1
    }
    lappend references $name $pin [mean_clock_arrival $name]
  }
  unset_disable_timing $drivers

  # the reference against the mean over both levels, for the record
  foreach {name pin top_mean} $references {
    puts [format "port budgets: %s from %s, mean over the top %.3f ns, over both levels %.3f ns" \
      $name $pin $top_mean [mean_clock_arrival $name]]
  }
  return $references
}
