Top run top_eco: setup repair on the routed top of run top_12
=============================================================

Sign-off of run top_12 found one setup miss, at the slow corner in the
functional mode. This run repairs it on the routed layout with
``make eco-final-top``, which runs ``flow/rssi_mapper/eco.tcl`` on the final
DEF of run top_12 and streams ``build/rssi_mapper/7_eco.gds``.

Failing path
------------

Sign-off's worst path (``timing/func/slow_1p08V_125C/setup.rpt``), data part,
with load in fF and slew and delay in ns.

::

   Fanout   Cap      Slew    Delay    Time   Description
        3   98.6158  0.2791  0.5987   3.6092 v u_bank1.rd_data_valid_q$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)
        6  141.0232  0.3750  0.4894   4.0986 v rebuffer7727/X (sg13g2_buf_2)
        5  379.8657  0.9885  0.8702   4.9688 v rebuffer14311/X (sg13g2_buf_2)
        8   39.1834  0.2159  0.7499   5.7186 v rebuffer7732/X (sg13g2_buf_1)
        1   87.4281  1.1532  0.9920   6.7106 ^ _43349_/Y (sg13g2_a22oi_1)
        1  230.7297  1.3322  1.5957   8.3063 v rebuffer9645/Y (sg13g2_inv_1)
        1  192.7225  1.3514  1.7732  10.0796 ^ rebuffer9646/Y (sg13g2_inv_1)
        1   26.9887  0.7310  1.0170  11.0966 v _43351_/Y (sg13g2_nand4_1)
                     0.7310  0.0024  11.0990 v u_readout.capture_data_q[62]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                     10.4846   data required time
                                     -0.6144   slack (VIOLATED)

The same launch flop missed nowhere else. It came within 0.3 ns at
``capture_data_q[60]`` (+0.020 ns), ``[24]``, ``[26]`` and ``[28]``. Every
other setup and hold check passed in both modes and all three corners, with
the least hold slack +0.056 ns at the fast corner.

Diagnosis
---------

The flow's final timing put this path at +0.111 ns, with wires extracted by
the kit's nominal rules. Sign-off's slow corner takes their capacitance 1.12
times. The path crosses the die from bank 1 to the readout on repair buffers
that drive long wires far beyond their strength: a ``buf_2`` on 380 fF and two
``inv_1`` on 230 and 193 fF, with slews of 1.0 to 1.35 ns. There a cell's
delay grows with the load almost in proportion. Between the flow's final
timing and sign-off the data arrival rose by 0.87 ns and the slack fell by
0.73 ns. The router's own extraction of the same layout, with its capacitance
scaled by 1.12 alone, puts the path at -0.709 ns.

The ECO
-------

``eco.tcl`` reads the final DEF of run top_12 (the layout that sign-off read)
with sign-off's SPEF of the slow corner, so that the repair starts from
sign-off's slack (-0.615 ns against -0.614 ns). It removes the fill, opens an
incremental global route and runs ``repair_timing -setup`` with a margin of
0.1 ns, allowed to size, buffer and clone only (no pin swaps, no rebuilt
logic, no buffer removal, no register copies, no change to the clock tree).
It then sizes the two remaining weak drivers of the path. Cells that did not
change are locked through ``detailed_placement``. Each net whose pins changed
or moved loses its wires, and the incremental global route and
``detailed_route`` route those again. Fill follows, with the flow's present
fill cells (no decap cells), and ``global_connect``.

.. list-table::
   :header-rows: 1

   * - cell
     - before
     - after
     - by
   * - ``rebuffer14311``
     - ``sg13g2_buf_2``
     - ``sg13g2_buf_16``
     - repair
   * - ``rebuffer9645``
     - ``sg13g2_inv_1``
     - ``sg13g2_inv_16``
     - repair
   * - ``rebuffer7732``
     - ``sg13g2_buf_1``
     - ``sg13g2_buf_2``
     - by hand
   * - ``rebuffer9646``
     - ``sg13g2_inv_1``
     - ``sg13g2_inv_4``
     - by hand

