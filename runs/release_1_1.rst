Run release_1_1: make signoff from a clean checkout
===================================================

Run
---

A fresh clone of commit 7eb8aed, with ``build/`` an empty folder, ran ``make
signoff`` once, end to end (started 2026-12-21 04:45 UTC, 84 min 36 s, 309 min of CPU on 15 cores). The
flows ran at 4 threads and each whole sign-off at 8 jobs; the boundary check
and the project's other checks ran after both sign-offs, as ``make signoff``
orders them.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 20,326 cells in the lane (20,328 with its two port buffers), 34,685
       in the top
   * - lane, floorplan to GDS and views
     - DEF identical to run lane_d's
   * - top, floorplan to GDS and views
     - DEF identical to run top_16's: 161 tracks of overflow at placement,
       1,844 at global route (no edge without a free track), 0 violations
       after detailed routing; the ECO stage sized 136 registers that drive
       lane inputs and the weak buffers after them, and routed 563 nets again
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
     - no negative slack: ``func`` setup +0.176 ns (slow), hold +0.056 ns
       (fast)
   * - summed IR drop
     - 0.155% on VDD, 0.156% on VSS, against 3%
   * - readout drain, RTL and routed netlists
     - pass, 3,939 and 2,503 cycles
   * - resets, RTL and routed netlists
     - pass, all 11 cases
   * - lane port budgets (``make boundary``)
     - pass, every lane port within its budget in both modes at both corners
   * - control unit bench, five start states
     - pass
   * - equivalence of the placed netlists with the RTL
     - both levels equivalent
   * - register port proofs (``make formal``)
     - 18 of 18 jobs ended as expected

Sign-off summary lines::

    SIGNOFF PASS rssi_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rssi_mapper: 30 passed; not applicable: frozen, rebuilt, faults, record

``make signoff`` ended with exit status 0. The ``record`` check wrote the
new figures to ``runs/signoff.csv`` and compared nothing, as a recording run
does.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``rssi_lane``
     - ``rssi_mapper``
   * - setup slack, slow corner (``func``)
     - +0.532 ns
     - +0.176 ns
   * - hold slack, fast corner
     - +0.043 ns
     - +0.056 ns
   * - setup slack, ``shift``, slow corner
     - +16.439 ns
     - +2.546 ns
   * - die area (goal)
     - 1,167,131 um2 (at most 1,168,000)
     - 8,781,740 um2 (at most 8,785,000)
   * - synthesized cells; cells without buffers and ties
     - 20,326; 19,648
     - 34,671; 32,636 (111,228 in all levels)
   * - power on the workload, typical corner
     - 14.65 mW
     - 112.5 mW, each lane counted at its own run's figure
   * - static IR drop, VDD
     - 0.026%
     - 0.129%
   * - mutants caught, all and control (default seed)
     - 29 of 30, 19 of 20
     - 29 of 30, 15 of 20
   * - workload on the routed netlist
     - 652 cycles a frame, 0 skipped
     - 652 cycles a frame, 0 skipped, from four start states
   * - exceptions, excepted endpoints
     - 2, 0
     - 10, 8,818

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
     - +0.176 ns
     - +0.227 ns
   * - func
     - fast
     - +2.847 ns
     - +0.056 ns
   * - shift
     - slow
     - +1.494 ns
     - +0.227 ns
   * - shift
     - fast
     - +5.949 ns
     - +0.056 ns

The layouts are those that ``make`` builds from this commit: both DEFs were
identical, byte for byte, to those of runs lane_d and top_16 built in the
development folder. The layout picture of the top is
``doc/images/rssi_mapper.png`` and that of the lane ``doc/images/rssi_lane.png``,
both drawn from these layouts.
