Top run top_13_signoff2: whole sign-off of the final top
========================================================

The whole sign-off ran on the routed layout of run top_13 (the crossbar
channel of run top_12, the setup repair against sign-off's capacitance and
plain fill), with the lane's signed-off views and GDS of run lane_c, and an
empty pending list (``flock /tmp/signoff.lock signoff run
signoff/rssi_mapper.toml -j 4 --record``, 44 minutes). The earlier run on the
same layout had failed only on a pending row that no longer had anything
under it. Every check passed.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    7 of 7 items passed, 30 s
    PASS  antenna      1 of 1 items passed, 102 s
    PASS  placement    3 of 3 items passed, 124 s
    PASS  crossings    6 of 6 items passed, 154 s
    PASS  grid         7 of 7 items passed, 212 s
    PASS  bench        16 of 16 items passed, 470 s
    PASS  equiv        6 of 6 items passed, 523 s
    PASS  parasitics   3 of 3 items passed, 622 s
    PASS  electrical   19 of 19 items passed, 624 s
    PASS  slack        45 of 45 items passed, 655 s
    PASS  power        4 of 4 items passed, 657 s
    PASS  corners      12 of 12 items passed, 659 s
    PASS  clocks       16 of 16 items passed, 1104 s
    PASS  exceptions   3 of 3 items passed, 1104 s
    PASS  constrained  19 of 19 items passed, 1104 s
    PASS  sdc          23 of 23 items passed, 1112 s
    PASS  coverage     3 of 3 items passed, 1331 s
    PASS  routing      6 of 6 items passed, 1349 s
    PASS  ir           2 of 2 items passed, 1392 s
    PASS  macros       19 of 19 items passed, 1809 s
    PASS  gatesim      24 of 24 items passed, 1838 s
    PASS  rtl          7 of 7 items passed, 1944 s
    PASS  lvs          13 of 13 items passed, 2201 s
    PASS  drc          3 of 3 items passed, 2280 s
    PASS  mutants      2 of 2 items passed, 2591 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rssi_mapper: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow corner
     - +0.056 ns
   * - hold slack, func, fast corner
     - +0.056 ns
   * - setup slack, shift, slow corner
     - +2.776 ns
   * - static IR drop, worst rail
     - 0.091% (VSS), 0.085% (VDD)
   * - power, workload at the typical corner
     - 112.0 mW, the lanes included
   * - DRC markers, router violations
     - 0, 0
   * - synthesized cells, top without its lanes
     - 34,715
   * - die
     - 5,926.56 x 1,568.70 um

The project's own checks on the same layouts: ``make flat-timing`` found no
negative slack (func slow +0.056 ns setup, func fast +0.056 ns hold, shift
slow +2.241 ns setup), ``make ir-sum`` 0.117% for lane and top together on
VSS, ``make scan`` shifted both patterns through all 21 chains, ``make
xcheck`` found no unknown control output, and ``make latency`` passed on the
routed netlists.