No cell was added or removed, and none moved: the larger cells took the
sites of the fill beside them. Six nets were routed again (``net7727``,
``net14311``, ``net7732``, ``_15671_``, ``net9645``, ``net9646``), with no
violation after the router's third pass and no antenna violation. The router
also moved wires of two neighbours, ``net12090`` and ``u_bank0.rdata_q[13]``;
no other net's wiring in the DEF changed. Cell area grew by 72.6 um2, from 2,127,304.9 to 2,127,377.5 um2 (standard cells and
memories, not the lanes). Signal wire is now 4,711,336 um with 377,986 vias.
The GDS holds all 454,740 vias that ``7_eco.def`` places (18 kinds).

The fill of run top_12 held decap cells, which the flow's configuration now
leaves out since they break the kit's Metal1 spacing. The ECO fills with
``sg13g2_fill_1``, ``_2``, ``_4`` and ``_8`` alone, as the flow's configuration
now does: 171,346 fill cells in place of 188,326.

Timing
------

Slow corner, functional mode, unless stated. The ECO's own figures after
routing take sign-off's SPEF for the nets that kept their wires and, for the
rerouted nets, the router's extraction by the kit's nominal rules at 1.12
times their capacitance. As a cross-check, the whole of ``7_eco.def`` was
then extracted by OpenROAD's extractor with the same rules and scaled by 1.12
(slow) and 0.88 (fast), as sign-off takes its corners.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off, run top_12
     - ECO's own check
     - whole layout extracted
   * - setup WNS, TNS
     - -0.614 ns, -0.614 ns
     - +0.491 ns, 0
     - +0.491 ns, 0
   * - ``capture_data_q[62]``
     - -0.614 ns
     - +0.840 ns
     - +0.917 ns
   * - ``capture_data_q[60]``
     - +0.020 ns
     - +0.790 ns
     - +0.773 ns
   * - the path from ``u_bank1.rd_data_valid_q`` to ``capture_data_q[62]``
     - -0.614 ns
     - +3.056 ns
     - +2.669 ns
   * - setup WNS, shift mode
     - +2.776 ns
     -
     - +2.779 ns
   * - hold WNS, fast corner, both modes
     - +0.056 ns
     - +0.056 ns
     - +0.056 ns

The worst setup path after the ECO ends at
``u_xbar.transit_tag_cell_q[97]``, which the ECO did not touch. The capture
registers' worst paths now come from bank 2 through ``rebuffer9643`` and
``rebuffer9635``. Hold through the four resized cells keeps at least
+0.90 ns at the fast corner. The loads of the rerouted nets agree within 1%
between the two extractions, but the router's own extraction gives their long
wires less resistance, so its figure for the repaired path is 0.39 ns better.
Endpoint slacks agree within 0.08 ns.

Sign-off
--------

The ECO ran while sign-off of run top_12 was still in its later checks, and
that run was stopped before it ended. Whole sign-off runs of later layouts
followed one another until after this record was written, and a run of the
ECO's layout waits for them, so it has not yet been through sign-off. The run
for it reads a copy of
``signoff/rssi_mapper.toml`` whose ``[files]`` name ``7_eco.def`` and
``7_eco.gds``, with every other line, and the include of the locked limits,
unchanged::

   signoff run build/eco/rssi_mapper.toml --out build/eco/so \
     --only slack,electrical,routing,antenna,placement,clocks,parasitics

Reproduction
------------

The run read the final DEF of run top_12, which is now kept as
``build/rssi_mapper/top_12_6_final.def``, and the slow-corner SPEF of that
layout's sign-off, which later sign-off runs have since replaced.
``make eco-final-top ECO_STAGE_DEF=... ECO_SPEF=...`` takes both. The two
cells sized by hand are named in the target and belong to the netlist of run
top_12; on another netlist those names must be checked first.

Outcome
-------

This stage was not kept. Run top_13 makes the same repair inside the flow
(``make eco-top``, run by ``route-top`` on the routed database before the
final report), against sign-off's capacitance at the slow corner, and its
layout is the one that went to the whole sign-off. The target and script of
this run were removed, since they named cells of run top_12's netlist.
