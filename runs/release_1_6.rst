Run release_1_6: make signoff from a clean checkout
===================================================

Run
---

A fresh clone of commit d478c0b, beside the project's home so that the
sign-off's ``lock`` check compares the locked files, with ``build/`` an empty
folder, ran ``make signoff`` once, end to end (started 2026-12-23 07:32 UTC,
56 min 52 s, exit status 0). The flows ran at 4 threads and each whole
sign-off at 8 jobs; a CI run in another fresh clone (``.ci/run`` with an
empty HOME, exit status 0 after 13 min 9 s) and the project's own checks on
its own build shared the machine.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 20,217 cells in the lane, 30,664 in the top
   * - lane, floorplan to GDS and views
     - DEF and canonical GDS digest equal to run lane_e
   * - top, floorplan to GDS and views
     - global route 2,492 tracks over the reserves and 0.2% of the die over
       capacity, within the gate; detailed routing with no violation; the
       margin stage sized the resets of ``u_lane0`` and ``u_lane3`` and
       added 10 cells; DEF and canonical GDS digest equal to run top_24
   * - layout digests (``make layout-sums``)
     - written; recorded in ``runs/release_1_6.sums``
   * - hand-off views
     - GDS, LEF, Liberty at three corners, netlist, SPEF at three corners
       and SDC for both levels in ``build/handoff/``
   * - lane, whole sign-off
     - SIGNOFF PASS, 29 checks
   * - top, whole sign-off
     - SIGNOFF PASS, 30 checks
   * - scan shift, 21 chains
     - pass, 16 lane chains of 821 and 822 flops, 4 top chains of 1,734 and
       1,735, 1 of 81; 39 spare flops of the lane and 271 of the whole top
       (115 its own) outside the chains; 7 synchronizer first stages off
       the chains
   * - unknown control outputs after reset (RTL, synthesized, layout)
     - pass
   * - accumulate latency, RTL and routed netlists
     - pass, 6 cycles uncontended, 6 to 11 queued
   * - flat timing, both modes, slow and fast corners
     - no negative slack: ``func`` setup +0.253 ns (slow, inside
       ``u_lane0``), hold +0.094 ns (fast)
   * - summed IR drop
     - 0.109% on VDD, 0.103% on VSS, against 3%
   * - readout drain, RTL and routed netlists
     - pass, 3,939 and 2,503 cycles
   * - resets, RTL and routed netlists
     - pass, all 11 cases
   * - lane port budgets (``make boundary``)
     - pass, every lane port within its budget in both modes at both
       corners; least margin +0.105 ns (``u_lane0/upd_power[33]``, the
       minimum at the fast corner), the reset +0.755 ns (``u_lane0``, slow
       corner), ``in_sync`` +0.381 ns
   * - control unit bench, five start states
     - pass
   * - equivalence of the placed netlists with the RTL
     - both levels equivalent
   * - formal jobs (``make formal``)
     - 27 of 27 jobs ended as expected
   * - clock gates' enabled shares (``make power-intent``)
     - 280 gates within budget over 88,891 ``clk_core`` cycles
   * - power breakdown (``make power-breakdown``)
     - 14.646 and 72.499 mW, each equal to its report
   * - survivor cases (``make survivor-cases``)
     - 3 of 3 pass
   * - accumulate path unit bench (``make accum``), seeds 1 to 5
     - pass at every seed
   * - spare cells (``make spares``)
     - pass at both levels: 37 clusters and 468 spares in the lane (1.92%,
       farthest register 119.0 um), 112 clusters and 1,380 spares at the
       top (3.07% of 44,994 logic cells, farthest register 124.5 um, 330
       gates and 30 flops within 100 um of the register port's core side)
   * - extra runs (``make bench-extra``) and counters (``make counters``)
     - 6 of 6 pass, and the counters' bench passes

Sign-off summary lines::

    figures: bench_frame_cycles=652 bench_skipped_windows=0 synth_cells=20217 die_area_um2=1.1671e+06 core_area_um2=1.15e+06 cell_area_um2=4.1429e+05 wire_length_um=9.6856e+05 power_mw=14.646 period_ns=8.51 setup_slack_ns=0.2535 hold_slack_ns=0.035818 timed_endpoints=14144 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS rssi_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_frame_cycles=652 bench_skipped_windows=0 synth_cells=30664 die_area_um2=8.7817e+06 core_area_um2=8.7369e+06 cell_area_um2=8.1079e+05 wire_length_um=5.3144e+06 power_mw=72.499 period_ns=8.51 setup_slack_ns=0.37036 hold_slack_ns=0.093962 timed_endpoints=33961 exceptions=11 excepted_endpoints=2062 max_delays_ns=8.51 clock_register_power_mw=9.3175
    SIGNOFF PASS rssi_mapper: 30 passed; not applicable: frozen, rebuilt, faults, record

The ``record`` check wrote the new figures to ``runs/signoff.csv`` and
compared nothing, as a recording run does. The top's ``mutants`` check
caught 28 of 30 and 16 of 20 (27 of 30 by the design's bench alone, which
binds at a release), the lane's 29 of 30 and 18 of 20.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``rssi_lane``
     - ``rssi_mapper``
   * - setup slack, slow corner (``func``)
     - +0.254 ns
     - +0.370 ns
   * - hold slack, fast corner
     - +0.036 ns
     - +0.094 ns (target at least +0.056 ns)
   * - shift setup slack, slow corner
     - +16.276 ns
     - +1.066 ns
   * - die area (goal)
     - 1,167,131 um2 (at most 1,168,000)
     - 8,781,740 um2 (at most 8,785,000)
   * - spare cells and their tie cells
     - 468 and 156
     - 1,380 and 460
   * - power on the workload, typical corner (goal)
     - 14.646 mW (at most 14.70)
     - 72.499 mW (at most 72.8), each lane counted at its own run's figure;
       the top's own clock tree 4.238 mW (at most 4.508) and with its
       flip-flops 9.317 mW (at most 9.61)
   * - static IR drop, worst rail
     - 0.025%
     - 0.085%
   * - clock: latency, skew, port skew, slew (slow corner; slew typical)
     - 1.594 ns, 0.109 ns, 0.052 ns, 61.6 ps
     - 2.554 ns, 0.517 ns, 0.207 ns, 106.5 ps
   * - workload on the routed netlist
     - 652 cycles a frame, 0 skipped
     - 652 cycles a frame, 0 skipped, from four start states

The top's clock distribution (``make clock-tree-top`` on the same layout in
the project's own build, whose DEF is the release's)::

    clock report: buffers 1776: trunk 0, ungated 316, behind gates 1460; 120 gates; 0 antenna diodes left out
    clock report: levels from the port 16 to 19, registers and memories
    clock report: top registers 6942, arrival 2.581 to 3.134 ns, median 2.739, mean 2.775, skew 0.552 ns
    clock report: memories 10, arrival 2.068 to 2.429 ns, mean 2.288, 0.487 ns ahead of the registers
    clock report: lanes' registers mean 2.569 ns; top registers +0.206 ns from them
    clock report: largest slew at a register 156.3 ps
    clock wire: 1897 nets, 293.4 mm; by layer (mm) Metal1 0.0, Metal2 35.5, Metal3 38.7, Metal4 37.1, Metal5 154.2, TopMetal1 28.0

