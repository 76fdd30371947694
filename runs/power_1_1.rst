Run power_1_1: workload power of release 1.1 by unit and kind
=============================================================

Run
---

This analysis takes the power check of run release_1_1's sign-off, which
gives each level's power per instance at the typical corner with the
activity of the workload run of the top's testbench (88,891 ``clk_core``
cycles, 756.46 us), and the routed DEF of each level. The register activity comes from an RTL
simulation of the same workload on the RTL of release 1.1, taken from commit
e769ee0, whose ``rtl/`` is the same as that of commit 7eb8aed, which the
release run built. Both targets ran with ``POWER_BUILD`` set to the release
build's folder and ``POWER_RTL`` to a copy of that ``rtl/``.

.. list-table::
   :header-rows: 1

   * - step
     - target
     - result
   * - power by unit and kind, from each level's ``power/instances.tsv`` and
       ``report.json``, its ``6_final.def`` and the typical Liberty of the
       cells, the memories and the lane
     - ``make power-breakdown``
     - 14.651 mW for the lane and 112.497 mW for the top, each equal to its
       report's figure
   * - register activity of the top, joined to the breakdown's flip-flops
     - ``make power-activity``
     - 411 register groups with 7,056 bits and 7,016 flip-flops in the
       netlist, compared over 88,889 ``clk_core`` and 15,128 ``clk_csr``
       cycles

Power by unit and kind
----------------------

Each cell is classified from its Liberty description as a sequential cell,
a clock gate, a memory, the lane, a buffer or inverter, other logic, or a
cell without an output (fill and antenna). The clock tree is traced back
from every clock pin through buffers, inverters and clock gates to the clock
port. It holds 885 cells in the lane, 40 of them clock gates, and 2,222 in
the top, 22 of which are the memories' clock lead buffers. A unit is the
first ``u_`` name of an instance's path. Synthesis flattened the netlists,
so most logic cells carry no unit name. Such a cell is counted in the units
whose registers, memories or lanes its outputs reach through other logic,
in equal parts. The top's table lists each lane at 0 W, and its report
counts the lanes among the macros, so each lane row takes the lane run's own
figure. In the lane rows of the top, data logic is the top's logic that
feeds only that lane.

The sums by kind equal the sign-off report's groups on both levels. Fill
and antenna cells draw under 2 nW and have no row. Figures are in mW.

The lane, ``rssi_lane``:

.. list-table::
   :header-rows: 1

   * - row
     - clock tree
     - flip-flops, internal
     - flip-flops, switching and leakage
     - data logic
     - memories
     - total
   * - ``rssi_lane`` outside its units
     -
     - 0.307
     - 0.004
     - 0.003
     -
     - 0.314
   * - ``u_filter``
     -
     - 2.389
     - 0.170
     - 1.381
     - 1.498
     - 5.439
   * - ``u_input``
     -
     - 0.160
     - 0.003
     - 0.030
     -
     - 0.193
   * - ``u_output``
     -
     - 0.245
     - 0.002
     - 0.041
     -
     - 0.288
   * - ``u_transform``
     -
     - 3.249
     - 0.205
     - 1.758
     - 0.578
     - 5.791
   * - clock tree
     - 2.615
     -
     -
     -
     -
     - 2.615
   * - ports and no unit
     -
     -
     -
     - 0.010
     -
     - 0.010
   * - all
     - 2.615
     - 6.350
     - 0.385
     - 3.224
     - 2.077
     - 14.651

The top, ``rssi_mapper``:

