Run release_1_2: make signoff from a clean checkout
===================================================

Run
---

A fresh clone of commit 7b8fae2, with ``build/`` an empty folder, ran ``make
signoff`` once, end to end (started 2026-12-21 12:40 UTC, 108 min 39 s, 403 min of
CPU on 15 cores). The flows ran at 4 threads and each whole sign-off at 8
jobs. A first run of the same kind, on commit cb7696f (started 11:43 UTC),
built the same layouts and stopped at the top's sign-off, which failed one
item of its ``sdc`` check: the bound of one shift period (40 ns) that the
constraints then set on the reset ports in ``shift`` broke the
specification's longest max delay of 8.51 ns. Commit 7b8fae2 holds the reset
ports inactive in ``shift`` instead (run top_17), which leaves the layout
unchanged.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 20,326 cells in the lane, 30,505 in the top
   * - lane, floorplan to GDS and views
     - sign-off figures equal to release 1.1's to the last digit (release
       1.1's DEF was not at hand to compare)
   * - top, floorplan to GDS and views
     - DEF identical to that of the last trial of run top_17: 168 tracks of
       overflow at placement, 1,851 clock tree buffers, 2,141 tracks at the
       end of global route (no edge without a free track), 0 violations
       after detailed routing; the ECO stage routed 2 nets again after its
       setup repair
   * - hand-off views
     - GDS, LEF, Liberty at three corners, netlist, SPEF at three corners
       and SDC for both levels in ``build/handoff/``
   * - lane, whole sign-off
     - SIGNOFF PASS, 29 checks
   * - top, whole sign-off
     - SIGNOFF PASS, 30 checks
   * - scan shift, 21 chains
     - pass, 16 lane chains of 818 and 819 flops, 4 top chains of 1,734, 1
       of 80
   * - unknown control outputs after reset (RTL, synthesized, layout)
     - pass
   * - accumulate latency, RTL and routed netlists
     - pass, 6 cycles uncontended for all 32 lane and bank pairs, 6 to 11
       queued (65,356 writes, 16,339 at each latency)
   * - flat timing, both modes, slow and fast corners
     - no negative slack: ``func`` setup +0.254 ns (slow), hold +0.037 ns
       (fast)
   * - summed IR drop
     - 0.099% on VDD, 0.107% on VSS, against 3%
   * - readout drain, RTL and routed netlists
     - pass, 3,939 and 2,503 cycles
   * - resets, RTL and routed netlists
     - pass, all 11 cases
   * - lane port budgets (``make boundary``)
     - pass, every lane port within its budget in both modes at both
       corners; least margin +0.039 ns (the pair updates' minimum, fast
       corner)
   * - control unit bench, five start states
     - pass
   * - equivalence of the placed netlists with the RTL
     - both levels equivalent
   * - formal jobs (``make formal``)
     - 27 of 27 jobs ended as expected
   * - clock gates' enabled shares (``make power-intent``)
     - 280 gates within budget over 88,891 ``clk_core`` cycles
   * - power breakdown (``make power-breakdown``)
     - 14.651 and 72.798 mW, each equal to its report; the top's clock tree
       4.508 mW (4.259 in buffers, 0.249 in the 120 gates), and of its
       flip-flops ``u_coef`` 1.99 mW and ``u_gate`` 1.02 mW lead
   * - survivor cases (``make survivor-cases``)
     - 3 of 3 pass

Sign-off summary lines::

    SIGNOFF PASS rssi_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rssi_mapper: 30 passed; not applicable: frozen, rebuilt, faults, record

``make signoff`` ended with exit status 0. The ``record`` check wrote
the new figures to ``runs/signoff.csv`` and compared nothing, as a recording
run does.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``rssi_lane``
     - ``rssi_mapper``
   * - setup slack, slow corner (``func``)
     - +0.532 ns
     - +0.254 ns
   * - hold slack, fast corner
     - +0.043 ns
     - +0.037 ns
   * - setup slack, ``shift``, slow corner
     - +16.439 ns
     - +3.807 ns
   * - die area (goal)
     - 1,167,131 um2 (at most 1,168,000)
     - 8,781,740 um2 (at most 8,785,000)
   * - synthesized cells; cells without buffers and ties
     - 20,326; 19,648
     - 30,505; 28,999 (107,591 in all levels)
   * - power on the workload, typical corner (goal)
     - 14.651 mW (at most 14.651)
     - 72.798 mW (at most 90), each lane counted at its own run's figure;
       the top's own clock tree and flip-flops 9.608 mW (at most 24.6)
   * - static IR drop, VDD
     - 0.028%
     - 0.079%
   * - clock: latency, skew, port skew, slew (slow corner; slew typical)
     - 1.462 ns, 0.125 ns, 0.062 ns, 61.9 ps
     - 3.112 ns, 0.670 ns, 0.312 ns, 73.9 ps
   * - mutants caught, all and control (default seed)
     - 29 of 30, 19 of 20
     - 27 of 30, 16 of 20
   * - workload on the routed netlist
     - 652 cycles a frame, 0 skipped
     - 652 cycles a frame, 0 skipped, from four start states
   * - exceptions, excepted endpoints
     - 2, 0
     - 11, 2,056

The top's power on the workload, 72.798 mW, is 35.3% below release 1.1's
112.497 mW, and its own clock tree and flip-flops take 9.608 mW against
49.224 mW. The lane is unchanged, and its figures equal release 1.1's.

Global route of the top, tracks over the router's reserves by region after
each pass (``scripts/check_top_congestion.py`` on each pass's congestion
report; the last pass has no report of its own and is given in total):

.. list-table::
   :header-rows: 1

   * - pass
     - total
     - crossbar channel
     - south bank row
     - north bank row
     - receive channel
     - row and channel ends
   * - first route
     - 2,016
     - 999
     - 755
     - 151
     - 103
     - 8
   * - after design repair
     - 2,071
     - 1,041
     - 793
     - 124
     - 103
     - 10
   * - after timing repair
     - 2,181
     - 1,127
     - 793
     - 138
     - 108
     - 15
   * - after power recovery
     - 2,191
     - 1,011
     - 897
     - 130
     - 96
     - 7
   * - after the lane feeds' sizing (final)
     - 2,141
     -
     -
     -
     -
     -

The congestion gate read the final pass, 2,141 tracks against its 2,500;
the first run, on commit cb7696f, had read the first route's 2,016, as the
gate's script then did.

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
     - +0.254 ns
     - +0.108 ns
   * - func
     - fast
     - +2.795 ns
     - +0.037 ns
   * - shift
     - slow
     - +3.807 ns
     - +0.108 ns
   * - shift
     - fast
     - +6.851 ns
     - +0.037 ns

The kit's extra DRC rules ran once on the top's GDS of the last trial of run
top_17, whose records equal this run's GDS except for the stream's dates
(``signoff/rssi_mapper_extra_rules.toml``, ``--only drc``, started 10:34
UTC, 3 h 22 min). The kit's own decks found no marker. The extra deck ran
flat on one core, reached 26 GB, and had not finished after its time-out of
180 minutes, so that check ended as an error and gives no markers. The
configuration now allows ten times each base time-out, and the extra rules
stay open.

The layouts are those that ``make`` builds from this commit. The layout
picture of the top, ``doc/images/rssi_mapper.png``, is drawn from this run's
routed top; that of the lane is release 1.1's, whose lane this run rebuilt
with the same sign-off figures.
