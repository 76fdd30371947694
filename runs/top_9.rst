Top run top_9: the corrected RTL, through global route
======================================================

Change
------

The RTL changed after run top_8 (the four faults that the top's bench found:
the timebase, the transform of a disabled lane, the readout's skipped window,
the cell's clear, and ``res_data`` reset to 0). The top was synthesized again
(34,729 cells, 7,016 registers) and run with the configuration of run top_8.
The lane's views are those of the routed lane written before the RTL change.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, TNS
     - hold WNS
     - overflow
     - area
   * - placement before repair
     - -1.636 ns, -299.6 ns
     - -0.664 ns
     -
     -
   * - placement after repair
     - +0.510 ns, 0
     - -0.669 ns
     - 6,664 tracks, 1.6% of the die above capacity
     - 2,100,757 um2
   * - clock tree
     - +0.518 ns, 0
     - +0.244 ns
     -
     - 2,117,517 um2
   * - global route
     - +0.592 ns, 0
     - +0.130 ns
     - 10,779 tracks, 3.6% of the die above capacity
     - 2,138,458 um2

Memories' clock pins at 1.745 to 2.067 ns against a register mean of 2.423 ns
(the context store 0.68 ns ahead, at the limit of four delay buffers, the
others 0.36 to 0.48 ns); lanes' clock pins at 0.969 to 1.141 ns.

::

   region                       tracks  units on the overflowing edges
   crossbar channel               8072  u_gate 6447, u_xbar 5045, u_bank1 1636
   south bank row                 2138  u_coef 627, u_bank3 266
   north bank row                  467  u_gate 95, u_bank0 69

Diagnosis
---------

The same floorplan and settings that left run top_8 with 443 tracks put the
gate's decision tables back into the middle of the crossbar channel, as in
runs top_1, top_6 and top_7. Across the runs the channel's horizontal
overflow follows where the gate's tables land: at the channel's west mouth
(runs top_5 and top_8) it stays under 100 tracks, in the middle of the channel
it reaches 3,000 to 8,000. The padding spreads the tables but does not decide
where they go; the gate is drawn both to the context store at the west end
and to the crossbar and banks.

Not routed: the overflow is well above what run top_8 routed clean, so
detailed routing waits for a placement that holds the gate's tables at the
west end (a region over the padded set, which holds their logic as well as
their registers, unlike the register-only region of run top_2), or for a
taller crossbar channel.
