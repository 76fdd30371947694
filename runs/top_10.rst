Top run top_10: a region at the west end for the gate's tables with their logic (not kept)
==========================================================================================

Change
------

From run top_9: an inclusive region over the west end of the band (x 10 to
1,157 um, y 868 to 1,418 um) for the ``u_gate.u_decide`` registers and the
logic up to six cells ahead of them (10,708 instances, found through the
netlist since the logic cells carry no unit name), with the same two sites
of padding.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run top_9
     - run top_10
   * - setup WNS before and after repair
     - -1.636 ns, +0.510 ns
     - -2.828 ns, -1.617 ns
   * - overflow
     - 6,664 tracks, 1.6% of the die above capacity
     - 24,667 tracks, 5.6% of the die above capacity

Diagnosis
---------

With their logic in the region, the tables no longer lay apart from it as in
run top_2, but the rest of the gate and the tables' loads stayed in the
crossbar channel, and the traffic between them overflowed the channel's west
mouth (3,326 tracks), both bank rows' west ends and the channel itself
(11,213 tracks). The tables' outputs reach the crossbar and the banks too
widely for the west end.

Fix
---

Not kept; the configuration is back at run top_9's.
