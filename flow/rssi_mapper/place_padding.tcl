# The gate's decision tables (64 entries of frame and window counts, read and
# written through 64-way selects) need more routing than their cells' area gives
# them: the first placement overflowed on both horizontal layers where they lay.
# Their flops and the logic up to six cells ahead of them get empty sites on
# both sides, so that global placement spreads them.
set block [ord::get_db_block]
set padded [dict create]
set frontier {}
foreach inst [$block getInsts] {
  if { [string match {u_gate.u_decide.*} [$inst getName]] } {
    dict set padded [$inst getName] $inst
    lappend frontier $inst
  }
}
for {set depth 0} {$depth < $::env(GATE_PAD_DEPTH)} {incr depth} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } {
        continue
      }
      set cell [$driver getInst]
      set master [$cell getMaster]
      if { [$master isBlock] || [string match sg13g2_sdf* [$master getName]] || [dict exists $padded [$cell getName]] } {
        continue
      }
      dict set padded [$cell getName] $cell
      lappend next $cell
    }
  }
  set frontier $next
}
set_placement_padding -instances [dict values $padded] -left $::env(GATE_PAD_SITES) -right $::env(GATE_PAD_SITES)
puts "gate padding: [dict size $padded] instances, $::env(GATE_PAD_SITES) sites a side"
