Top run top_2: E1 regions, placement repair and a region for the gate
=====================================================================

Change
------

From run top_1: each lane's E1 registers in a 300 x 60 um region at the
south edge of the crossbar channel above its update pins, timing-driven
global placement, setup repair after detailed placement, and an inclusive
region for ``u_gate`` over the west end of the band (x 10 to 1,157 um, y 868
to 1,414 um).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run top_1
     - run top_2
   * - setup WNS and TNS before repair
     - -6.810 ns, -6,561.7 ns
     - -7.268 ns, -62.7 ns
   * - setup WNS and TNS after repair
     - no repair
     - +0.678 ns, 0
   * - overflow
     - 7,056 tracks
     - 167,426 tracks, 11.3% of the die above capacity

Diagnosis
---------

The region holds only the gate's named registers, since the netlist is flat
and the gate's logic cells carry no hierarchical name. The registers were
packed into the region far above the target density (961% of capacity in the
tightest area), and their logic stayed in the crossbar channel, so every
register's fan-in and fan-out ran from the west end to the channel and over
the lanes.

Fix
---

Run top_3 drops the gate's region. In its place the gate's decision tables
(the ``u_gate.u_decide`` registers and the logic up to six cells ahead of
them, 10,288 instances) get two empty sites on each side in global placement,
so that they spread where they lie.
