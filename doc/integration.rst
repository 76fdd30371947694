Integration notes
=================

The mapper is delivered as one hard block, ``rssi_mapper``, which contains
four instances of the hardened lane ``rssi_lane``. Chip integration sees only
the top. The lane's views are delivered as well, because the top's timing
views are built on them and because flat timing across both levels needs
them.

Views
-----

``make`` writes the hand-off views of both levels into ``build/handoff/``.
They are built from committed files, and none of them is committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made from
   * - layout
     - ``NAME.gds``
     - the final DEF, merged with the kit's cells and the SRAM layouts
   * - abstract
     - ``NAME.lef``
     - the routed database
   * - timing
     - ``NAME_slow_1p08V_125C.lib``, ``NAME_typ_1p20V_25C.lib``,
       ``NAME_fast_1p32V_m40C.lib``
     - the routed database with extracted wires, one corner a session, from
       the SDC without driving cells
   * - netlist
     - ``NAME.v``
     - the final database, with scan and fill
   * - parasitics
     - ``NAME_CORNER.spef``
     - extraction of the routed database with the kit's rules
   * - constraints
     - ``NAME.sdc``
     - ``constraints/NAME.sdc``; set ``SDC_MODE`` to ``func`` or ``shift``

The Liberty views are written one corner a session, because with several
corners loaded the fast view takes the slow clock-to-output and hides hold
misses one level up. The abstracts carry no antenna data, so the top places
an antenna diode beside each lane input and beside each gate that a lane
drives before global routing.

Pins and supplies
-----------------

The top is a strip about 5.9 mm by 1.5 mm. Its pins are on the edges that
face their partners: the lane samples and ``lane_sync`` on the south edge in
lane order, the context link on the north edge at the west end, the clock and
core reset at the north midpoint, the results and the register port on the
east edge, and the scan and test controls on the west edge. Signal pins are
on Metal2 (north and south) and Metal3 (east and west). The top routes
signals up to TopMetal1. Its supply pins (``VDD``, ``VSS``) are the TopMetal2
straps, 3.0 um wide at a 37.8 um pitch, over the whole block. A lane's supply
pins are its TopMetal1 straps.

The static IR-drop limit of 3% per rail is split as 1.5% inside a lane and
1.5% in the top, measured from the block's supply pins. The chip's grid must
keep its own drop to the block's pins out of that budget.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period in ``func``
     - period in ``shift``
     - relation
   * - ``clk_core``
     - 8.51 ns
     - 40 ns
     - drives the lanes, memories and all core logic
   * - ``clk_csr``
     - 50 ns
     - 40 ns
     - asynchronous to ``clk_core``; only the register handshake crosses

The port budgets are the specification's and are counted from the mean
clock arrival at the block's registers: lane inputs 3.4 ns, context link
3.8 ns in and out, results 4.25 ns in and out, register port 25 ns in and
out. Both resets are asserted asynchronously and released through two-stage
synchronizers inside the block, so the chip needs no reset synchronizer of
its own. ``rst_core_n`` alone clears the core and starts a clear sweep of the
accumulators that takes about 520 core cycles, during which ``ctx_ready`` is
low and no register request is acknowledged.

In ``shift`` mode ``test_mode`` and ``scan_en`` are 1 and both clocks run at
25 MHz. The block has 21 scan chains on ``scan_in[20:0]`` and
``scan_out[20:0]``. Chain ``4L + i`` is chain ``i`` of lane ``L``, chains 16
to 19 are the top's ``clk_core`` chains and chain 20 is the ``clk_csr``
chain. With ``test_mode`` at 1 the reset synchronizers pass the reset ports
straight through, so the chip must hold both resets inactive while it
shifts.

Memories
--------

The 18 SRAM macros are the kit's (eight 512x64 and one 512x32 and one
64x64 in the top, one 512x64 and one two-port 256x32 in each lane). Their
BIST ports are tied off inside the wrappers and ``A_DLY`` and ``B_DLY`` are
tied high, as the kit's datasheets ask. The block offers no memory test
access beyond scan of the logic around the memories.
