Lane run lane_b_signoff2: whole sign-off with the bench's memories named
========================================================================

The second whole sign-off ran on the same DEF and GDS as run
lane_b_signoff1, with the top's two memories named under ``[[macro]]``, and
recorded its figures in ``runs/signoff.csv``
(``signoff run signoff/rssi_lane.toml -j 4 --record``). The verdict was FAIL,
with 24 checks passed and bench, coverage, mutants and gatesim failed. Every
check of logic, layout, timing and decks passed.

Function checks
---------------

The bench now builds. Of its 15 items, 11 passed; four runs of the top's
bench fail on the RTL.

.. list-table::
   :header-rows: 1

   * - run
     - failed checks
     - first failure
   * - test=resets
     - 39
     - res_data not at its reset value during a core reset, cycle 51683
   * - test=lanes
     - 46
     - result 2 beat 4 differs from the model, cycle 45603
   * - test=waiting
     - 67
     - 63 result beats where 65 to 195 are expected, cycle 55413
   * - test=timebase
     - 1039
     - result 0 beat 1 differs from the model, cycle 44957

Gate simulation failed all 24 runs, on the synthesized and on the final
netlist alike, from the three random starts and from all ones: at cycle 1
res_data is not at its reset value during the core reset. Coverage and
mutants could not be judged, since the run test=resets fails. These checks
need the top's bench and reset behaviour, not the lane's layout, and stand in
``signoff/pending``.

Layout, timing and decks
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow, typical, fast
     - +1.040, +2.502, +3.030 ns
   * - hold slack, func, slow, typical, fast
     - +0.257, +0.146, +0.080 ns
   * - setup slack, shift, slow, typical, fast
     - +17.313, +18.247, +18.775 ns
   * - hold slack, shift, slow, typical, fast
     - +0.257, +0.146, +0.080 ns
   * - DRC markers (main and extra rules)
     - 0
   * - LVS
     - passed, 11 of 11 items
   * - router violations, antenna violations
     - 0, 0
   * - power on the workload, typical corner
     - 14.47 mW (internal 10.47, switching 3.99, memories 2.08)
   * - static drop, VDD and VSS
     - 0.025% (0.304 mV), 0.023% (0.278 mV)
   * - clock latency and skew, slow corner
     - 1.520 ns, 0.119 ns
   * - wire length
     - 980,182 um

The static drop is fed over the 38 TopMetal1 supply pins of the lane, as the
top will feed them; the limit is 1.5%.
