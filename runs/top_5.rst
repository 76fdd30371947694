Top run top_5: lane channels closed, receive channel open under the coefficient store
=====================================================================================

Change
------

From run top_4: hard placement blockages over the three 36 um lane channels,
and the 35% cap in the receive channel only under the banks (x 1,167 to
2,747 um and 3,183 to 4,761 um), not under the coefficient store.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run top_1
     - run top_5
   * - setup WNS and TNS before repair
     - -6.810 ns, -6,561.7 ns
     - -0.364 ns, -0.8 ns
   * - setup WNS after repair
     - no repair
     - +0.568 ns
   * - hold WNS (ideal clocks)
     - -0.619 ns
     - -0.618 ns
   * - overflow, reserve 0.5 on Metal3
     - 7,056 tracks
     - 2,124 tracks, 0.1% of the die above capacity, tightest 122%
   * - overflow, reserve 0.35 on Metal3
     -
     - 443 tracks, no area above capacity, tightest 107%

Diagnosis
---------

What is left is horizontal in the crossbar channel (the E1 outputs that run
to all eight transit registers, ``transit_power_q``, the banks' ``power_q``)
and vertical at the pin edge of the south banks and the coefficient store.
Vertical use is low in the channel, and Metal3, the channel's main horizontal
layer, is held back by half; 0.35 leaves the same placement with 443 tracks
over and no area above capacity.

``signoff run signoff/rssi_mapper.toml --early`` on this placement gave
SIGNOFF PARTIAL (lock, exceptions, constrained and sdc passed).