Layout digests (``runs/release_1_6.sums``)::

    rssi_lane def-sha256 9fd540054d82a4dfaea38193a6784c2b9919f7adb4424021e0b7df29a38b133b
    rssi_lane gds-sha256 bb3fa7adcd050fdd272b7c085d7d30b3749dbb3db51671d4f1dcc7afba9680ba
    rssi_lane gds-canonical 85302334621609d2c6412b222010f0cbf91e6b5ecc18e3fd9f1162b3095066f1
    rssi_mapper def-sha256 ef8e23481be5163282d44dee40099a2c8e344bb27e325bd1d7345033a323748d
    rssi_mapper gds-sha256 9983af6b74653efdd15c5614eaf0a97748080658abfc69fa7968745d51de557c
    rssi_mapper gds-canonical 51794f9d182a51db71c87806ad50f5c63b2ff6455a460ae296185eb012257be7

The project's own build of the same commit gave the same DEF and canonical
GDS digests at both levels (``make layout-sums
LAYOUT_SUMS_EXPECT=runs/release_1_6.sums``); its GDS files' own SHA-256
differ by their dates.

Not run
-------

* The kit's extra DRC rules on the top (the top's configuration sets
  ``[decks] extra_rules = false``); the lane's sign-off ran them.
* The metal-only ECO qualification: the edit lists in ``eco/`` name cells
  of release 1.5.1's netlist that synthesis of the mended RTL renamed.
* The two formal jobs on the lane's survivor 110 were added after commit
  d478c0b; ``make formal`` on the project's own build ended 29 of 29 jobs
  as expected.
* ``signoff run --release`` was not run; it leaves the extra bench out of
  the mutant and coverage checks.
