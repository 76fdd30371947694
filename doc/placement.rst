Bank and crossbar placement
===========================

The accumulate path carries each lane's pair updates to the eight
accumulator banks in the top's north band. Its budget is six register edges
from the lane's output register to the bank macro's write ("RSSI/RSRQ
interference mapper", section Accumulate pipeline). The placement decides
where each of those edges sits and how far each one must reach.

Arrangement
-----------

The banks stand in two facing rows around the crossbar channel, centred on
the strip, four columns of two. Bank ``2k`` is in the north row and bank
``2k + 1`` in the south row of column ``k``, counted from the west. Lane
``L`` sends pair ``p`` to bank ``(p + 2L) mod 8``, so at every pair slot the
four lanes write one bank in each column, alternating between the rows, and
no column carries two lanes' traffic in one slot.

All signal pins of the kit's 512x64, 512x32 and 64x64 memories are on Metal2
along the macro's bottom edge. The north row is therefore placed R0 and the
south row MX, so that both rows face the crossbar channel with their pins,
and their pinless sides abut the north edge or the receive channel. The
coefficient store sits in the middle of the south row, R0, with its pins
facing the lanes, and the north row leaves the same gap above it for the
clock and reset entry at the north midpoint. Memories side by side are 10 um
apart, and each pin edge has a 4 um keep-out in front of it.

The update pins of lanes 1 and 2 lie under the coefficient store. The gaps
on either side of the store are 40 um wide and free of cells, and carry
those lanes' update routes up to the crossbar channel. The top is the
specification's 4:1 strip, 5,926.56 x 1,481.76 um, so the crossbar channel
is what the two bank rows leave of the north band. It is 237.06 um between
the rows, with a receive channel of 30.24 um under the south row.

Edges of the accumulate path
----------------------------

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - placed
   * - E0
     - lane output register
     - inside the lane, at its north edge over the logic column
   * - E1
     - receive register
     - a 300 x 60 um region at the south edge of the crossbar channel, above
       the lane's update pins
   * - E2
     - transit register
     - in the crossbar channel, at the bank column
   * - E3
     - bank request register
     - at the bank's control pins
   * - E5
     - registered read data
     - at the bank's data pins

The E1 registers were first placed in the receive channel below the south
row. Their 176 outputs per lane fan out to all eight banks, and the only way
from the receive channel to the crossbar channel over the south row is on
TopMetal1 or through the 10 um gaps between memories, which overflowed at
global route. Moving E1 into regions at the south edge of the crossbar
channel, above each lane's update pins, leaves one 44-bit crossing per lane
over the south row and puts the fan-out inside the channel.

Lane feeds
----------

Release 1.1 adds, in the receive channel above each lane, a region of
480 x 18.9 um centred on the lane's coefficient pins. It holds the lane's
second coefficient broadcast stage (32 data registers and the step flag),
its ``lane_active`` register from ``u_csr``, and the registers that take the
lane's status outputs where they arrive (``u_coef``'s ready and sync flags,
the overrun flags of ``u_gate`` and ``u_csr``). The routes from these
registers on to the sequencer, the gate and the register port at the strip's
ends have a whole cycle. The receive channel's partial blockage leaves these
regions open. After global placement the flow puts the lanes' ``rst_n`` pins
on a reset branch of their own, from a buffer at the strip's centre, gives
each status output a delay cell beside its pin, and puts the other loads of
each broadcast register's output behind a buffer beside it. At the end of
global route, after the router's repairs, those registers and the weak
buffers on their routes to the lane take the stronger size, so that detailed
routing sees them at their final size. Release 1.2 also moves each of the
top's clock gates, after global placement, to the median of its registers,
and legalization places it beside them. "Integration notes", section Lane port budgets, gives the
budgets that these serve and the check against them.

Distances
---------

The distances are Manhattan lengths from a lane's update pin column to the
farthest pin of a bank, and from the coefficient store's pins to a lane's
coefficient pins, in the floorplan of run top_14.

.. list-table::
   :header-rows: 1

   * - lane
     - farthest bank
     - coefficient store
   * - 0
     - 3,915.2 um
     - 2,168.1 um
   * - 1
     - 2,429.6 um
     - 682.5 um
   * - 2
     - 2,428.9 um
     - 682.1 um
   * - 3
     - 3,914.5 um
     - 2,167.7 um

Lanes 2 and 3 are mirrored (MY), so the figures are symmetric about the
strip's centre within a micrometre, and the coefficient broadcast, which
passes the same number of register stages to every lane, is as far from lane
0 as from lane 3. The longest route, 3.9 mm, is split by E1 and E2 into
three register-to-register spans.

Read-data return
----------------

Each bank returns its registered read data to the readout's capture
register, which takes the OR of the eight banks' words in one cycle. The
capture registers are placed where the read data meet, in the gap of the
north row above the coefficient store (mean x 3,084 um), while the readout's
output buffer sits at the east end near the result ports (mean x 5,585 um).
In runs top_12 and top_13 the capture stage was at the east end, and its
path from the west column was the top's worst (+0.056 ns at sign-off).

Slack
-----

The table gives the worst setup slack at the slow corner for each span, from
the flow's routed timing of run top_14 with the wires extracted as sign-off
extracts them.

.. list-table::
   :header-rows: 1

   * - span
     - worst path
     - slack
   * - E1 to E2
     - ``u_xbar.g_lane[2].u_lane.receive_pair_q[5]`` to ``u_xbar.transit_tag_cell_q[24]``
     - +0.064 ns
   * - E2 to E3
     - ``u_xbar.transit_tag_valid_q[21]`` to ``u_bank5.power_q[30]``
     - +2.845 ns
   * - E3 to the memory
     - ``u_bank4.power_q[27]`` to ``u_bank4.u_mem.u_mem``
     - +0.686 ns
   * - the memory to E5
     - ``u_bank7.u_mem.u_mem`` to ``u_bank7.rdata_q[17]``
     - +0.646 ns
   * - read-data return
     - ``u_bank0.rd_data_valid_q`` to ``u_readout.capture_data_q[60]``
     - +0.069 ns

Sign-off timed the same layout at +0.059 ns on the E1-to-E2 path and
+0.127 ns on the read-data return (run top_14). The layout of release 1.1
(run top_16) was not broken down by span; its worst path at sign-off, at
+0.176 ns, runs from the synchronized core reset to a register of the gate
that the reset clears synchronously, so every span above has at least that
slack there. The lanes' update outputs to
E1 cross the lane's boundary, and their slack against the lane's port budget
is given in "RSSI/RSRQ interference mapper", section Port budgets.
