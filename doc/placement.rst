Bank and crossbar placement
===========================

The accumulate path carries each lane's pair updates to the eight
accumulator banks in the top's north band. Its budget is six register edges
from the lane's output register to the bank macro's write (section
Accumulate path of "RSSI/RSRQ interference mapper"), so the placement
decides which of those edges sit where, and how far each one must reach.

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

Distances
---------

The distances are Manhattan lengths from a lane's update pin column to the
farthest pin of a bank, and from the coefficient store's pins to a lane's
coefficient pins, in the routed top of run top_8.

.. list-table::
   :header-rows: 1

   * - lane
     - farthest bank
     - coefficient store
   * - 0
     - 3,914.6 um
     - 2,180.4 um
   * - 1
     - 2,428.6 um
     - 694.3 um
   * - 2
     - 2,427.4 um
     - 692.9 um
   * - 3
     - 3,913.5 um
     - 2,178.9 um

Lanes 2 and 3 are mirrored (MY), so the figures are symmetric about the
strip's centre within a micrometre, and the coefficient broadcast, which
passes the same number of register stages to every lane, is as far from lane
0 as from lane 3. The longest route, 3.9 mm, is split by E1 and E2 into
three register-to-register spans. At the slow corner run top_8 met setup with 0.083 ns of slack
after extraction, with the worst path inside a bank (memory read data to its
capture flops), not on the crossbar.
