Top run top_1: first placement of the synthesized top
=====================================================

Change
------

First run of the top through placement on the synthesized netlist (34,245
cells, lanes as their timing views), with the outline from
``flow/floorplan_top.py``: 5,928.48 x 1,496.88 um, lanes in a row above a
22.68 um south band, bank row S at y 868.14 um and bank row N at y
1,301.58 um, a 40.32 um receive channel and a 242.1 um crossbar channel.
Scan flops were swapped in, the lanes' chains wired to ports 0 to 15 and the
top's five chains stitched. No timing repair ran in placement.

Figures
-------

Setup at the slow corner in the functional mode, ideal clocks, estimated
wires. Overflow is from a trial global route with the flow's reserves (0.65
on Metal2, 0.5 on Metal3, 0.15 above).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS and TNS
     - -6.810 ns, -6,561.7 ns
   * - hold WNS
     - -0.619 ns
   * - overflow
     - 7,056 tracks, 1.0% of the die above capacity, tightest 133% over bank 3

Report lines
------------

::

   u_gate     -6.810  1725  u_gate.u_phase.out_index[4] -> u_gate.u_decide.windows[93]
   u_xbar     -1.419   325  u_xbar.g_lane[3].u_lane.receive_pair_q[4] -> u_xbar.transit_tag_cell_q[34]

   region                 tracks  units on the overflowing edges
   crossbar channel         4608  u_gate 5139, u_bank1 656, u_bank0 582
   south bank row           1438  u_xbar 1739, u_gate 584
   receive channel           741  u_coef 892, u_gate 544, u_xbar 241
   north bank row            268

Diagnosis
---------

The gate's decision tables (``u_gate.u_decide.frames`` and ``windows``, 64
entries each behind 64-way selects) lay smeared over the crossbar channel
between x 1,500 and 2,250 um, where all horizontal overflow of the channel
sat. The vertical overflow over the south bank row came from the E1 receive
registers (``u_xbar.g_lane[L].u_lane.receive_power_q``): placed in the
receive channel, each of their 176 outputs fans out to the transit registers
of all eight banks and crossed the row once per bank. The -6.8 ns path is the
same spreading, with no repair in placement to buffer it.

Fix
---

Run top_2 gives the E1 registers of each lane a placement region at the
south edge of the crossbar channel above the lane's update pins, repairs
setup after detailed placement, and tries a region for the gate at the west
end of the band.
