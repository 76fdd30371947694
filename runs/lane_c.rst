Lane run lane_c: the fixed RTL to a signed-off layout
=====================================================

The testbench found four faults at the top, and their fix also changed the
lane (a frame decided while the lane was enabled is now transformed and sent
whole after ``cfg_enable`` falls). The lane was synthesized again and taken
through the unchanged flow of run lane_b (``make place-lane cts-lane``,
``make route-lane``, ``make final-lane gds-lane routed-views-lane
routed-image-lane``), then signed off twice. The first whole run
(``signoff run signoff/rssi_lane.toml -j 4 --record``) passed every check but
coverage, mutants and gate simulation, which failed only because the pending
rows written for run lane_b_signoff2 no longer had anything under them. With
those rows removed, the second whole run gave the verdict below.

::

    PASS  gatesim      24 of 24 items passed, 1280 s
    PASS  mutants      2 of 2 items passed, 1431 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rssi_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - figure
     - lane_b_signoff2
     - lane_c
   * - synthesized cells
     - 20,308
     - 20,317
   * - setup slack, func, slow corner
     - +1.040 ns
     - +1.156 ns
   * - hold slack, func, fast corner
     - +0.080 ns
     - +0.047 ns
   * - setup slack, shift, slow corner
     - +17.313 ns
     - +17.839 ns
   * - clock latency, skew, slew
     - 1.520 ns, 0.119 ns, 53 ps
     - 1.747 ns, 0.147 ns, 62 ps
   * - utilization (cells, taps and macros over the core)
     - 56.9%
     - 56.9%
   * - static IR drop, worst rail
     - 0.025%
     - 0.026%
   * - power, workload at the typical corner
     - 14.47 mW
     - 14.75 mW
   * - DRC, router and antenna violations
     - 0, 0, 0
     - 0, 0, 0
   * - verdict
     - FAIL (function checks on the old RTL)
     - PASS

Placement gave +0.063 ns of setup slack at the slow corner (target -0.43 ns),
the clock tree +1.137 ns setup and +0.230 ns hold, and global routing 6
tracks of overflow with no edge short of tracks before detailed routing
ended with no violation.
