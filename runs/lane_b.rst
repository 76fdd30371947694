Lane run lane_b: routing tracks on the cells' grid, routed to the final layout
==============================================================================

Change
------

Run lane_a kept the platform's routing tracks, whose Metal2 to Metal5
pitches miss the standard cells' grid. Run lane_b makes the tracks at the
cells' pitches (0.48 um across and 0.42 um up on Metal1 to Metal5,
``flow/rssi_lane/tracks.tcl``), holds back 0.3 of each routing layer in
global routing (``flow/rssi_lane/fastroute.tcl``), and places fill cells
without decap cells. Since the tracks are made in the floorplan and the pins
are placed on them, the lane was floorplanned, placed and given its clock tree
again from the same synthesized netlist.

Each stage of run lane_b gave the same database on every later call of the
flow, by the checksums that the flow prints, so the DEF of each stage belongs
to the final layout.

Figures
-------

Setup slack is at the slow corner in the functional mode; hold slack is the
worst of the corners that the stage's timing loads. Area counts cells and
memories.

.. list-table::
   :header-rows: 1

   * - stage
     - run lane_a
     - run lane_b
   * - placement, setup WNS and TNS (ideal clocks)
     - -0.313 ns, -2.252 ns
     - -0.321 ns, -2.334 ns
   * - clock tree, setup and hold WNS
     - +1.094 ns, +0.214 ns
     - +0.918 ns, +0.236 ns
   * - memory clock ahead of the registers' mean
     - 0.438 ns
     - 0.334 ns
   * - global route, setup and hold WNS (slow and fast corner)
     - not routed
     - +1.11 ns, +0.10 ns
   * - global route overflow
     - not routed
     - 0
   * - detailed route, router violations
     - not routed
     - 0
   * - area
     - 657,300 um2 at the clock tree
     - 654,056 um2 routed

Global route
------------

The layout was judged at global route before detailed routing. The first
routes overflowed by 353 tracks on 230 gcell edges, and the congestion
iterations cleared them (8 tracks on 8 edges after the first extra iteration,
none in the final report). The busiest layer was Metal4 at 23% of its
capacity. Repair at this stage added 202 buffers for slew and capacitance,
resized 312 cells, and added 13 hold buffers for 22 hold endpoints. The setup
slack then read +1.11 ns at the slow corner and the hold slack +0.10 ns at
the fast corner, with no slew, capacitance or fanout violation, so the run
went on to detailed routing.

Detailed route and antennas
---------------------------

The router began with 139 violations, had 3 after its first optimisation
pass and none after the second. Antenna repair found 31 nets over the ratio,
inserted 18 jumpers and 13 diodes, and left no net or pin violation. Fill
cells (43,046 of ``sg13g2_fill_1`` to ``sg13g2_fill_8``) were placed after
routing.

Routed timing
-------------

Each corner was timed in a session of its own, in the functional mode, from
parasitics extracted by the kit's rules (``make final-lane``).

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS
     - hold WNS
   * - slow_1p08V_125C
     - +1.115 ns
     - +0.238 ns
   * - typ_1p20V_25C
     - +2.508 ns
     - +0.136 ns
   * - fast_1p32V_m40C
     - +3.021 ns
     - +0.072 ns

The GDS streamed from the final DEF holds all 212,396 vias of the DEF's
routing (``flow/common/gds_vias.py``).
Streamed from a copy of the DEF in another folder, whose technology file
then misses the LEFs, the GDS kept only 33,320 vias, and the same check
failed on the Via3 and Via4 kinds.

The picture ``doc/images/rssi_lane.png`` shows the final layout of run lane_b
(``make routed-image-lane``).
