Run top_19: the top signed off again, at release 1.2's clock power
===================================================================

Cause
-----

Release 1.3's designed distribution of ``clk_core`` took 5.715 mW of clock
tree power on the workload, against the goal of at most 4.508 mW, and the
top's sign-off stayed open on its three power goals (run release_1_3). About
3 mW of the designed tree toggled in every cycle: the trunk of
``sg13g2_buf_16`` with wires of twice the width, the tap branches to gates
placed among their registers, and the clock pins of 289 gates and copies.

The goal of 4.508 mW is release 1.2's figure rounded down. Release 1.2's
layout, rebuilt from this flow with ``CLOCK_DISTRIBUTION=tree`` (its DEF
equal to the rebuild of run top_18), reads 4.508137 mW, and the sign-off's
``goals`` check fails it: ``fail clock_power_mw: 4.5081 (at most 4.508)``.
Neither construction as it stood could be signed off.

Designed distribution
---------------------

Each version ran the clock tree on the placement of release 1.2's commit
and was judged at global route before it was routed. The gates' enabled
shares are the rows of the gate budget table that ``make power-intent``
holds; every one of the top's 120 gates is enabled in at most 0.448 of the
cycles, so each sits at a tap.

.. list-table::
   :header-rows: 1

   * - version
     - what changed
     - result
   * - A
     - gate and its copies at the taps nearest their registers (one copy for
       each further tap), a branch buffer for each group beside the gate;
       trunk ``sg13g2_buf_8`` below level 1, rule of twice the spacing only;
       data slews held to a tenth of the period
     - 120 gates at taps with 49 copies of 31 gates, 315 branch buffers,
       1,156 leaves, 217 balance delay cells; global route 3,936 tracks of
       overflow and 0.7% of the die above capacity, 2,363 of them in the
       crossbar channel where the 315 branch nets leave the taps; stopped
       at the congestion gate (2,500 tracks, 0.1%)
   * - B
     - as A, but one buffer beside each gate drives a branch buffer placed
       amid each group, so that one net per gate leaves the tap
     - global route 1,907 tracks, 0.0% above capacity; routed and signed
       off (``parasitics``, ``slack``, ``clocks``, ``electrical``,
       ``power``): clock tree 5.101 mW, top 14.934 mW, setup +0.241 ns,
       hold -0.086 ns at the slow corner (fails), port skew 0.569 ns at the
       typical corner (fails, at most 0.5)
   * - C
     - as B, with ``sg13g2_buf_4`` for the ungated groups' buffers and the
       leaf power recovery of the tree construction
     - global route 4,094 tracks and 0.7% above capacity; stopped at the
       congestion gate

Version B is the designed distribution's best. Its clock power by kind, from
the sign-off's instance power (each cell with the switching of the net it
drives): ungated leaves 1.109 mW, tap branches 0.792 mW, gated leaves
0.659 mW, ungated group buffers 0.607 mW, trunk 0.445 mW and its tap buffers
0.289 mW, gates and copies 0.353 mW, gated branch buffers 0.270 mW, gate
buffers 0.205 mW, ungated balance delays 0.140 mW and tap delays 0.093 mW.
Moving the gates to the taps took the gated branches' wire out of the
ungated part, but the trunk, the tap branches and the ungated registers'
tree alone take about 3.5 mW, and the goal leaves 4.5 mW for the whole
tree. Its hold miss is one ungated group (``clk_core_free_5_0``): its
``sg13g2_buf_2`` drives 149 fF and the delay cell in front of its branch
buffer 106 fF after legalization, so its registers are clocked 1.45 ns after
their neighbours.

The routed ECO's balance of the taps against the lanes, on extracted wires,
ran on version B's routed database: it sized the delay cells of the eight
taps (28 changes) and brought the top's registers from +0.500 ns to
+0.052 ns of the lanes' registers (``make clock-tree-top``). It does not
mend the group above, and the hold miss stayed (-0.166 ns on the ECO's own
timing).

.. list-table::
   :header-rows: 1

   * - ``clk_core``
     - release 1.3 (run release_1_3)
     - version B
     - version B, routed balance
   * - gates and copies
     - 289
     - 169
     - 169
   * - buffers: trunk, ungated, behind gates
     - 1,695: 18, 262, 1,415
     - 1,906: 18, 290, 1,598
     - 1,906: 18, 290, 1,598
   * - levels from the port
     - 10 to 14
     - 10 to 14
     - 10 to 14
   * - routed clock wire
     - 248.0 mm
     - 289.0 mm (Metal5 148.2, Metal4 62.0, Metal3 36.6, Metal2 32.1,
       TopMetal1 10.0)
     - 289.0 mm
   * - top's registers against the lanes' registers
     - +0.441 ns
     - +0.500 ns
     - +0.052 ns
   * - skew over the top's registers (sign-off)
     - 0.357 ns
     - 1.180 ns
     - not run
   * - clock tree power (sign-off)
     - 5.715 mW
     - 5.101 mW
     - not run

