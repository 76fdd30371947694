Top run top_13: setup repair against sign-off's capacitance, and plain fill
===========================================================================

Change
------

From run top_12, two changes after detailed routing.

The whole sign-off of run top_12 failed one setup endpoint at the slow
corner, by 0.614 ns, where the flow's final report had found +0.111 ns on
the same path::

   u_bank1.rd_data_valid_q -> u_readout.capture_data_q[62]    -0.614 ns
     rebuffer14311  sg13g2_buf_2   380 fF   0.870 ns
     rebuffer9645   sg13g2_inv_1   231 fF   1.596 ns
     rebuffer9646   sg13g2_inv_1   193 fF   1.773 ns

The path runs from bank 1, in the west column, to the readout at the east end
of the band, through weak drivers on long wires. Sign-off reads the kit's
extraction rules with the capacitance raised by 1.12 at the slow corner; the
flow's report reads them at nominal. ``make eco-top`` (run by ``route-top``)
now extracts the routed top, raises the capacitance by the same 1.12, repairs
setup with a margin of 0.1 ns, legalizes, routes again the nets of every
moved, resized or added cell, places fill and writes the result as the fill
stage's database (``flow/rssi_mapper/eco_timing.tcl``).

The top's fill used the platform's list, with its decap cells (167,203 of
them in run top_12), which break the kit's Metal1 spacing. The top now fills
with ``sg13g2_fill_1``, ``_2``, ``_4`` and ``_8`` alone, as the lane does.

The database of run top_12 was taken up at its detailed route; fill was
placed again with the new list, then the repair ran.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run top_12
     - run top_13
   * - slow setup, flow at 1.12 times the capacitance
     -
     - -0.588 ns before the repair, +0.308 ns after
   * - cells changed by the repair
     -
     - ``rebuffer14311`` from ``sg13g2_buf_2`` to ``sg13g2_buf_16``; 2 nets routed again, 0 violations
   * - decap cells
     - 167,203
     - 0
   * - final slow setup (flow, nominal)
     - +0.111 ns
     - +0.586 ns
   * - final hold, typical and fast (flow)
     - +0.085 ns, +0.052 ns
     - +0.084 ns, +0.051 ns
   * - vias in the DEF and the GDS
     - 454,606
     - 454,666
   * - sign-off slack, slow setup (func)
     - -0.614 ns, 1 of 15,042 endpoints
     - +0.056 ns
   * - sign-off slack, hold (fast corner)
     - +0.056 ns
     - +0.056 ns

The flow's extraction at 1.12 times the capacitance read -0.588 ns where
sign-off read -0.614 ns before the repair, but +0.308 ns where sign-off read
+0.056 ns after it; the repair's margin should be taken from sign-off's
figure, not the flow's.

``signoff run signoff/rssi_mapper.toml --only timing`` on this layout (from a
copy of the configuration that names it) passed slack (45 of 45), corners,
parasitics, electrical, clocks, constrained and sdc. Setup in the functional
mode: +0.056 ns slow, +2.295 ns typical, +2.915 ns fast; hold +0.165,
+0.101 and +0.056 ns. In shift mode setup is +2.776 ns at the slow corner
and hold +0.056 ns at the fast one.

This layout is ``build/rssi_mapper/6_final.def`` and ``6_final.gds``, which
the whole sign-off reads (run top_13_signoff1). ``make route-top final-top
gds-top`` from the database of run top_12 gives the same final DEF again.
Cell area is 2,127,342 um2 (standard cells and memories, not the lanes).

A margin of 0.35 ns (kept in ``build/rssi_mapper/top_14``) also resized
``rebuffer9645`` to ``sg13g2_inv_8`` and read +0.431 ns in the flow's timing
at 1.12 times the capacitance; its sign-off timing run was stopped before it
reported, and the flow keeps the margin of 0.1 ns of the layout that the whole
sign-off read.
