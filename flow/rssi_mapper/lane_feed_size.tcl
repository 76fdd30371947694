set block [ord::get_db_block]

# A register of the top that drives a lane's coefficient or enable input takes
# the stronger size of its cell, and so does each weak buffer between it and the
# lane's pin: the route to the lane then stays within the lane's 2.5 ns budget
# ("Integration notes", section Lane port budgets), where the weaker sizes met
# the timing but not always the budget. Delay cells on the way are kept.
set lane_feed_sized 0
set stronger [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
set stronger_buffer [[ord::get_db] findMaster sg13g2_buf_4]
foreach lane [$block getInsts] {
  if {![regexp {^u_lane\d+$} [$lane getName]]} {
    continue
  }
  foreach iterm [$lane getITerms] {
    if {![regexp {^(coef_data|coef_step|cfg_enable)} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    # from the pin back through the buffers that repair put on the route, each
    # of the weaker sizes taking the stronger one, to the register
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      set master [[$driver getMaster] getName]
      if {$master in {sg13g2_buf_1 sg13g2_buf_2}} {
        $driver swapMaster $stronger_buffer
        set net [[$driver findITerm A] getNet]
        continue
      }
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        set net [[$driver findITerm A] getNet]
        continue
      }
      if {$master eq "sg13g2_sdfrbpq_1"} {
        $driver swapMaster $stronger
        incr lane_feed_sized
      } elseif {$master eq "sg13g2_sdfrbpq_2"} {
        incr lane_feed_sized
      }
      break
    }
  }
}
if {$lane_feed_sized < 128} {
  error "lane feed size: $lane_feed_sized registers drive the lanes' coefficient and enable inputs, expected at least 128"
}
puts "lane feed size: $lane_feed_sized registers that drive lane inputs at the stronger size"