None of the three versions meets the power goals, so the release builds
``clk_core`` with the tree builder as release 1.2 did
(``CLOCK_DISTRIBUTION=tree``, the default); ``designed`` builds version B
with the routed balance and the release's repair margins (hold 0.15 ns,
routed setup 0.25 ns), a combination that was not run.

Tree construction
-----------------

Each trial ran the tree construction from the same placement. Figures are
the sign-off's (``parasitics``, ``slack``, ``clocks``, ``electrical``,
``power``), with ``make boundary`` where the last column says so.

.. list-table::
   :header-rows: 1

   * - trial
     - clock tree
     - top
     - setup, hold
     - notes
   * - release 1.2 rebuilt
     - 4.508 mW
     - 14.194 mW
     - +0.254, +0.037 ns
     - ``clock_power_mw`` 4.508137 fails its goal; boundary least margin
       +0.039 ns
   * - leaf power recovery
     - 4.285 mW
     - 13.888 mW
     - +0.141, +0.053 ns
     - boundary fails: the reset into ``u_lane0`` 0.351 ns over its
       budget
   * - recovery, data slews at most a tenth of the period
     - 
     - 
     - 
     - global route 5,714 tracks of overflow; stopped
   * - recovery, hold margin 0.15 ns, routed setup margin 0.25 ns
     - 4.299 mW
     - 13.911 mW
     - +0.351, +0.062 ns
     - boundary passes, least margin +0.034 ns (the reset into
       ``u_lane0``); the release's settings

The leaf power recovery runs after the tree: every leaf buffer that drives
only register clock pins takes the next smaller size while its registers'
clock edge stays within 0.15 ns and their mean arrival moves by less than
0.03 ns at the slow corner (756 steps over 1,090 leaves), and the SDC is
read again so that the port budgets count from the new mean. It saves
0.209 mW of clock power and 0.033 mW in the flip-flops, whose clock edges
stay within the limit. Its first trial lost setup, since the worst path
(``u_gate.u_phase.out_index[5]`` to ``u_gate.u_decide.g_cell[6].windows_q[3]``)
carries a ``sg13g2_nand2_1`` and a ``sg13g2_inv_1`` driving 125 and 176 fF
with edges of 1.16 and 1.23 ns. A slew limit on data nets of a tenth of the
period, which would mend them, overflowed the global route with the
buffers it added; a routed ECO setup margin of 0.25 ns resizes them instead.
The worst hold path of that trial ran into the context memory
(``u_ctx.write_data[20]`` to ``u_ctx.u_memory.u_mem``, +0.053 ns at the
fast corner), whose 0.365 ns of hold was met on the global route's wires
with 0.1 ns in hand, most of which detailed routing took.

Delay cells at the lanes' clock pins, inserted by the routed ECO until the
lanes' registers met the top's registers, brought the lanes' registers to
within 0.1 ns of the top's on the ECO's timing, but the ECO's routing left
metal that touched other nets and extraction refused the layout (173 faults,
``RCX-0577``). That step is not in the flow, and the arrival target stays
open.

Global route by pass
--------------------

``make route-passes-top`` on the release's layout (the last trial): overflow
in tracks by region after each pass of the global route and each
incremental route of the repairs. The recover-power pass's report is
written again by the last route, so only its total is known.

.. list-table::
   :header-rows: 1

   * - region
     - 5
     - 10
     - 15
     - 20
     - 25
     - end
     - design
     - timing
     - power
     - last
   * - receive channel
     - 234
     - 157
     - 127
     - 114
     - 85
     - 86
     - 83
     - 104
     - 
     - 91
   * - south bank row
     - 1,857
     - 1,124
     - 840
     - 741
     - 593
     - 660
     - 703
     - 654
     - 
     - 830
   * - crossbar channel
     - 3,695
     - 2,283
     - 1,441
     - 1,021
     - 849
     - 842
     - 819
     - 903
     - 
     - 807
   * - north bank row
     - 71
     - 163
     - 176
     - 156
     - 161
     - 161
     - 108
     - 94
     - 
     - 78
   * - lanes and other regions
     - 361
     - 356
     - 355
     - 355
     - 354
     - 11
     - 8
     - 5
     - 
     - 8
   * - total
     - 6,218
     - 4,083
     - 2,939
     - 2,387
     - 2,042
     - 1,760
     - 1,721
     - 1,760
     - 1,914
     - 1,814

The tree construction has no trunk. On version B's layout the trunk's 18
nets take 4,127 tracks by the guides, 3,386 of them on Metal5 and 2,535 in
the crossbar channel, and 20.2 mm of routed wire (Metal5 15.9 mm); the
router dropped the rule of the two lane drivers' nets.

Not done
--------

The designed distribution was not taken further than three versions. The
boundary margin of the reset into ``u_lane0`` (+0.034 ns) rests on a chain
of about 48 buffers that the repair builds for slew and is not constrained
by the lane's budget in the flow. The lanes' clock pins are not delayed to
meet the top's registers.
