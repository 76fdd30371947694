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
     - 1,695
     - 10 to 14
     - routed 2.740 to 3.156, 0.417 (sign-off 0.357)
     - the receive channel under the south bank row, and the routes' detours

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

The designed version was tried with receive taps of its own for the
receive channel, fed beside each lane's level 2 node. The full channel left
no room for their branches, which legalization placed north of the bank
row, so their routes crossed it three times: the sign-off read 0.842 ns of
skew and failed the port skew limit (0.540 ns against 0.5). The taps are
off (``CLOCK_RECEIVE_TAPS``). A delay cell that the second balance put in
front of a lane's pin landed across the bank row from it and delayed lane 2
by 0.8 ns, so after global routing the lanes keep their drivers. A data net
of 620 um from a weak cell met its slew limit on the global route's wires
and missed it by 0.3 ps once extracted; the repair after global routing now
keeps a tenth of each limit in hand.

The last trial ran the flow of commit 34be8d9 from the placement of release
1.2's commit, which this flow does not change, and the sign-off's
``parasitics``, ``slack``, ``clocks``, ``electrical`` and ``power`` checks on
it, all of which passed. The release run (run release_1_3) builds the same
layout from a clean checkout.

.. list-table::
   :header-rows: 1

   * - ``clk_core``
     - release 1.2 (run release_1_2, its layout rebuilt)
     - designed distribution (last trial)
   * - clock gates and gate copies
     - 120
     - 289
   * - buffers: trunk, ungated, behind gates
     - 1,891: 0, 184, 1,707
     - 1,695: 18, 262, 1,415
   * - levels from the port to a register or memory
     - 11 to 19
     - 10 to 14
   * - routed clock wire
     - 288.7 mm
     - 248.0 mm
   * - by layer, Metal2, Metal3, Metal4, Metal5, TopMetal1 (mm)
     - 36.6, 40.2, 34.7, 147.4, 29.8
     - 32.1, 37.1, 45.6, 122.4, 10.9
   * - skew over the top's registers, slow corner (sign-off)
     - 0.670 ns
     - 0.357 ns
   * - latency, port skew (sign-off)
     - 3.112 ns, 0.312 ns
     - 2.689 ns, 0.131 ns
   * - top's registers against the lanes' registers, slow corner, routed
     - +0.460 ns
     - +0.441 ns
   * - clock slew at the registers, typical corner (sign-off)
     - 73.9 ps
     - 108.5 ps
   * - clock tree's workload power, typical corner (sign-off)
     - 4.508 mW
     - 5.715 mW
   * - setup at the slow corner, hold at the fast corner (sign-off)
     - +0.254 ns, +0.037 ns
     - +0.152 ns, +0.030 ns

The figures without "sign-off" are from ``make clock-tree-top`` on the routed
database with the wires extracted as the flow extracts them; its count of
levels takes each buffer, delay cell and gate as one. Release 1.2's layout is
that of ``make`` at its commit, rebuilt for this comparison.

By kind, the clock tree's 5.715 mW on the sign-off's workload are the leaves
(1.7 mW, most of them behind gates), the tap branches (1.3 mW), the trunk
(1.1 mW), the gate branch buffers (0.8 mW), the gates' and copies' own clock
pins (0.6 mW) and the tap delays (0.25 mW) (the sign-off's instance power of
an earlier trial of the same structure). The ungated part, trunk, tap
branches and gates, takes about 3 mW, where release 1.2's tree kept most of
its buffers behind the gates.

Not done: a second balance that reads extracted wires after detailed
routing, room in the receive channel for its clock cells, and smaller cells
on the trunk and the tap branches, which would cut the ungated power.

Worst paths
-----------

The last trial's worst setup path at the slow corner and worst hold path at
the fast corner in ``func``, from the sign-off's reports of the top, and the
worst paths across a lane boundary from ``make boundary`` on the same layout
(``scripts/path_excerpt.py``). The lane is unchanged; its paths are in run
release_1_3.

Worst path of ``build/signoff/rssi_mapper/timing/func/slow_1p08V_125C/setup.rpt`` (path 11 of 20, setup check)::

    Startpoint: u_gate.u_decide.issue_cell[0]$_DFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_gate.u_decide.done_windows[5]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk_core (rise edge)
                                                     ...
                        0.0788    0.0008    2.8185 ^ u_gate.u_decide.issue_cell[0]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_2)
         3  206.5690    0.6695    0.8341    3.6526 ^ u_gate.u_decide.issue_cell[0]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_2)
         5  279.9583    0.8906    0.9496    4.6022 ^ rebuffer18564/X (sg13g2_buf_2)
                                                     ...
         1   91.8427    1.6520    1.4211    8.8834 v _33759_/Y (sg13g2_nand4_1)
         1   38.6378    0.2431    0.7409    9.6243 v remap22881/X (sg13g2_or3_1)
                                                     ...
                                           10.2732   data arrival time

                                  8.5100    8.5100   clock clk_core (rise edge)
                                                     ...
                        0.0355    0.0002   11.0508 ^ u_gate.u_decide.done_windows[5]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2550   10.7958   clock uncertainty
                                  0.0736   10.8694   clock reconvergence pessimism
                                 -0.4442   10.4252   library setup time
                                           10.4252   data required time

                                            0.1521   slack (MET)

