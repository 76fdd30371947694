Run top_17: the top with clock gates, from placement to sign-off timing
=======================================================================

Cause
-----

The RTL of release 1.2 gates the top's register groups that hold in most
cycles ("RTL freeze", section Release 1.2). The first gated netlist had 190
clock gates, one for each of the decision unit's 64 cell states and one for
every eight entries of its done queue among them. On the release 1.1 flow it
placed with a trial global-route overflow of 2,936 tracks, the tree builder
made 2,974 buffers in up to 33 levels, and global route ended with 5,577
tracks of overflow (1.5% of the die above capacity) and a setup slack of
-0.19 ns, against the gate of 2,500 tracks.

Two causes were read from that layout:

* Each cell state's registers are spread over the decision tables' bit
  slices in the crossbar channel, so each of the 72 per-cell and queue gates
  drove a net that spanned the channel, and their trees took its tracks.
* Timing-driven placement put each gate beside the logic of its enable, on
  average 547 um and up to 2.5 mm from its registers, and the tree behind a
  gate spans that distance.

Changes
-------

* RTL: one gate for the 64 cell states and one for the done queue (120
  gates in all). The cell gate is enabled in 5.3% of the workload's cycles.
* Placement: after global placement each gate moves to the median of its
  registers, and legalization places it there
  (``flow/rssi_mapper/clock_gate_place.tcl``).
* Global route: the lane feeds take their stronger sizes at the end of
  global route (``post_route_global.tcl``) instead of in the routed ECO. On
  the first routed layout the ECO moved their neighbours in the lane feed
  regions, and its detailed route ended with 547 violations and 222 shorts
  that stopped extraction (RCX-0577).
* Constraints: in ``shift`` both reset ports are held inactive by case
  analysis, as the tester holds them while it shifts, and the bound of one
  core period on the raw reset ports applies in ``func`` alone. Test mode
  takes the synchronizers out of the reset path in ``shift``, and the flow,
  which times ``func``, never repairs the port's path to the reset pins. The
  gates' reset terms made that path reach their enables too: recovery failed
  by 1.283 ns (757 of 3,379 endpoints) and the enable of
  ``u_ctx.u_apply_gate`` by 0.947 ns. A first fix bounded the ports by one
  shift period (40 ns) in ``shift``. It met the timing but broke the
  specification's longest max delay of 8.51 ns, which the sign-off's
  ``sdc`` check failed in the first release run (run release_1_2); on that
  layout the port's path to the reset pins measured 10.215 ns against the
  8.3 ns that the bound leaves.
* Scan: each end of a top chain is the nearest flop that takes every clock
  edge (``SCAN_ENDS_FREE``). The first flop of chain 17,
  ``u_bank4.rdata_q[2]``, sat behind the bank's read-data gate, whose
  branch the tree clocked 0.655 ns after the mean, over the 0.5 ns port skew
  limit.

Trials
------

Each trial ran placement, clock tree and global route on the same lane
views. Overflow is in tracks over the router's reserves, that of the first
global route as the congestion gate read it then, and slacks are the flow's
at the slow corner.

.. list-table::
   :header-rows: 1

   * - trial
     - placement trial route
     - clock tree buffers
     - global route overflow
     - global route setup, hold (ns)
   * - 190 gates
     - 2,936
     - 2,974
     - 5,577 (1.5% of the die)
     - -0.19
   * - 190 gates, each moved to its registers
     - 3,953
     -
     -
     -
   * - 120 gates
     - 280
     - 2,488
     - 1,379
     - +0.100, +0.005
   * - 120 gates, each moved to its registers
     - 357
     - 2,629
     - 1,514
     - +0.449, +0.116
   * - the same with the scan chains' ends above (what ``make`` builds,
       run release_1_2)
     - 168
     - 1,851
     - 2,016 (0.1%); 2,141 after the repairs
     - +0.079, -0.021

The last two were routed. Detailed routing ended with no violation on both,
and after the ECO's setup repair the flow's extracted timing read +0.183 and
+0.178 ns at the slow corner. The sign-off's ``slack``, ``clocks``,
``electrical`` and ``power`` checks then ran on each. The first failed the
shift-mode reset bound and the port skew above. The last passed all four,
with the reset bound of one shift period and again with the resets held
inactive in ``shift``: setup +0.254 ns, hold +0.037 ns, port skew 0.312 ns,
clock slew 73.9 ps, and 14.194 mW for the top's own cells and memories, the lanes aside. Scan
shift through all 21 chains, the four-state, latency, drain and reset
checks on its netlists, and the equivalence of its placed netlist with the
RTL passed as well.

Clock tree
----------

The top's tree in release 1.1 had one buffer for every three sinks. The
placed database of release 1.1 was rebuilt from its commit and its tree
built again (2,187 buffers, as in the release run), and
``make clock-tree-top`` counted it. The tree builder fills a leaf with as
many sinks as its slew aim allows, 83.6 ps at the slow corner from the
library's own pace. With ``sg13g2_buf_2`` as the usual leaf driver that
left 3 or 4 sinks on a leaf, 1,836 leaves for 6,947 sinks. Above the leaves
the tree has few levels, and the lanes' clock pins are fed early, so that
their insertion delay of 1.46 ns brings the lanes' registers to the arrival
of the top's.

With the gates, each gate's registers form leaves of their own, and the
tree builder balances the gated branches against the ungated ones with
chains of buffers. The tree of trial "120 gates, each moved" had 856
buffers with a single load, 398 of them within 30 um of that load. Four
settings of the tree builder were tried on placed trials to cut buffers,
and none did: a slew aim of 0.15 ns (1,704 buffers against 1,605 on the same
placement), a skew limit of 0.5 ns (1,620), the lanes' insertion delay
ignored (2,515 against 2,629, with paths up to 65 levels and 4.97 ns), and a
slew aim of 0.12 ns with leaf clusters up to 100 um across (2,665). The
flow keeps the release 1.1 settings (clusters of 8, the fanout limit, and
buffers 100 um apart), and the saving comes from the gates: behind a gate a
buffer switches only in the cycles in which its gate is open.

.. list-table::
   :header-rows: 1

   * - ``clk_core`` tree
     - release 1.1
     - release 1.2 (run release_1_2, the same layout)
   * - clock gates
     - 0
     - 120
   * - buffers, ungated and behind gates
     - 2,209, 0
     - 184, 1,707
   * - leaf buffers
     - 1,836
     - 1,213
   * - buffers with 1, 2 to 4, 5 to 8 loads
     - 59, 1,754, 396
     - 340, 602, 949
   * - levels from the port to a register
     - 5 to 10
     - 5 to 19
   * - wire
     - 167.5 mm
     - 259.5 mm
   * - top flip-flops' clock arrival, slow corner, placement parasitics
     - 2.245 to 2.452 ns (median 2.339)
     - 2.773 to 3.191 ns (median 3.081)
   * - lanes' clock pins
     - 1.011 to 1.061 ns
     - 1.331 to 1.367 ns
   * - clock tree power (typical corner, workload)
     - 14.675 mW (run release_1_1)
     - 4.508 mW

Not done here: a tree built by hand (a trunk to the gates and the lanes
with the leaves left to the builder), which the figures above suggest would
need fewer buffers. The top's registers now arrive 0.28 ns after the lanes'
own registers (1.46 ns after the lanes' pins), where release 1.1 had them
0.16 ns before; the lane port budgets are checked against this by ``make
boundary`` in the release run.