.. list-table::
   :header-rows: 1

   * - row
     - clock tree
     - flip-flops, internal
     - flip-flops, switching and leakage
     - data logic
     - memories
     - lanes
     - total
   * - ``rssi_mapper`` outside its units
     -
     - 0.005
     -
     -
     -
     -
     - 0.005
   * - ``u_bank0``
     -
     - 0.859
     - 0.009
     - 0.016
     - 0.334
     -
     - 1.218
   * - ``u_bank1``
     -
     - 0.861
     - 0.008
     - 0.021
     - 0.334
     -
     - 1.223
   * - ``u_bank2``
     -
     - 0.864
     - 0.005
     - 0.029
     - 0.333
     -
     - 1.231
   * - ``u_bank3``
     -
     - 0.865
     - 0.008
     - 0.025
     - 0.333
     -
     - 1.231
   * - ``u_bank4``
     -
     - 0.865
     - 0.007
     - 0.041
     - 0.334
     -
     - 1.248
   * - ``u_bank5``
     -
     - 0.867
     - 0.008
     - 0.045
     - 0.334
     -
     - 1.253
   * - ``u_bank6``
     -
     - 0.857
     - 0.008
     - 0.053
     - 0.333
     -
     - 1.253
   * - ``u_bank7``
     -
     - 0.855
     - 0.009
     - 0.057
     - 0.334
     -
     - 1.255
   * - ``u_coef``
     -
     - 2.291
     - 0.506
     - 0.569
     - 0.814
     -
     - 4.180
   * - ``u_csr``
     -
     - 2.671
     - 0.001
     - 0.004
     -
     -
     - 2.676
   * - ``u_ctx``
     -
     - 1.578
     - 0.001
     - 0.007
     - 0.015
     -
     - 1.601
   * - ``u_gate``
     -
     - 13.286
     - 0.011
     - 0.071
     -
     -
     - 13.369
   * - ``u_lane0``
     -
     -
     -
     - 0.003
     -
     - 14.651
     - 14.654
   * - ``u_lane1``
     -
     -
     -
     - 0.008
     -
     - 14.651
     - 14.659
   * - ``u_lane2``
     -
     -
     -
     - 0.016
     -
     - 14.651
     - 14.667
   * - ``u_lane3``
     -
     -
     -
     - 0.003
     -
     - 14.651
     - 14.653
   * - ``u_readout``
     -
     - 3.185
     - 0.006
     - 0.058
     -
     -
     - 3.249
   * - ``u_reset_core``
     -
     - 0.013
     -
     -
     -
     -
     - 0.013
   * - ``u_reset_csr``
     -
     - 0.002
     -
     -
     -
     -
     - 0.002
   * - ``u_xbar``
     -
     - 4.010
     - 0.025
     - 0.113
     -
     -
     - 4.148
   * - clock tree
     - 14.675
     -
     -
     -
     -
     -
     - 14.675
   * - ports and no unit
     -
     -
     -
     - 0.034
     -
     -
     - 0.034
   * - all
     - 14.675
     - 33.936
     - 0.613
     - 1.172
     - 3.497
     - 58.603
     - 112.497

The top's own logic and memories take 53.894 mW. Flip-flops take
34.549 mW of it, the clock tree 14.675 mW, memories 3.497 mW and data logic
1.172 mW. On ``clk_core`` the clock tree takes 14.639 mW, 10.310 mW of it in
1,836 leaf buffers. The 7,016 flip-flops spend 33.936 mW as internal power,
nearly all of it on the clock pin. A flip-flop whose output never switches
draws a median of 5.04 uW on ``clk_core`` and 0.86 uW on ``clk_csr``, and
the outputs of all of them switch for only 0.609 mW.

Register activity of the top
----------------------------

A register group is one variable loaded in an ``always_ff`` block of one
module instance, as the elaborated RTL shows it. An array is one group, and
the lanes are left out. A monitor beside the testbench compares each group
at every falling edge of its clock with its value one cycle before, so the
load share is the share of that clock's cycles in which any bit of the group
changes. Groups of the register port's own domain count ``clk_csr`` cycles,
all others ``clk_core`` cycles. A group's clock-pin power is the internal
power of its flip-flops in the sign-off's table, and the saving of a clock
gate is that power times the share of cycles in which the group holds. As a
check of the monitor, 408 of the 411 groups agree with the sign-off's
gate-level activity on whether their flip-flops' outputs ever switch. Of the
other three, synthesis merged ``u_gate.tag_ready`` into another register,
and ``u_gate.u_phase.a_modulus`` and ``d_in_slot``, two registers without a
reset, show a few picowatts of switching in the gate-level activity but
never change in the RTL run.

