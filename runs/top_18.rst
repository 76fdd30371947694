Run top_18: a clock distribution designed for the strip
=======================================================

Cause
-----

The top's ``clk_core`` tree of release 1.2 was the tree builder's: 1,891
buffers, 5 to 19 levels, 259.5 mm of wire by the builder's count and
288.7 mm routed, its registers at a mean of 3.11 ns at the slow corner and
0.670 ns of skew by the sign-off (run release_1_2). The builder balanced each
gate's branch against the rest with chains of buffers, and the branches of
gates whose registers lie up to 3.4 mm apart (the readout's record
registers, the context store's busy flags, the phase pipeline) spanned the
strip. The distribution is now built from the floorplan ("RSSI/RSRQ
interference mapper", section Clock distribution): an H-tree trunk along the
crossbar channel centred on the lane clock pins, eight taps and four receive
taps, and below each tap a fixed number of levels.

Trials
------

Each trial ran the clock tree on the same placement of the current RTL
(the build of release 1.2's commit), with the same lane views. Figures are
at the slow corner, on placement wires after the tree unless the column
says routed, from ``flow/rssi_mapper/clock_report.tcl``.

.. list-table::
   :header-rows: 1

   * - version
     - buffers
     - levels
     - register arrival, skew (ns)
     - what limited it
   * - release 1.2, the builder from the port
     - 1,891
     - 11 to 19
     - 2.773 to 3.191, 0.418; routed 3.005 to 3.754, 0.749
     - (reference)
   * - trunk, the builder for every tap and gate branch in one call
     - 2,213
     - 9 to 29
     - 1.576 to 3.683, 2.107
     - the builder chops the branches of spread gates into 150 um steps
       (up to 16 levels behind one gate) and does not balance the gated
       nets that it is given against the taps' registers
   * - the same with a copy of each gate in each tap's column
     - 1,464
     - 7 to 13
     - 1.384 to 2.611, 1.227
     - gated branches not balanced against the taps
   * - trunk, the builder for the branches first, then for the taps,
       then the taps balanced by hand
     - 1,962
     - 11 to 14
     - 2.278 to 2.543, 0.264
     - the taps' call resized 1,382 branch buffers to ``sg13g2_buf_16``;
       clock power on a uniform activity 19.1 mW against 9.5 mW for
       release 1.2 by the same estimate
   * - trunk, leaves built by script, the builder for the taps
     - 1,189
     - 7 to 19
     - 1.753 to 3.208, 1.455
     - the builder's tap trees 1 to 9 levels deep; a gate (4.6 ns/pF)
       driving up to eight leaves over 700 um takes up to 1 ns
   * - designed: every level below the taps by script, balanced
     - see below
     - see below
     - see below
     - see below

The first four versions leave every level below the taps to the tree
builder, as planned. None of them balances the gated branches against the
ungated registers and against each other within 0.3 ns without either
deep chains of buffers or cells sized far beyond their load, so the last
version builds the levels below the taps itself and leaves only
``clk_csr`` to the builder.

Designed version
----------------

Every register lies behind a tap branch, a gate (or a buffer for the
ungated registers), a gate branch buffer and a leaf. Two findings from its
routed layouts shaped it:

* The middle lanes' pins, and the receive channel under the south bank row,
  are reached only through the 40 um corridors beside the coefficient
  store: routes that cross the bank row detour by 400 to 800 um. The lanes'
  pins hang beside level 1, the receive channel has a tap of its own under
  each lane's level 2 node, and no group of registers spans the bank row.
* The routed detours are not in the placement's estimate, so the taps and
  lanes are balanced a second time on the global route's wires, with hold
  repaired for what that moves.

Results: to be completed from the layout that ``make`` builds.
