Run top_25: the top of the mended refill, and the congestion at global route
=============================================================================

The top was built again with the RTL of run rtl_1_7 (five flip-flops more
in ``rssi_gate_time``; the top's four ``clk_core`` chains now hold 1,736
flip-flops each). The lane is unchanged: its rebuild gave release 1.6's DEF
digest (``9fd54005...``). Each attempt ran ``make handoff`` at four threads
and was judged at placement and global route; only the last went on to
detailed routing.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - flow
     - placement
     - clock tree stage's repair
     - global route
   * - a
     - release 1.6's
     - 493 tracks over the reserves; wire 4,919 mm (release 1.6: 4,774),
       399 mm of it scan hops (336)
     - from -3.038 ns on 941 ends; 478 buffers removed, 1,421 inserted
     - 3,956 tracks, 0.5% of the die over capacity, setup +0.111 ns: the
       gate stops it
   * - b
     - a, with the top's chains on a Hilbert curve
     - 371 tracks; wire 4,884 mm, 344 mm of scan hops
     - 756 removed, 2,027 inserted; 1.15 ns short on paths from
       ``scan_en``
     - 3,560 tracks, 0.2%, setup -0.037 ns: the gate stops it
   * - c
     - b, with no setup from ``scan_en`` in the flow's SDC mode and the
       clock power recovery mended
     - 285 tracks; wire 4,549 mm, 343 mm of scan hops; setup +0.574 ns
     - from -2.703 ns on 631 ends to +0.037 ns; 499 removed, 514 inserted
     - 2,318 tracks, 0.1%, setup -0.224 ns on three ends (register to
       memory data in banks 7 and 0), hold +0.103 ns: the gate passes

In attempts a and b the global route overflowed in the crossbar channel
over banks 4 to 7 (x = 3,250 to 4,250 um, y = 1,000 to 1,300 um), mostly
horizontally, in the same places as release 1.6's 2,492 tracks but about
1.8 times as much. The wire was longer from placement on. Two causes were
found in the logs and the placed netlist:

- The flow's SDC mode leaves ``scan_en`` free for hold repair, and with it
  the setup of every path from the port at the west edge to the scan
  enables across the 5.9 mm die at the core period. The clock tree stage's
  repair spent over a thousand buffers on those paths and left them short;
  sign-off times them at the tester's rate in shift mode. The flow's mode
  now sets no setup from ``scan_en``; hold repair on those paths stays.
- The top's chains were serpentines over vertical strips 1,480 um wide,
  stitched after the first placement, whose rows run the strip's width.
  They now follow a Hilbert curve over each strip (``SCAN_ORDER =
  hilbert``), which keeps hops short in both directions. The placement that
  follows the stitch moves flops, so the hops shrank by 14% only.

Attempt c first stopped in the clock power recovery: the tree builder's
tree of that placement drives a branch of ``u_readout.u_db_gate`` through an
inverter, and the recovery read only rising arrivals
(``clkbuf_3_0__f__00875_/A``: no rising arrival, falling at 1.974 ns). It
now takes the edge that the clock's rising edge launches. It took 51 steps
down over 64 leaf buffers and 62 over 61 branch buffers (release 1.6: 821
over 1,188 and 139 over 367).

Attempt c, routed
-----------------

Detailed routing cleared every violation in 13 iterations (4,845 at the
first). The routed ECO found -0.526 ns on extracted wires, routed 83 nets
again and reached +0.188 ns against its margin of 0.25 ns, and +0.208 ns
after the capacitance round (one driver sized). The margin stage sized the
lanes' resets (``u_lane0`` +0.497, ``u_lane3`` +0.391 ns before) and added
hold buffers for 22 ends under 0.1 ns.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - note
   * - placement
     - +0.574
     - 
     - flow's estimate, ideal clocks
   * - clock tree
     - +0.085
     - +0.221
     - propagated clocks, estimated wires
   * - global route
     - -0.224
     - +0.103
     - 2,318 tracks over the reserves, 0.1% over capacity
   * - routed ECO
     - +0.208
     - +0.111
     - extracted wires
   * - final
     - +0.201
     - +0.105
     - extracted wires, the project's report

Sign-off's timing and power on this layout (``--only parasitics, slack,
clocks, electrical, power, goals``; ``goals`` fails there for the figures
of the checks left out)::

    figures: power_mw=14.054 period_ns=8.51 setup_slack_ns=0.26804 hold_slack_ns=0.093309 clock_register_power_mw=9.4877

Clock power 4.390 mW (goal 4.508), clock and flip-flops 9.488 mW (goal
9.61), skew 0.464 ns. With each lane at 14.646 mW the mapper takes 72.638
mW against 72.8 mW.

The whole sign-off of this layout is run release_1_7.
