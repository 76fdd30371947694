Run rebuild_1_5: release 1.5's layout rebuilt on a new machine
=================================================================

What was run
------------

``make handoff`` from commit 6bcc7ff (tag ``v1.5``) in a checkout on a
machine whose build folder started empty, at the fixed thread count of the
Makefile, followed by ``make layout-sums
LAYOUT_SUMS_EXPECT=runs/release_1_5.sums``. The sign-off and ``make checks``
were not run on this build.

Result
------

.. list-table::
   :header-rows: 1

   * - level
     - final DEF SHA-256
     - canonical GDS digest
     - against release 1.5
   * - ``rssi_lane``
     - 57c38dc3…c13f1f
     - 6d379251…626c41
     - both equal
   * - ``rssi_mapper``
     - e31946d3…056381
     - 1e3845bd…bbd3
     - both equal

The GDS files' own SHA-256 differ from release 1.5's, as the stream's
timestamps differ; ``scripts/layout_sums.py`` notes them and compares the
canonical digest. The routed ECO of the top rerouted 33 nets and read
+0.263 ns of setup and +0.192 ns of hold at the slow corner on extracted
wires, as in release 1.5.

The layout that a metal-only change starts from can therefore be rebuilt
from the release commit and shown equal to release 1.5's.
