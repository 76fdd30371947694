Top run top_7: lower density and the route reserves in placement (not kept)
===========================================================================

Change
------

From run top_6: placement density 0.50 in place of 0.60, and the global
router's layers and reserves set in the global placement session, whose
routability mode otherwise judges congestion against all layers with no
reserve.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run top_6
     - run top_7
   * - setup WNS before and after repair
     - -1.419 ns, +0.599 ns
     - -1.419 ns, +0.464 ns
   * - overflow
     - 4,973 tracks
     - 4,782 tracks, 1.2% of the die above capacity

Diagnosis
---------

The crossbar channel held the same logic at the lower density, so what sits
there is held by its connections to the banks, not pushed there by density.
The placer's routability mode found nothing to swell with the reserves set.

Fix
---

Neither is kept. Run top_8 goes back to the configuration of run top_5 with
the Metal3 reserve at 0.35.