Per unit, with the load share weighted by bits:

.. list-table::
   :header-rows: 1

   * - unit
     - register bits
     - mean load share (%)
     - clock-pin power (mW)
     - saving if gated (mW)
   * - ``rssi_mapper`` outside its units
     - 1
     - 0.00
     - 0.005
     - 0.005
   * - ``u_bank0``
     - 180
     - 3.77
     - 0.859
     - 0.828
   * - ``u_bank1``
     - 180
     - 3.78
     - 0.861
     - 0.829
   * - ``u_bank2``
     - 180
     - 3.77
     - 0.864
     - 0.832
   * - ``u_bank3``
     - 180
     - 3.77
     - 0.865
     - 0.833
   * - ``u_bank4``
     - 180
     - 3.78
     - 0.865
     - 0.834
   * - ``u_bank5``
     - 180
     - 3.77
     - 0.867
     - 0.835
   * - ``u_bank6``
     - 180
     - 3.77
     - 0.857
     - 0.826
   * - ``u_bank7``
     - 180
     - 3.77
     - 0.855
     - 0.824
   * - ``u_coef``
     - 430
     - 31.90
     - 2.291
     - 1.520
   * - ``u_csr``
     - 607
     - 0.29
     - 2.671
     - 2.669
   * - ``u_ctx``
     - 336
     - 0.34
     - 1.578
     - 1.573
   * - ``u_gate``
     - 2725
     - 0.70
     - 13.286
     - 13.192
   * - ``u_readout``
     - 645
     - 1.15
     - 3.185
     - 3.149
   * - ``u_reset_core``
     - 2
     - 0.00
     - 0.013
     - 0.013
   * - ``u_reset_csr``
     - 2
     - 0.01
     - 0.002
     - 0.002
   * - ``u_xbar``
     - 868
     - 3.48
     - 4.010
     - 3.869

Groups of 32 bits or more follow, by bits. The copies of a group in
replicated instances share a row, which gives the bits of each copy and the
range of their shares.

