Run top_15: the top's share of the lane boundary brought within the lanes' budgets
==================================================================================

Cause
-----

The boundary check of release 1.0 (``make boundary``, run release_1_0) found
four lane port groups over their budgets. The worst paths were read with
flat timing of both levels at the slow corner in ``func``:

* ``coef_*``: ``u_coef.coef_data[126]`` to ``u_lane3/coef_data[30]``, 3.955 ns
  against 2.5 ns. The second broadcast stage lay up to 1,978 um from its
  lane, and its output (a flip-flop of the weakest size, 1.07 ns slew) was
  carried by two ``inv_1`` cells of 1.49 and 1.33 ns.
* ``rst_n``: ``u_reset_core.sync`` to ``u_lane3/rst_n``, 5.059 ns against
  4.255 ns. The lanes' pins were far leaves of the top's own reset tree,
  behind 25 buffers in series (4.7 ns).
* ``in_*``: ``lane_sync`` to ``u_lane3/in_sync``, 4.480 ns over 2,156 um from
  the strip's centre, and ``lane2_iq[3]`` to ``u_lane2/in_iq[3]``, 4.175 ns,
  of which 0.66 ns is a delay cell that the top added for the lane's hold at
  the fast corner (it delays twice as much at the slow corner).
* ``scan_*``: ``scan_in[14]`` to ``u_lane3/scan_in[2]``, 6.403 ns: the top's
  own scan port budget of 3.404 ns and 3.0 ns of route across the strip.

Change
------

Top (``flow/floorplan_top.py``, ``flow/rssi_mapper/lane_feeds.tcl``,
``lane_feeds_keep.tcl``):

* A region of 480 x 18.9 um in the receive channel above each lane's
  coefficient pins holds the lane's second broadcast stage, its
  ``lane_active`` register and the registers that take its status outputs.
  The receive channel's partial blockage leaves these regions open, since
  the legalizer could not place a region's cells inside it.
* After global placement the synchronized core reset is split into a branch
  for the four lanes' ``rst_n`` pins, from a buffer at the strip's centre,
  and one for the rest; the lanes' branch is kept through timing repair. The
  other loads of each broadcast register's output go behind a buffer beside
  it. A delay cell beside each lane status pin holds the output past the mean
  clock arrival for the registers above.

Lane (run lane_d): the budgets that the floorplan needs are the lane's
(``in_sync`` 4.9 ns, ``in_iq`` and ``in_valid`` 4.4 ns with a minimum of
-0.3 ns, ``coef_*`` and ``cfg_*`` with a minimum of -0.3 ns, ``rst_n`` 5.755
ns, the scan chains 0.4 of the period plus 3.4 ns), and its pins stay where
release 1.0 placed them.

Trials
------

Each trial ran placement, clock tree and global route, most of them routing
and the boundary check as well, the boundary check with the flow's extracted
parasitics.

.. list-table::
   :header-rows: 1

   * - trial
     - global-route overflow
     - boundary check
   * - regions and lane reset branch, synchronizer in a region at the centre, release 1.0 lane
     - 239
     - ``rst_n`` 4.679 ns (the lanes' branch was taken apart by timing
       repair), ``stat_*`` 4.790 ns (its registers far from the lanes);
       others within
   * - the same on the first lane_d build, pins placed anew
     - 5,010
     -
   * - synchronizer free
     - 3,087
     -
   * - lane pins fixed at the release 1.0 positions, status registers in the
       regions, lanes' branch kept
     - 2,107; detailed route 0 violations
     - every maximum within its budget; ``stat_sync`` of lane 2 needs
       0.045 ns of hold past the mean arrival against 0
   * - with the delay cells on the status outputs (this is what ``make``
       built next, run top_16)
     - 1,844; detailed route 0 violations
     - ``coef_data[3]`` of lane 1 2.524 ns against 2.5 ns (its register's
       weakest-size output drives a 0.255 pF route); all others within
   * - also a buffer beside each broadcast register for the lane's route
     - 4,750
     - not run

The congestion gate now allows 2,500 tracks over the reserves, from the
fourth trial, whose 2,107 tracks on edges that all kept free tracks routed
with no violation.

Run top_16 is the fifth trial's layout with one more step in the ECO stage
(``flow/rssi_mapper/eco_timing.tcl``): the registers that drive the lanes'
coefficient and enable inputs take the stronger size of their cell on the
routed database, and their nets are routed again. That stage leaves global
routing and placement as they were.

Worst paths before and after
----------------------------

The worst path through each group of lane ports that broke its budget in
release 1.0, read by ``make boundary`` at the slow corner in ``func``; the
figure is the time that the top uses outside the lane.

.. list-table::
   :header-rows: 1

   * - group
     - release 1.0 (run release_1_0)
     - release 1.1 (run release_1_1, layout of run top_16)
   * - ``in_sync``
     - 4.480 ns at ``u_lane3/in_sync``, budget 3.8 ns
     - 4.680 ns at ``u_lane3/in_sync``, budget 4.9 ns
   * - ``in_iq``, ``in_valid``
     - 4.175 ns at ``u_lane2/in_iq[3]``, budget 3.8 ns
     - 3.599 ns at ``u_lane1/in_iq[14]``, budget 4.4 ns
   * - ``coef_*``
     - 3.955 ns at ``u_lane3/coef_data[30]``, budget 2.5 ns
     - 1.225 ns at ``u_lane2/coef_data[14]``, budget 2.5 ns
   * - ``rst_n``
     - 5.059 ns at ``u_lane3/rst_n``, budget 4.255 ns
     - 4.943 ns at ``u_lane0/rst_n``, budget 5.755 ns
   * - scan pins
     - 6.403 ns at ``u_lane3/scan_in[2]``, budget 3.404 ns
     - 5.912 ns at ``u_lane3/scan_in[0]``, budget 6.804 ns

The top's worst setup path at sign-off is +0.176 ns (release 1.0: +0.059 ns,
from lane 2's receive register to a transit register of the crossbar), from
the synchronized core reset ``u_reset_core.sync`` to
``u_gate.u_decide.owed_discard[39]``, a register that the reset clears
synchronously. Its worst hold is +0.056 ns (+0.021 ns), from
``u_reset_csr.sync`` to ``u_csr.csr_rdata[3]``. The layout picture of run top_16
is ``doc/images/rssi_mapper.png``.

