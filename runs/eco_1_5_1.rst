Run eco_1_5_1: the metal-only ECO stage qualified on release 1.5.1's top
========================================================================

The metal-only ECO stage (``make eco-metal-top``, "Metal-only ECO on the
top") was run again with the edit lists of run eco_1_5 on the routed top of
commit c517152, the layout of release 1.5.1, and each result went through
``make eco-signoff-top`` (sign-off's routing, antenna, equivalence, RTL,
frozen and timing checks, configuration ``signoff/rssi_mapper_eco.toml``).
The start DEF was the top's ``build/rssi_mapper/6_final.def`` of the
project's own build after run top_23, whose SHA-256 (``416dedc1...``) equals
that of the release run's DEF (run release_1_5_1). The edit lists are
unchanged: the margin repairs touched neither the spare clusters they use
nor the count bit's net.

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
   * - stage, start DEF to comparison
     - 134 s (route 9 s)
     - about 115 s (route 7 s)
   * - routing, antenna, equiv, rtl
     - pass
     - pass
   * - frozen
     - pass, 14 of 14
     - fail: ``base_layers: 2 changes: spare_c060_inv_1 (sg13g2_inv_1 gone
       from 1103.52 1285.2 R180), spare_c060_inv_1 (sg13g2_inv_2 new at
       1103.52 1285.2 R180)``
   * - electrical, parasitics, slack, corners, clocks, sdc, constrained,
       exceptions
     - pass
     - pass
   * - setup, hold (sign-off)
     - +0.350, +0.086 ns
     - +0.350, +0.086 ns
   * - verdict (``--only``)
     - ``SIGNOFF PARTIAL rssi_mapper_eco (not signed off): 13 passed``
     - ``SIGNOFF FAIL rssi_mapper_eco (not signed off): 12 passed; failed:
       frozen``

Unlike run eco_1_5, the inverter pair's layout passes ``electrical``: the
load that failed there was sized by the routed ECO's capacitance round
(run top_22). The stage's comparison found every other net, every special
net, every pin and every placement identical to the start DEF, and no wire
or via from Via3 up changed. The resized inverter again overlaps its
neighbour ``spare_c060_nand2_0``, which the stage notes.

The flow's timing of the inverter pair's layout on extracted wires equals
that of the start: setup +0.264, +2.058 and +2.803 ns and hold +0.324,
+0.199 and +0.102 ns at the slow, typical and fast corners.

Not run
-------

Placement, DRC, LVS, crossings, structure, the bench and the power checks
were not run on the ECO's layouts.
