Run release_1_0: make signoff from a clean checkout
===================================================

Run
---

A fresh clone of commit 9e93f4c, with ``build/`` an empty folder, ran ``make
signoff`` once, end to end (started 2026-12-20 21:26 UTC, 58 min 9 s, 244 min
of CPU on 15 cores). The flows ran at 4 threads and each whole sign-off at
8 jobs.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 20,317 cells in the lane, 34,715 in the top, as recorded before
   * - lane, floorplan to GDS and views
     - DEF identical to run lane_c's
   * - top, floorplan to GDS and views
     - DEF identical to the third pass of run top_14; 163 tracks of
       overflow at placement, 1,229 at global route (no edge without a free
       track), 0 violations after detailed routing, ECO +0.064 ns
   * - hand-off views
     - GDS, LEF, Liberty at three corners, netlist, SPEF at three corners
       and SDC for both levels in ``build/handoff/``
   * - lane, whole sign-off
     - SIGNOFF PASS, 29 checks
   * - top, whole sign-off
     - SIGNOFF PASS, 30 checks
   * - scan shift, 21 chains
     - pass
   * - unknown control outputs after reset (RTL, synthesized, layout)
     - pass
   * - accumulate latency, RTL and routed netlists
     - pass, 6 cycles uncontended for all 32 lane and bank pairs, 6 to 11
       queued
   * - flat timing, both modes, slow and fast corners
     - no negative slack
   * - summed IR drop
     - 0.132% on VDD, 0.123% on VSS, against 3%
   * - readout drain, RTL and routed netlists
     - pass
   * - resets, RTL and routed netlists
     - fail, case ``csr`` (listed in ``signoff/pending``); cases ``core``
       and ``both`` pass

``make signoff`` ended with exit status 2 because the reset bench failed.
The boundary check (``make boundary``) was added to the project's checks
after this commit and ran afterwards on the same build.

Sign-off summary lines::

    SIGNOFF PASS rssi_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rssi_mapper: 30 passed; not applicable: frozen, rebuilt, faults, record

The ``record`` check wrote the new figures to ``runs/signoff.csv`` and
compared nothing, as a recording run does.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``rssi_lane``
     - ``rssi_mapper``
   * - setup slack, slow corner
     - +1.156 ns
     - +0.059 ns
   * - hold slack, fast corner
     - +0.047 ns
     - +0.021 ns
   * - die area (goal)
     - 1,167,100 um2 (at most 1,168,000)
     - 8,781,740 um2 (at most 8,785,000)
   * - cells without buffers and ties (limit)
     - 19,676 (51,000)
     - 32,558 (45,000)
   * - power on the workload, typical corner
     - 14.75 mW
     - 114.2 mW, each lane counted at its own run's figure
   * - static IR drop, VDD
     - 0.026%
     - 0.106%
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 15 of 20
   * - workload on the routed netlist
     - 652 cycles a frame, 0 skipped
     - 652 cycles a frame, 0 skipped, from four start states
   * - exceptions, excepted endpoints
     - 2, 0
     - 10, 8,820

Flat timing of both levels with extracted parasitics (``make
flat-timing``):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - slow
     - +0.059 ns
     - +0.133 ns
   * - func
     - fast
     - +2.764 ns
     - +0.021 ns
   * - shift
     - slow
     - +1.888 ns
     - +0.132 ns
   * - shift
     - fast
     - +5.897 ns
     - +0.021 ns