.. list-table::
   :header-rows: 1

   * - register group
     - bits
     - flip-flops
     - load share (%)
     - clock-pin power (mW)
     - saving if gated (mW)
   * - ``u_gate.u_decide.frames``
     - 640
     - 640
     - 1.17
     - 3.143
     - 3.106
   * - ``u_bank0..7.rdata_q``
     - 8 x 64
     - 512
     - 2.41
     - 2.459
     - 2.400
   * - ``u_gate.u_decide.queue_index``
     - 384
     - 384
     - 0.02
     - 1.926
     - 1.926
   * - ``u_gate.u_decide.windows``
     - 384
     - 384
     - 0.11
     - 1.897
     - 1.895
   * - ``u_bank0..7.power_q``
     - 8 x 44
     - 352
     - 2.28 to 2.30
     - 1.720
     - 1.680
   * - ``u_xbar.transit_power_q``
     - 352
     - 352
     - 4.61
     - 1.718
     - 1.639
   * - ``u_readout.u_buffer.data_q``
     - 256
     - 256
     - 1.17
     - 1.243
     - 1.229
   * - ``u_xbar.g_lane[0..3].u_lane.receive_power_q``
     - 4 x 44
     - 176
     - 4.25 to 5.16
     - 0.863
     - 0.821
   * - ``u_bank0..7.active_cell_q``
     - 8 x 16
     - 128
     - 0.00
     - 0.608
     - 0.608
   * - ``u_coef.coef_data``
     - 128
     - 128
     - 42.62
     - 0.734
     - 0.421
   * - ``u_coef.near_data``
     - 128
     - 128
     - 42.62
     - 0.721
     - 0.414
   * - ``u_csr.g_counter[0..3].u_overrun.count``
     - 4 x 32
     - 128
     - 0.00
     - 0.646
     - 0.646
   * - ``u_csr.g_counter[0..3].u_read_skip.count``
     - 4 x 32
     - 128
     - 0.00
     - 0.647
     - 0.647
   * - ``u_csr.g_counter[0..3].u_slot_skip.count``
     - 4 x 32
     - 128
     - 0.00
     - 0.646
     - 0.646
   * - ``u_xbar.transit_tag_cell_q``
     - 128
     - 128
     - 0.00
     - 0.608
     - 0.608
   * - ``u_gate.u_time.frame_base``
     - 88
     - 85
     - 0.08
     - 0.390
     - 0.390
   * - ``u_bank0..7.sweep_count_q``
     - 8 x 10
     - 80
     - 0.58
     - 0.404
     - 0.402
   * - ``u_gate.u_phase.a_candidate``
     - 76
     - 72
     - 0.67
     - 0.323
     - 0.321
   * - ``u_gate.u_time.drops``
     - 76
     - 76
     - 0.00
     - 0.384
     - 0.384
   * - ``u_bank0..7.clear_addr_q``
     - 8 x 9
     - 72
     - 0.14
     - 0.347
     - 0.346
   * - ``u_bank0..7.due_addr_q``
     - 8 x 9
     - 72
     - 19.15
     - 0.316
     - 0.255
   * - ``u_bank0..7.pin_addr_q``
     - 8 x 9
     - 72
     - 19.15
     - 0.318
     - 0.257
   * - ``u_ctx.cell_known``
     - 64
     - 64
     - 0.02
     - 0.304
     - 0.304
   * - ``u_ctx.clear_busy_q``
     - 64
     - 64
     - 0.04
     - 0.323
     - 0.322
   * - ``u_ctx.held_data``
     - 64
     - 64
     - 0.02
     - 0.297
     - 0.296
   * - ``u_ctx.read_data``
     - 64
     - 58
     - 1.68
     - 0.286
     - 0.282
   * - ``u_ctx.write_data``
     - 64
     - 64
     - 0.02
     - 0.296
     - 0.296
   * - ``u_gate.u_decide.cell_hold``
     - 64
     - 64
     - 0.04
     - 0.321
     - 0.321
   * - ``u_gate.u_decide.clear_busy_q``
     - 64
     - 64
     - 0.04
     - 0.323
     - 0.323
   * - ``u_gate.u_decide.open``
     - 64
     - 64
     - 0.18
     - 0.303
     - 0.303
   * - ``u_gate.u_decide.open_adjacent``
     - 64
     - 64
     - 0.04
     - 0.304
     - 0.304
   * - ``u_gate.u_decide.owed``
     - 64
     - 64
     - 0.04
     - 0.322
     - 0.322
   * - ``u_gate.u_decide.owed_discard``
     - 64
     - 64
     - 0.00
     - 0.323
     - 0.323
   * - ``u_gate.u_decide.owed_next``
     - 64
     - 64
     - 0.04
     - 0.322
     - 0.322
   * - ``u_gate.u_decide.rewritten``
     - 64
     - 64
     - 0.04
     - 0.322
     - 0.322
   * - ``u_gate.u_decide.slot_cell``
     - 64
     - 64
     - 0.01
     - 0.303
     - 0.303
   * - ``u_readout.capture_data_q``
     - 64
     - 64
     - 2.30
     - 0.324
     - 0.316
   * - ``u_readout.clear_busy_q``
     - 64
     - 64
     - 0.04
     - 0.323
     - 0.322
   * - ``u_readout.u_buffer.out_data_q``
     - 64
     - 64
     - 1.17
     - 0.312
     - 0.308
   * - ``u_xbar.g_lane[0..3].u_lane.tags_cell_q``
     - 4 x 16
     - 64
     - 0.00
     - 0.303
     - 0.303
   * - ``u_xbar.transit_pair_q``
     - 48
     - 24
     - 4.61
     - 0.093
     - 0.088
   * - ``u_readout.db_difference_q``
     - 36
     - 36
     - 2.31
     - 0.178
     - 0.174
   * - ``u_bank0..7.active_mask_q``
     - 8 x 4
     - 32
     - 9.22
     - 0.160
     - 0.145
   * - ``u_coef.mem_wdata``
     - 32
     - 32
     - 0.58
     - 0.136
     - 0.135
   * - ``u_coef.read_word``
     - 32
     - 32
     - 42.62
     - 0.180
     - 0.103
   * - ``u_coef.write_data_q``
     - 32
     - 32
     - 0.58
     - 0.136
     - 0.135
   * - ``u_csr.coef_write_data``
     - 32
     - 32
     - 0.58
     - 0.136
     - 0.135
   * - ``u_csr.csr_rdata (clk_csr)``
     - 32
     - 32
     - 0.01
     - 0.028
     - 0.028
   * - ``u_csr.hold_wdata (clk_csr)``
     - 32
     - 32
     - 3.40
     - 0.023
     - 0.023
   * - ``u_csr.read_data``
     - 32
     - 32
     - 0.00
     - 0.162
     - 0.162
   * - ``u_csr.u_frames.count``
     - 32
     - 32
     - 0.08
     - 0.155
     - 0.155
   * - ``u_xbar.transit_tag_valid_q``
     - 32
     - 32
     - 0.00
     - 0.123
     - 0.123
   * - the other 288 groups
     - 1012
     - 1009
     - 3.18 (mean)
     - 4.752
     - 4.591

