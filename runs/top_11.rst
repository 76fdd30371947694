Top run top_11: a crossbar channel sized by its contents
========================================================

Change
------

From run top_9: ``flow/floorplan_top.py`` sizes the crossbar channel from
what it holds, in place of the height that was left between the bank rows
once the north band was sized by area. The channel gets the rows for the
cells of the crossbar, the banks' registers and the gate's decision tables at
the placement density of 0.60, and on top of them the horizontal tracks of
the lanes' broadcast words, which run the channel's whole length to the
transit registers of all eight banks. The logic of those units is taken by
their share of the registers (4,376 of 7,016), since the netlist is flat and
its logic cells carry no unit name. The tracks are those of Metal3 and Metal5
at the global router's reserves (0.35 and 0.15), 3.57 a micron.

.. list-table::
   :header-rows: 1

   * - figure
     - run top_9
     - run top_11
   * - channel rows for the cells
     -
     - 231.5 um
   * - channel tracks for 284 broadcast bits
     -
     - 79.5 um
   * - crossbar channel as built
     - 245.88 um
     - 313.92 um
   * - outline
     - 5,928.48 x 1,500.66 um
     - 5,928.48 x 1,568.70 um
   * - utilization outside the lanes
     - 53.4%
     - 48.5%

All other settings are those of run top_9, with its netlist. The lane's views
were still those of the lane routed before the RTL change; run top_12 repeats
this run on the rebuilt lane.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, TNS
     - hold WNS
     - overflow
     - area
   * - placement before repair
     - +0.235 ns, 0
     - -0.591 ns
     -
     -
   * - placement after repair
     - +0.594 ns, 0
     - -0.583 ns
     - 222 tracks, tightest 110%
     - 2,088,418 um2
   * - clock tree
     - +0.100 ns, 0
     - +0.221 ns
     -
     - 2,107,716 um2
   * - global route
     - +0.168 ns, 0
     - +0.102 ns
     - 214 tracks, tightest 101%
     - 2,125,089 um2

Area counts standard cells and memories, not the lanes.

::

   region                            gcells  tracks  units on the overflowing edges
   south bank row                       102     138  u_coef 60, u_bank3 12, u_xbar 8
   crossbar channel                      47      48  u_gate 105, u_bank0 42, u_bank1 12
   receive channel                        5      17  u_coef 6, u_xbar 1
   north bank row                        11      11  u_gate 7, u_bank3 3

Diagnosis
---------

In run top_9 the horizontal overflow of the channel (7,699 tracks) lay along
its whole length, 1,600 tracks of it in the east half, where the gate's tables
were not. The channel's 246 um gave about 880 horizontal tracks at the
reserves, and the lanes' broadcast words alone take 284 of them across every
cut between the first and the last bank column, besides the gate's and the
banks' own wiring. Where the tables landed only decided how far above
capacity the channel went: in run top_9 they pushed the banks' registers of
columns 0 and 1 east, away from their memories (a tenth of the ``u_bank0``
registers lay east of x 4,704 um, over 2,700 um from their memory).

With the channel sized by its contents, the gate's tables landed in the
middle of the west half again (median x 1,856 um, as in run top_9), and the
channel carried them: 48 tracks over the reserves, no area above capacity.
The overflow that is left lies over the reserves on edges with free tracks,
eight edges short of tracks as in run top_8, mostly at the pin edge of the
south bank row under the coefficient store.

Detailed routing of this database (after the lane's views had been rewritten
during the run) finished with no violation, which shows the targets
``route-top``, ``final-top``, ``gds-top`` and ``routed-image-top`` working.
The deciding run for sign-off is run top_12.
