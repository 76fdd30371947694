Run eco_1_5: the metal-only ECO stage qualified on release 1.5's top
====================================================================

The metal-only ECO stage (``make eco-metal-top``, "Metal-only ECO on the
top") was qualified on release 1.5's routed top with two edit lists, and
each result went through sign-off's routing, antenna, equivalence, RTL,
frozen and timing checks (``make eco-signoff-top``, configuration
``signoff/rssi_mapper_eco.toml``). Both edits started from the top's final
DEF of trial v4 of run top_20, whose SHA-256, ``e31946d3...``, equals that of
the release run's ``build/rssi_mapper/6_final.def`` (run release_1_5). The edit
lists were committed after the release's commit d0e594e.

Edits
-----

``eco/inverter_pair.txt`` puts the two spare inverters of cluster
``spare_c053`` into the net of ``u_csr.g_counter[3].u_overrun.count[2]``, a
register of the register port's core side (``clk_core``), 3.9 um from the
cluster. The count's three next-state gates (``_31838_``, ``_31837_``,
``_30572_``) move behind the pair, and the scan link to ``count[3]`` stays
on the register's output. The net's wires lie on Metal3 and below. The edit
list was first written for another count bit, whose net in the release's
layout runs on Metal4 and Metal5 and whose load ``rebuffer27313`` the
release does not have; the stage refused it.

``eco/resize_spare.txt`` grows ``spare_c060_inv_1`` to ``sg13g2_inv_2``. It
is meant to fail the frozen check. The first choice, ``spare_c034_inv_0``,
stopped the route: the larger cell's input pin had no access point that the
held wires left free (DRT-0073).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``inverter_pair``
     - ``resize_spare``
   * - nets rerouted (``nets_rerouted``)
     - 4: the count bit's net, ``spare_c053_low_0``, and the two new nets
       ``eco_count_inverted`` and ``eco_count_restored``
     - 1: ``spare_c060_low_0``
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 1
   * - layers changed
     - Metal1, Via1, Metal2, Via2, Metal3
     - Metal1, Via1, Metal2, Via2, Metal3
   * - route of the changed nets
     - no violation, no antenna violation
     - no violation, no antenna violation
   * - stage, start DEF to comparison
     - 124 s (route 10 s)
     - about 120 s (route 10 s)
   * - routing, antenna, equiv, rtl
     - pass
     - pass
   * - frozen
     - pass, 14 of 14
     - fail: ``base_layers: 2 changes: spare_c060_inv_1 (sg13g2_inv_1 gone
       from 1103.52 1285.2 R180), spare_c060_inv_1 (sg13g2_inv_2 new at
       1103.52 1285.2 R180)``
   * - parasitics, slack, corners, clocks, sdc, constrained, exceptions
     - pass
     - pass
   * - electrical
     - fail, 17 of 19
     - fail, 17 of 19
   * - setup, hold (sign-off)
     - +0.350, +0.033 ns
     - +0.350, +0.033 ns

The electrical check fails on ``rebuffer17175/X``, 300.3 fF against 300 fF
at the slow corner in both modes. That net is not one the ECO touched, and
the release's layout fails the same item with the same figure; it stands in
``signoff/pending`` for the release, whose row the ECO's configuration, of
another name, does not take. The stage's comparison found every other net,
every special net, every pin and every placement identical to the start DEF,
and no wire or via from Via3 up changed. The resized inverter overlaps its
neighbour ``spare_c060_nand2_0``, which the stage notes; the placement check
was not run.

The flow's timing of the inverter pair's layout on extracted wires equals
the release's: setup +0.263, +2.058 and +2.803 ns and hold +0.192, +0.104
and +0.038 ns at the slow, typical and fast corners.

Trial on release 1.4, and a first top of release 1.5
----------------------------------------------------

The stage was first run on release 1.4's top with a function-neutral edit
among tie cells: the four changed nets routed clean and all 13 checks of
the same groups passed. On build 3 of run top_20 a pair on a scan link
passed ``frozen`` (14 of 14), ``equiv``, ``rtl``, routing and antenna, and a
resize failed ``base_layers``; on build 5 a pair on ``count[1]`` passed
``frozen``, ``equiv`` and ``antenna``. Reruns with the final scripts wrote
byte-identical DEFs.

Not run
-------

Placement, DRC, LVS, crossings, structure, the bench and the power checks
were not run on the ECO's layouts.
