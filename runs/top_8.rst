Top run top_8: the configuration of run top_5, through detailed routing and GDS
===============================================================================

Change
------

The floorplan and placement of run top_5 (the same database again, by the
stage checksums), with a reserve of 0.35 on Metal3 in global routing, and on
through the clock tree, global and detailed routing, fill and the GDS merge
with the lane's routed GDS. Each stage's DEF is in ``build/rssi_mapper``.

Figures
-------

Setup and hold at the slow corner in the functional mode; before the tree
with ideal clocks and estimated wires, at global route with its wires. Area
counts standard cells and memories, not the lanes.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, TNS
     - hold WNS
     - overflow, violations
     - area
   * - placement before repair
     - -0.364 ns, -0.809 ns
     - -0.613 ns
     -
     -
   * - placement after repair
     - +0.568 ns, 0
     - -0.618 ns
     - 443 tracks
     - 2,090,723 um2
   * - clock tree
     - +0.502 ns, 0
     - +0.199 ns
     -
     - 2,108,091 um2
   * - global route
     - +0.391 ns, 0
     - +0.085 ns
     - 511 tracks
     - 2,133,048 um2
   * - detailed route
     -
     -
     - 0 violations, 0 antenna
     - 2,133,173 um2

``signoff run signoff/rssi_mapper.toml --only timing`` on the final DEF
(extracted, both modes, three corners): setup slack +0.083 ns, hold slack
+0.060 ns, clocks, electrical, sdc, constrained and exceptions passed.

Placement by unit
-----------------

Worst setup slack after placement repair, ideal clocks::

   u_bank6    +0.568  u_bank6.u_mem.u_mem -> u_bank6.rdata_q[49]
   u_bank7    +0.624  u_bank7.u_mem.u_mem -> u_bank7.rdata_q[37]
   u_ctx      +0.715  u_ctx.u_memory.u_mem -> u_ctx.read_data[53]
   u_readout  +0.733  u_readout.log_lg_q[15] -> u_readout.db_difference_q[34]
   u_gate     +0.863  u_gate.u_phase.b_units[3] -> u_gate.u_phase.c_units[1]
   u_xbar     +1.766  u_xbar.g_lane[1].u_lane.receive_pair_q[1] -> u_xbar.transit_tag_cell_q[17]

Clock tree
----------

The tree of ``clk_core`` has 2,033 buffers over 6,943 sinks. The registers'
mean arrival is 2.588 ns at the slow corner. The memories' clock pins arrive
at 2.122 to 2.180 ns, 0.41 to 0.47 ns ahead (target 0.4 ns; seven memories
took one to four delay buffers, the coefficient store moved two levels up the
tree). The lanes' clock pins arrive at 1.106 to 1.230 ns, balanced by the tree
builder against the clock-tree path in the lane's view, written from the
routed lane (1.05 ns early, 1.48 ns late at the sharpest slew): the lanes'
registers see the clock between 0.43 ns before and 0.12 ns after the top's
register mean. The clock tree stage added 410 hold buffers.

Global route
------------

The overflow of 511 tracks lies on 412 gcell edges over the reserves, each
with free tracks; no area is above capacity and the tightest is 111%, at the
pin edge of bank 3. 550 antenna diodes stand at the lanes' pins before global
routing.

::

   region                       tracks  units on the overflowing edges
   south bank row                  352  u_coef 179, u_bank3 25
   crossbar channel                 65  u_bank6 39, u_gate 25, u_xbar 25
   north bank row                   50  u_bank4 25, u_bank2 6
   receive channel                  41  u_coef 54
