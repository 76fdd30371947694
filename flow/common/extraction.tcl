# the platform's RC script gives every via a tenth of the kit's cut resistance,
# and sign-off extracts with the kit's; the technology LEF's values are put back
proc kit_cut_resistances {} {
  set lef [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef]
  set cuts [dict create]
  set layer ""
  set cut 0
  foreach line [split [read $lef] \n] {
    set line [string trim [regsub {#.*} $line ""]]
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set cuts $layer $ohms
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
      set cut 0
    }
  }
  close $lef
  if {[dict size $cuts] < 6} {
    error "cut resistances: only [dict keys $cuts] found in the technology LEF"
  }
  set tech [ord::get_db_tech]
  dict for {layer ohms} $cuts {
    [$tech findLayer $layer] setResistance $ohms
    if {$layer ne "Cont"} {
      set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
  }
}

# capacitance as sign-off scales it at each corner (its SPEF's unit line)
proc corner_cap_scale {} {
  if {![regexp {_(slow|typ|fast)_} [lindex $::env(LEVEL_LIBS) 0] -> corner]} {
    error "no corner in the first library of LEVEL_LIBS"
  }
  return [dict get {slow 1.12 typ 1 fast 0.88} $corner]
}

# routed wires extracted by the kit's rules, written as SPEF at the corner's
# capacitance and read back
proc read_extracted_parasitics {spef {scale 1.0}} {
  kit_cut_resistances
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  file mkdir [file dirname $spef]
  write_spef $spef
  set in [open $spef]
  set text [read $in]
  close $in
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [expr {[corner_cap_scale] * $scale}] PF" text]} {
    error "no capacitance unit line in $spef"
  }
  set out [open $spef w]
  puts -nonewline $out $text
  close $out
  read_spef $spef
}

# estimated wires: the platform's layer values with the kit's cuts
proc set_estimate_rc {} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  kit_cut_resistances
}
