# inputs from the environment
foreach name {EXCEPTION_LEFS EXCEPTION_DEF EXCEPTION_LIBS EXCEPTION_SDC SDC_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "EXCEPTION ERROR: $name is not set"
    exit 1
  }
}
set mode $::env(SDC_MODE)
foreach file [concat $::env(EXCEPTION_LEFS) $::env(EXCEPTION_DEF) $::env(EXCEPTION_LIBS) $::env(EXCEPTION_SDC)] {
  if {![file readable $file]} {
    puts "EXCEPTION ERROR: missing $file"
    exit 1
  }
}

foreach lef $::env(EXCEPTION_LEFS) {
  read_lef $lef
}
foreach lib $::env(EXCEPTION_LIBS) {
  read_liberty $lib
}
read_def $::env(EXCEPTION_DEF)

# Every exception is recorded with its line as the constraints are read. The
# wrapper calls the timer's command through eval, because the timer reads the
# calling command's text as a list, which an argument expansion would break.
namespace eval exception {
  variable found {}
}
set kinds {set_false_path set_multicycle_path set_max_delay set_min_delay set_case_analysis set_clock_groups set_disable_timing}
foreach command $kinds {
  rename ::$command ::exception::$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set frame [info frame -1]
    lappend ::exception::found [list COMMAND [dict get $frame line] [dict get $frame cmd] $args]
    eval ::exception::COMMAND $args
  }]
}
set clock_tree_built 1
if {[catch {read_sdc $::env(EXCEPTION_SDC)} error]} {
  puts "EXCEPTION ERROR: $error\n$::errorInfo"
  exit 1
}
foreach command $kinds {
  rename ::$command ""
  rename ::exception::$command ::$command
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

proc option {arguments name} {
  set index [lsearch -exact $arguments $name]
  return [expr {$index < 0 ? "" : [lindex $arguments [expr {$index + 1}]]}]
}

# the endpoints of the paths that the exception's own -from, -through and -to
# select; the timer reports no path that a false path removes, so those are
# counted on the max side, which selects the same paths
proc path_endpoints {arguments side} {
  set selection {}
  foreach name {-from -through -to} {
    set value [option $arguments $name]
    if {$value ne ""} {
      lappend selection $name $value
    }
  }
  set endpoints {}
  foreach path_end [find_timing_paths {*}$selection -path_delay $side -unconstrained \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    dict set endpoints [get_full_name [$path_end pin]] 1
  }
  return [dict size $endpoints]
}

# the pins of registers and macros that a constant holds, whatever set it
proc held_pins {} {
  set count 0
  foreach instance [all_registers -cells] {
    foreach pin [get_pins -quiet -of_objects $instance] {
      if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        incr count
      }
    }
  }
  return $count
}

# The timer reads the constraints one top-level command at a time, so a
# recorded line counts from the start of its command. The file's line is the
# one with the same text at that distance from the start of its command.
set sdc [open $::env(EXCEPTION_SDC)]
set sdc_lines [split [read $sdc] \n]
close $sdc
proc file_line {lines relative text} {
  set start 0
  set found {}
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^[^\s#\}]} $line]} {
      set start $index
    }
    if {[string trim $line] eq $text && $index - $start + 1 == $relative} {
      lappend found [expr {$index + 1}]
    }
  }
  if {[llength $found] != 1} {
    puts "EXCEPTION ERROR: '$text' found at lines {$found} of the constraints"
    exit 1
  }
  return [lindex $found 0]
}

foreach entry $::exception::found {
  lassign $entry command relative text arguments
  set line [file_line $sdc_lines $relative $text]
  switch $command {
    set_case_analysis {
      # the pins held by this statement: those held with it less those held without it
      set value [lindex $arguments 0]
      set objects [lindex $arguments 1]
      set with [held_pins]
      unset_case_analysis $objects
      set without [held_pins]
      set_case_analysis $value $objects
      puts "EXCEPTION $mode line $line $command register_pins [expr {$with - $without}] : $text"
    }
    set_max_delay -
    set_min_delay -
    set_false_path -
    set_multicycle_path {
      set sides {}
      if {$command eq "set_max_delay" || "-setup" in $arguments} {
        lappend sides max
      } elseif {$command eq "set_min_delay" || "-hold" in $arguments} {
        lappend sides min
      } elseif {$command eq "set_multicycle_path"} {
        lappend sides max
      } else {
        lappend sides max min
      }
      foreach side $sides {
        set counted [expr {$command eq "set_false_path" ? "max" : $side}]
        puts "EXCEPTION $mode line $line $command $side endpoints [path_endpoints $arguments $counted] : $text"
      }
    }
    default {
      puts "EXCEPTION $mode line $line $command uncounted : $text"
    }
  }
}
puts "EXCEPTION END $mode statements [llength $::exception::found]"
