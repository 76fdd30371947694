Top run top_6: coefficient broadcast regions (not kept)
=======================================================

Change
------

From run top_5: both broadcast stages of each lane's coefficient word
(``u_coef.near_data`` and ``coef_data``, bits 32L to 32L + 31) in a 400 um
region of the receive channel at the lane's coefficient pins, with the cap
lifted there; Metal3 reserve 0.35.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run top_5 (reserve 0.35)
     - run top_6
   * - setup WNS before and after repair
     - -0.364 ns, +0.568 ns
     - -1.419 ns, +0.599 ns
   * - overflow
     - 443 tracks
     - 4,973 tracks, 1.5% of the die above capacity
   * - crossbar channel, south row
     - 59, 333
     - 2,971, 1,565

Diagnosis
---------

The coefficient nets over the south row fell, but the gate's decision tables
moved back into the middle of the crossbar channel and the channel filled
to the target density along its whole length. The regions changed the
placement of unrelated logic more than they saved.

Fix
---

Not kept. Run top_7 tries instead whether the channel's crowding is density
spill.
