Top run top_4: density cap in the receive channel
=================================================

Change
------

From run top_3: a partial placement blockage of 35% over the receive channel
along the whole south bank row (x 1,167 to 4,761 um).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run top_3
     - run top_4
   * - setup WNS and TNS before repair
     - -1.155 ns, -14.8 ns
     - -0.809 ns, -1.6 ns
   * - setup WNS after repair
     - +0.631 ns
     - +0.308 ns
   * - overflow
     - 3,999 tracks
     - 4,858 tracks
   * - over the lanes, crossbar channel, south row, receive channel
     - 1, 661, 1,695, 1,586
     - 1,895, 1,616, 1,088, 214

Diagnosis
---------

The receive channel cleared, but the coefficient store's logic, which the cap
also pushed out, went up into the crossbar channel (its read data then
crossed the store twice) and down into the 36 um lane channel between lanes
1 and 2 below the store, where the tightest area reached 801% of capacity.

Fix
---

Run top_5 puts hard placement blockages over the three lane channels, which
per the floorplan carry only supply straps and routes, and lifts the cap
under the coefficient store, whose pins face the lanes.