Conclusion
----------

The top's registers hold in most cycles of the workload. Weighted by bits,
they load in 3.56% of cycles, and every unit but ``u_coef`` (31.9%) loads in
under 4%. Their clock pins draw 33.94 mW, nearly a third of the top's
112.5 mW and three fifths of the 53.9 mW outside the lanes. Six families of
groups hold in 94% of cycles or more and carry 3,792 of the 7,056 bits.
Gating each of them by its load would save about 18.3 mW of clock-pin power.

.. list-table::
   :header-rows: 1

   * - groups
     - bits
     - load share (%)
     - saving (mW)
   * - ``u_gate.u_decide.frames``, ``windows`` and ``queue_index``
     - 1,408
     - 0.02 to 1.17
     - 6.93
   * - ``rdata_q`` and ``power_q`` of ``u_bank0`` to ``u_bank7``
     - 864
     - 2.28 to 2.41
     - 4.08
   * - ``u_xbar.transit_power_q`` and the four ``receive_power_q``
     - 528
     - 4.25 to 5.16
     - 2.46
   * - the register port's thirteen 32-bit counters in ``u_csr``
     - 416
     - under 0.09
     - 2.10
   * - ``u_readout.u_buffer.data_q`` and ``out_data_q``
     - 320
     - 1.17
     - 1.54
   * - ``active_cell_q`` of the banks and ``u_xbar.transit_tag_cell_q``
     - 256
     - under 0.01
     - 1.22

Gating every group by its load would save 32.6 mW at most. A clock gate of
the lane draws 2.35 uW on this workload, under half a held flip-flop's
5.04 uW, so a gate pays for itself on any group of two or more bits that
holds in most cycles. ``u_coef.coef_data`` and ``near_data`` load in 42.6%
of cycles and would save 0.84 mW together. The estimate counts flip-flop
clock pins only. The clock tree's leaf buffers below a gate stop with it as
well, and on ``clk_core`` the 1,836 leaf buffers draw 10.3 mW, so a layout
that puts each gate's flip-flops under leaves of their own saves more than
the estimate.