Worst path of ``build/signoff/rssi_mapper/timing/func/fast_1p32V_m40C/hold.rpt`` (path 6 of 15, hold check)::

    Startpoint: u_bank5.power_q[1]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_bank5.u_mem.u_mem (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk_core (rise edge)
                                                     ...
                        0.0232    0.0013    1.1089 ^ u_bank5.power_q[1]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
         3   63.6782    0.0828    0.1934    1.3023 v u_bank5.power_q[1]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
         2   10.8913    0.0305    0.0714    1.3738 ^ _24985_/Y (sg13g2_a21oi_2)
         1    4.4170    0.0273    0.0416    1.4153 v _24986_/Y (sg13g2_xnor2_1)
                                                     ...
         1   38.4956    0.0582    0.0751    1.5238 ^ rebuffer14661/X (sg13g2_buf_2)
                                                     ...
                                            1.5299   data arrival time

                                  0.0000    0.0000   clock clk_core (rise edge)
                                                     ...
                        0.0212    0.0003    1.1102 ^ u_bank5.u_mem.u_mem/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                  0.0500    1.1602   clock uncertainty
                                 -0.0126    1.1476   clock reconvergence pessimism
                                  0.3523    1.4999   library hold time
                                            1.4999   data required time

                                            0.0300   slack (MET)

Worst path of ``build/checks/boundary/func_slow_1p08V_125C_worst_path.rpt`` (recovery check)::

    Startpoint: u_reset_core.sync$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_lane3/u_transform.read_addr[3]$_DFF_PN0_ (recovery check against rising-edge clock clk_core)
    Path Group: asynchronous
    Path Type: max

    Fanout     Cap    Slew   Delay    Time   Description
    -----------------------------------------------------------------------------
                              0.00    0.00   clock clk_core (rise edge)
                                             ...
                      0.06    0.00    2.76 ^ u_reset_core.sync$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                             ...
         1    0.13    0.36    0.40    5.34 v rebuffer19787/Y (sg13g2_inv_2)
                                             ...
         3    0.22    1.35    1.21    6.58 ^ rebuffer19788/Y (sg13g2_inv_1)
                                             ...
         1    0.13    0.43    0.73    7.36 ^ load_slew16276/X (sg13g2_buf_2)
                                             ...
         2    0.15    0.48    0.58    7.99 ^ rebuffer22466/X (sg13g2_buf_2)
                                             u_lane3/rst_n (rssi_lane)
                                             ...
                                      9.59   data arrival time

                              8.51    8.51   clock clk_core (rise edge)
                                             ...
                      0.07    0.00   10.73 ^ u_lane3/u_transform.read_addr[3]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                             -0.25   10.48   clock uncertainty
                              0.03   10.51   clock reconvergence pessimism
                             -0.29   10.22   library recovery time
                                     10.22   data required time

                                      0.63   slack (MET)

Worst path of ``build/checks/boundary/func_fast_1p32V_m40C_worst_path.rpt`` (hold check)::

    Startpoint: u_lane2/u_output.upd_power[27]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_xbar.g_lane[2].u_lane.receive_power_q[27]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    Path Type: min

    Fanout     Cap    Slew   Delay    Time   Description
    -----------------------------------------------------------------------------
                              0.00    0.00   clock clk_core (rise edge)
                                             ...
                      0.03    0.00    0.97 ^ u_lane2/u_output.upd_power[27]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
         2    0.01    0.03    0.13    1.10 v u_lane2/u_output.upd_power[27]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                                             ...
         1    0.00    0.01    0.04    1.14 v u_lane2/output3586/X (sg13g2_buf_1)
                                             ...
         2    0.05    0.12    0.10    1.25 v u_lane2/hold6031/X (sg13g2_buf_1)
                                             u_lane2/upd_power[27] (rssi_lane)
                                             ...
         1    0.00    0.02    0.06    1.32 v hold24723/X (sg13g2_buf_1)
                                             ...
                                      1.37   data arrival time

                              0.00    0.00   clock clk_core (rise edge)
                                             ...
                      0.04    0.00    1.24 ^ u_xbar.g_lane[2].u_lane.receive_power_q[27]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                              0.05    1.29   clock uncertainty
                             -0.01    1.27   clock reconvergence pessimism
                             -0.09    1.18   library hold time
                                      1.18   data required time

                                      0.19   slack (MET)
