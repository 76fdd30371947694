Run release_1_7: make signoff from a clean checkout
===================================================

Runs
----

Two fresh clones, each beside the project's home so that the sign-off's
``lock`` check compares the locked files, with ``build/`` an empty folder,
ran ``make signoff`` once each, end to end. The flows ran at 4 threads and
each whole sign-off at 8 jobs.

1. Commit e823275 (started 2026-12-23 16:41 UTC, 68 min 38 s, exit status
   2). Both sign-offs passed, and every project check passed but one
   formal job: ``lane_transform`` (the lane's survivor 110) ended as
   ERROR, time-out after 300 s. Run alone on the same RTL its proof took
   230 s, and 406 s with another run on the machine. Commit ec6b6c2 gives
   each formal job 900 s and changes nothing else.
2. Commit ec6b6c2 (started 2026-12-23 18:13 UTC, 70 min 16 s, exit status
   0). Both sign-offs passed and every project check passed; ``lane_transform`` took 113.6 s.

A run of the kit's extra DRC rules on the top, on one core, shared the
machine with the second run (see Not run). Both runs gave the same layout
digests, equal to the project's own build of commit e823275.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 20,217 cells in the lane, 30,731 in the top
   * - lane, floorplan to GDS and views
     - DEF and canonical GDS digest equal to release 1.6's
   * - top, floorplan to GDS and views
     - global route 2,318 tracks over the reserves and 0.1% of the die over
       capacity, within the gate; detailed routing with no violation; the
       routed ECO routed 83 nets again and sized one driver; the margin
       stage sized the resets and added hold buffers; DEF equal to run
       top_25's attempt c
   * - layout digests (``make layout-sums``)
     - written; recorded in ``runs/release_1_7.sums``
   * - hand-off views
     - GDS, LEF, Liberty at three corners, netlist, SPEF at three corners
       and SDC for both levels in ``build/handoff/``
   * - lane, whole sign-off
     - SIGNOFF PASS, 29 checks
   * - top, whole sign-off
     - SIGNOFF PASS, 30 checks
   * - scan shift, 21 chains
     - pass, 16 lane chains of 821 and 822 flops, 4 top chains of 1,736,
       1 of 81; 39 spare flops of the lane and 273 of the whole top (117
       its own) outside the chains; 7 synchronizer first stages off the
       chains
   * - unknown control outputs after reset (RTL, synthesized, layout)
     - pass
   * - accumulate latency, RTL and routed netlists
     - pass, 6 cycles uncontended, 6 to 11 queued
   * - flat timing, both modes, slow and fast corners
     - no negative slack: ``func`` setup +0.253 ns (slow), hold +0.093 ns
       (fast); ``shift`` setup +0.914 ns (slow)
   * - summed IR drop
     - 0.107% on VDD, 0.096% on VSS, against 3%
   * - readout drain, RTL and routed netlists
     - pass, 3,939 and 2,503 cycles
   * - resets, RTL and routed netlists
     - pass, all 11 cases
   * - lane port budgets (``make boundary``)
     - pass, every lane port within its budget in both modes at both
       corners; least margin +0.109 ns (``u_lane0/upd_power[37]``, the
       minimum at the fast corner), the reset +0.407 ns (``u_lane0``, slow
       corner), ``in_sync`` +0.271 ns (slow) and +0.212 ns (fast, minimum)
   * - control unit bench, five start states
     - pass
   * - equivalence of the placed netlists with the RTL
     - both levels equivalent
   * - formal jobs (``make formal``)
     - first run 28 of 29 (``lane_transform`` timed out at 300 s); second
       run 29 of 29 jobs ended as expected
   * - clock gates' enabled shares (``make power-intent``)
     - 280 gates within budget over 88,891 ``clk_core`` cycles
   * - power breakdown (``make power-breakdown``)
     - 14.646 and 72.639 mW, each equal to its report
   * - survivor cases (``make survivor-cases``)
     - 3 of 3 pass
   * - accumulate path unit bench (``make accum``), seeds 1 to 5
     - pass at every seed
   * - spare cells (``make spares``)
     - pass at both levels: 37 clusters and 468 spares in the lane (1.92%,
       farthest register 119.0 um), 114 clusters and 1,404 spares at the
       top (3.10% of 45,358 logic cells, farthest register 126.0 um, 352
       gates and 32 flops within 100 um of the register port's core side)
   * - extra runs (``make bench-extra``) and counters (``make counters``)
     - 7 of 7 pass, and the counters' bench passes

The figures of the list are those of the first run; the second run's
sign-off summary lines, layout digests and check figures (flat timing,
IR sum, lane port budgets, drain, spares, power breakdown, clock gates'
shares, scan chain lengths, accumulate bench counts) are the same.

Sign-off summary lines::

    figures: bench_frame_cycles=652 bench_skipped_windows=0 synth_cells=20217 die_area_um2=1.1671e+06 core_area_um2=1.15e+06 cell_area_um2=4.1429e+05 wire_length_um=9.6856e+05 power_mw=14.646 period_ns=8.51 setup_slack_ns=0.2535 hold_slack_ns=0.035818 timed_endpoints=14144 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS rssi_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_frame_cycles=652 bench_skipped_windows=0 synth_cells=30731 die_area_um2=8.7817e+06 core_area_um2=8.7369e+06 cell_area_um2=8.1241e+05 wire_length_um=5.2783e+06 power_mw=72.639 period_ns=8.51 setup_slack_ns=0.26804 hold_slack_ns=0.093309 timed_endpoints=33986 exceptions=11 excepted_endpoints=2062 max_delays_ns=8.51 clock_register_power_mw=9.4877
    SIGNOFF PASS rssi_mapper: 30 passed; not applicable: frozen, rebuilt, faults, record

The ``record`` check wrote the new figures to ``runs/signoff.csv`` and
compared nothing, as a recording run does. The top's ``mutants`` check
caught 28 of 30 and 16 of 20 (27 of 30 by the design's bench alone, which
binds at a release), the lane's 29 of 30 and 18 of 20: the same mutants
and verdicts as in run release_1_6.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``rssi_lane``
     - ``rssi_mapper``
   * - setup slack, slow corner (``func``)
     - +0.254 ns
     - +0.268 ns
   * - hold slack, fast corner
     - +0.036 ns
     - +0.093 ns (target at least +0.056 ns)
   * - shift setup slack, slow corner
     - +16.276 ns
     - +0.914 ns
   * - die area (goal)
     - 1,167,131 um2 (at most 1,168,000)
     - 8,781,740 um2 (at most 8,785,000)
   * - spare cells and their tie cells
     - 468 and 156
     - 1,404 and 468
   * - power on the workload, typical corner (goal)
     - 14.646 mW (at most 14.70)
     - 72.639 mW (at most 72.8), each lane counted at its own run's figure;
       the top's own clock tree 4.390 mW (at most 4.508) and with its
       flip-flops 9.488 mW (at most 9.61)
   * - static IR drop, worst rail
     - 0.025%
     - 0.082%
   * - clock: latency, skew, port skew, slew (slow corner; slew typical)
     - 1.594 ns, 0.109 ns, 0.052 ns, 61.6 ps
     - 2.514 ns, 0.464 ns, 0.115 ns, 124.8 ps
   * - workload on the routed netlist
     - 652 cycles a frame, 0 skipped
     - 652 cycles a frame, 0 skipped, from four start states

The top's clock distribution (``make clock-tree-top`` on the same layout in
the project's own build, whose DEF is the release's)::

    clock report: buffers 1772: trunk 0, ungated 286, behind gates 1486; 120 gates; 0 antenna diodes left out
    clock report: levels from the port 15 to 19, registers and memories
    clock report: top registers 6947, arrival 2.500 to 3.059 ns, median 2.683, mean 2.713, skew 0.559 ns
    clock report: memories 10, arrival 2.083 to 2.385 ns, mean 2.236, 0.477 ns ahead of the registers
    clock report: lanes' registers mean 2.399 ns; top registers +0.314 ns from them
    clock report: largest slew at a register 217.8 ps
    clock wire: 1893 nets, 297.2 mm; by layer (mm) Metal1 0.0, Metal2 36.2, Metal3 38.8, Metal4 35.3, Metal5 154.6, TopMetal1 32.3

Layout digests of the second run (``runs/release_1_7.sums``)::

    rssi_lane def-sha256 9fd540054d82a4dfaea38193a6784c2b9919f7adb4424021e0b7df29a38b133b
    rssi_lane gds-sha256 7446adeab22f8c6175698ff555b97f4eeb89d01cd017ff7506d919298e9718b8
    rssi_lane gds-canonical 85302334621609d2c6412b222010f0cbf91e6b5ecc18e3fd9f1162b3095066f1
    rssi_mapper def-sha256 332484e3ec0f98f9b3444cb4c3f14c27ead272649246163c27cfd16b98c20a7a
    rssi_mapper gds-sha256 be73b7e9ed2c1d9e9e3e90a7a2b91181312bf181cb22044cd42996827f5b68f6
    rssi_mapper gds-canonical 33a76b8f2bb52c48f6f1a5812d40bd8e53d8345fb9b81c34bd69a890a5d21a31

The first run gave the same DEF and canonical GDS digests; the GDS files'
own SHA-256 differ between builds by their dates.

Not run
-------

* The kit's extra DRC rules on the top in the release runs (the top's
  configuration sets ``[decks] extra_rules = false``); the lane's sign-off
  ran them. A run of their own on this top (``signoff run
  signoff/rssi_mapper_extra_rules.toml --only drc -j 1`` with its own output
  folder), started at 17:48 UTC beside the second release run, had not
  ended about 195 minutes after its start, when this record was written;
  its DRC process had run 3 h on one core and held 25.6 GB, and was then
  stopped. A
  first attempt at 16:41 was stopped after 20 minutes, at 14 GB, to keep
  memory for the first release run.
* The metal-only ECO stage on release 1.7's top: no edit list names its
  cells.
* ``signoff run --release`` was not run; it leaves the extra bench out of
  the mutant and coverage checks.
