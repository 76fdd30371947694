Run top_20: spare clusters at both levels
=========================================

Cause
-----

Release 1.4 held no spare cell, so a fix after the masks are made would
need every mask again. Release 1.5 places spare clusters at both levels
("RSSI/RSRQ interference mapper", section Spare cells) with
``flow/common/spares.tcl``. Every build below ran the lane and the top from
synthesis on the same commit lineage, and the top was judged at global
route before it was routed.

Builds
------

.. list-table::
   :header-rows: 1

   * - build
     - clusters (top)
     - global route
     - setup at global route
     - outcome
   * - 1: grid points on a memory snapped to its edge, after global placement
     - 131 + 3 dense
     - 2,999 tracks, 0.3% above capacity
     - -1.278 ns
     - stopped at the congestion gate
   * - 2: as 1, the other cells spread again around held clusters
     - 136 + 3
     - 3,857 tracks, 0.6%
     - +0.110 ns
     - stopped at the gate
   * - 3: footprints clear of blocks, one cluster per point, spread again
     - 115 + 3
     - 2,384 tracks, 0.2%
     - +0.587 ns
     - routed as a probe: no violation, hold -0.013 ns (flow, fast)
   * - A: as 3 without the second spreading
     - 112 + 3
     - 1,885 tracks, 0.1%
     - +0.278 ns
     - routed: +0.280 ns setup, +0.101 ns hold (flow); clock tree 5.373 mW
   * - 4: clusters added on the legal placement, after detailed placement
     - 115 + 3
     - 3,043 tracks, 0.2%
     - -0.394 ns
     - stopped at the gate
   * - 5: as A, clusters added at the farthest register, tree spacing 1,000 um
     - 108 + 3
     - 1,337 tracks, 0.0%
     - +0.162 ns
     - routed: +0.337 ns, +0.011 ns (flow); clock tree 4.597 mW

In build 1 the grid points that fell on a bank were moved onto its edge, so
several clusters lay along the crossbar channel's mouth, two of them 20 um
apart, and the ones moved into the narrow gaps beside the coefficient
memory were scattered by legalization over up to 280 um. The worst path at
global route, ``u_gate.u_phase.out_index[2]`` into
``u_gate.u_decide.g_cell[40].discard_q``, detoured through the crossbar
channel. In build 3 the spares' own nets lay in 14 of the 2,281 tracks of
overflow; the rest came from the second spreading, which moved the other
cells again. Build A's spares report found two flops of ``u_coef``
(``near_data[68]`` and ``[69]``) that global placement had left over lane 2
and legalization put into the south band, 823 um from any cluster, so
registers over a block now count at its nearest side and clusters are added
at the farthest register.

Clock tree
----------

The tree builder keeps the buffer spacing that ``CTS_BUF_DISTANCE`` asks
only where no gap between placed cells is longer. Release 1.4's placement
left gaps of 996 um, the spare clusters close them to about 245 um, and the
same setting then gave a deeper tree. On one placement, with the tree
builder alone:

.. list-table::
   :header-rows: 1

   * - placement, spacing
     - buffers
     - levels
     - largest gap between cells
   * - release 1.4, 100 um
     - 1,804
     - 4 to 21
     - 996 um
   * - build A, 100 um
     - 2,605
     - 14 to 38
     - 243 um
   * - build A, 1,000 um
     - 1,541
     - 5 to 22
     - 
   * - build 5, 100 um
     - 2,301
     - 14 to 35
     - 245 um
   * - build 5, 1,000 um
     - 1,540
     - 5 to 20
     - 

Build A's flow built 2,533 buffers in up to 33 levels and its clock tree
took 5.373 mW of workload power against the goal of 4.508 mW. With the
spacing set to 1,000 um (build 5) the flow built 1,456 buffers, with more
``sg13g2_buf_8`` and ``buf_16`` than release 1.4 (374 and 41 against 272
and 33), and the clock tree took 4.597 mW.

On build 5's placement, with the tree rebuilt from the clock tree stage
(top's sign-off, checks parasitics, slack, clocks, electrical, power and
goals only):

.. list-table::
   :header-rows: 1

   * - version
     - clock tree
     - clock tree and flip-flops
     - setup, hold
   * - build 5: spacing 1,000 um, leaves recovered
     - 4.597 mW
     - 9.624 mW
     - +0.446, +0.037 ns
   * - v1: leaves recovered to a slew of 0.18 ns
     - 4.593 mW
     - 9.632 mW
     - +0.285, +0.072 ns
   * - v2: spacing 1,500 um
     - 4.804 mW
     - 9.851 mW
     - +0.261, +0.022 ns
   * - v3: no ``sg13g2_buf_16`` in the tree
     - 4.597 mW
     - 9.640 mW
     - +0.327, +0.074 ns
   * - v4: branch buffers recovered as the leaves
     - 4.408 mW
     - 9.441 mW
     - +0.350, +0.033 ns
   * - goal or target
     - at most 4.508 mW
     - at most 9.61 mW
     - +0.254, +0.056 ns

The leaves were not where the power went: a looser slew bound stepped down
113 more leaves (825 against 712 of 992) and saved 0.004 mW. The spacing of
1,000 um made the branch buffers above the leaves stronger than release
1.4's tree (374 ``buf_8`` and 41 ``buf_16`` against 272 and 33). v4 steps
each branch buffer, one that drives only other clock buffers, down while
the edge at the buffers it drives stays within 0.15 ns and their mean
arrival moves less than 0.03 ns at the slow corner: 129 steps over 332
branch buffers. Its electrical check found one load of 300.3 fF against
300 fF (``rebuffer17175/X``), which the global route's estimate had left,
so the routed ECO now repairs capacitance and slew on the extracted wires
with a margin of 5% before it repairs setup.
