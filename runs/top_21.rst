Run top_21: reset branch to the lanes, and the top's port reference
=====================================================================

Cause
-----

The least lane budget margin of release 1.4 (``make boundary``) was +0.034
ns, the synchronized core reset into ``u_lane0/rst_n`` at the slow corner.
``u_reset_core.sync`` sits at (1063, 1228) um, about 0.6 mm from the pin at
(849, 828) um, but ``flow/rssi_mapper/lane_feeds.tcl`` hangs the lanes'
branch on a buffer at the strip's centre (2936, 831) um. The reset runs
about 1.9 mm east and 2.1 mm back west through repair inverters and buffers
(``inv_2`` to ``buf_4``) that drive 0.10 to 0.35 pF with slews of 0.30 to
0.56 ns, and reaches the pin at 8.60 ns.

Flat hold read +0.031 ns (``scan_in[16]`` into ``u_ctx.read_done``), since
the top's port budgets counted from the mean clock arrival over both
levels' registers: 1.207 ns at the fast corner against 1.295 ns over the
top's own, and 2.893 against 3.163 ns at the slow corner.

Port reference
--------------

Flat timing and the boundary check now read the top's SDC with the cells
that clock the lanes' registers disabled, so that the reference register is
one of the top's own (``scripts/flat_reference.tcl``). On release 1.4's
layout:

.. list-table::
   :header-rows: 1

   * - figure
     - over both levels
     - over the top's registers
   * - flat hold, fast corner, ``func`` and ``shift``
     - +0.031 ns
     - +0.062 ns (``u_ctx.clear_busy_q[6]`` into ``u_bank4.rdata_q[61]``, as the top's sign-off)
   * - ``scan_in[16]`` alone, fast corner
     - +0.031 ns
     - +0.116 ns (sign-off 0.1158)
   * - ``in_sync`` into ``u_lane3``, slow corner
     - +0.039 ns
     - -0.245 ns (5.145 of 4.900 ns)
   * - ``rst_n`` into ``u_lane0``, slow corner
     - +0.034 ns
     - +0.034 ns

The check failed on an SDC copy with a scan input minimum of -0.2 ns (hold
-0.085 ns) and on a block list that names a block without registers. The
flow's hold repair counts from ``u_coef.write_addr_q[8]/CLK``, fixed in
``post_cts.tcl``; timed so on the routed layout, ``scan_in[16]`` reads
+0.076 ns against sign-off's +0.116 ns, so the repair keeps more margin than
sign-off needs and was not changed.

The lane's ``in_sync`` budget assumes that the top's registers arrive with
the lanes'. They arrive 0.27 ns later at the slow corner, and ``lane_sync``
runs about 1.5 mm along the south band through ``buf_2`` cells, so the
budget is missed by 0.245 ns.

Reset branch trials
-------------------

``reset_tree.tcl`` (not in the flow) removed the cells that served only the
lanes and built 12 ``sg13g2_buf_16`` from beside the reset's driver down to
a row 10 um above the lanes and along it both ways, one stage at least every
600 um and one at each lane's pin, routed on Metal5 and TopMetal1. The
trials started from release 1.4's placement; trial 0 without the script
reproduced release 1.4 exactly.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - t2: before the tree
     - t3: after the tree
     - t5: after the tree, branch held
   * - ``rst_n`` least margin
     - +0.034 ns
     - +1.810 ns
     - +0.081 ns
     - +2.859 ns
   * - global route overflow
     - 1,814
     - 1,450
     - 1,943
     - 2,051
   * - sign-off setup, hold
     - +0.351, +0.062 ns
     - +0.399, +0.105 ns
     - +0.334, +0.057 ns
     - +0.345, +0.010 ns
   * - clock slew at the registers, typical
     - 101.0 ps
     - 93.1 ps
     - 284.9 ps (fails)
     - 142 ps
   * - clock tree power (goal 4.508 mW)
     - 4.299 mW
     - 4.531 mW (fails)
     - 4.285 mW
     - 4.312 mW
   * - ``in_sync``, top's reference
     - -0.245 ns
     - +0.019 ns
     - -0.257 ns
     - -0.328 ns

Before the tree, the tree builder built a faster tree around the new branch
(latency 2.730 against 3.164 ns, the top's registers 0.206 ns after the
lanes' instead of 0.464 ns), with 584 ``buf_8`` against 261, and its clock
power went over the goal. After the tree, the repair hung the branch behind
14 buffers of the top's own reset tree (t3), a clock leaf detoured and one
data net grew from 664 to 1,347 um; with the branch held (t5) the fast
hold into ``u_bank5``'s memory and the reset's removal fell. A fourth trial
without the routing layers left -0.518 ns of setup in the routed ECO and was
stopped.

Result
------

The port reference is in the checks. No reset branch is in the flow, and
``boundary-margin`` stays in ``signoff/pending``. On release 1.5's layout,
whose top registers arrive 0.268 ns after the lanes' instead of 0.46 ns, the
check passes with ``in_sync`` at +0.295 ns and the reset, the least margin,
at +0.043 ns (run release_1_5). Not run: a whole sign-off of any trial, and the boundary
check in ``shift`` for t3 and t5.
