Run release_1_5_1: make signoff from a clean checkout
=====================================================

Run
---

A fresh clone of commit c517152, beside the project's home so that the
sign-off's ``lock`` check compares the locked files, with ``build/`` an empty
folder, ran ``make signoff`` once, end to end (started 2026-12-22 19:43 UTC,
2 h 24 min 11 s, exit status 0). The flows ran at 4 threads and each whole
sign-off at 8 jobs; the ECO's qualification (run eco_1_5_1), a run of the
kit's extra DRC rules on this layout and the end of the whole sign-off of
commit c2e52b2 (run signoff_c2e52b2) shared the machine.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 20,326 cells in the lane, 30,505 in the top
   * - lane, floorplan to GDS and views
     - DEF and canonical GDS digest equal to release 1.5's
   * - top, floorplan to GDS and views
     - release 1.5's placement and clock tree; the routed ECO's capacitance
       round sized ``rebuffer17175`` to ``sg13g2_buf_2``; the margin
       repairs took ``u_lane0/rst_n`` from +0.665 to +0.922 ns
       (``rebuffer19138`` to ``sg13g2_inv_2``) and hold at the fast corner
       from +0.038 to +0.102 ns on the flow's extraction (5 cells added,
       13 nets routed again); detailed routing with no violation; DEF equal
       to that of run top_23
   * - layout digests (``make layout-sums``)
     - written; recorded in ``runs/release_1_5_1.sums``
   * - hand-off views
     - GDS, LEF, Liberty at three corners, netlist, SPEF at three corners
       and SDC for both levels in ``build/handoff/``
   * - lane, whole sign-off
     - SIGNOFF PASS, 29 checks
   * - top, whole sign-off
     - SIGNOFF PASS, 30 checks
   * - scan shift, 21 chains
     - pass, 16 lane chains of 818 and 819 flops, 4 top chains of 1,734, 1
       of 80; 39 spare flops of the lane and 270 of the whole top (114 its
       own) outside the chains
   * - unknown control outputs after reset (RTL, synthesized, layout)
     - pass
   * - accumulate latency, RTL and routed netlists
     - pass, 6 cycles uncontended, 6 to 11 queued
   * - flat timing, both modes, slow and fast corners
     - no negative slack: ``func`` setup +0.350 ns (slow), hold +0.086 ns
       (fast), both as the top's sign-off
   * - summed IR drop
     - 0.106% on VDD, 0.094% on VSS, against 3%
   * - readout drain, RTL and routed netlists
     - pass, 3,939 and 2,503 cycles
   * - resets, RTL and routed netlists
     - pass, all 11 cases
   * - lane port budgets (``make boundary``)
     - pass, every lane port within its budget in both modes at both
       corners; least margin +0.077 ns (``u_lane0/upd_power[31]``, the
       minimum at the fast corner), the reset +0.243 ns (``u_lane3``, slow
       corner; release 1.5: +0.043 ns into ``u_lane0``), ``in_sync``
       +0.295 ns
   * - control unit bench, five start states
     - pass
   * - equivalence of the placed netlists with the RTL
     - both levels equivalent
   * - formal jobs (``make formal``)
     - 27 of 27 jobs ended as expected
   * - clock gates' enabled shares (``make power-intent``)
     - 280 gates within budget over 88,891 ``clk_core`` cycles
   * - power breakdown (``make power-breakdown``)
     - 14.699 and 72.771 mW, each equal to its report
   * - survivor cases (``make survivor-cases``)
     - 3 of 3 pass
   * - accumulate path unit bench (``make accum``), seeds 1 to 5
     - pass at every seed
   * - spare cells (``make spares``)
     - pass at both levels: 37 clusters and 468 spares in the lane (1.92%,
       farthest register 117.4 um), 111 clusters and 1,368 spares at the
       top (3.04% of 45,008 logic cells, farthest register 127.3 um, 286
       gates and 26 flops within 100 um of the register port's core side)

Sign-off summary lines::

    figures: bench_frame_cycles=652 bench_skipped_windows=0 synth_cells=20326 die_area_um2=1.1671e+06 core_area_um2=1.15e+06 cell_area_um2=4.1459e+05 wire_length_um=9.6744e+05 power_mw=14.699 period_ns=8.51 setup_slack_ns=0.52399 hold_slack_ns=0.029392 timed_endpoints=14078 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS rssi_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_frame_cycles=652 bench_skipped_windows=0 synth_cells=30505 die_area_um2=8.7817e+06 core_area_um2=8.7369e+06 cell_area_um2=8.1574e+05 wire_length_um=5.1362e+06 power_mw=72.771 period_ns=8.51 setup_slack_ns=0.34998 hold_slack_ns=0.085885 timed_endpoints=33939 exceptions=11 excepted_endpoints=2056 max_delays_ns=8.51 clock_register_power_mw=9.4412
    SIGNOFF PASS rssi_mapper: 30 passed; not applicable: frozen, rebuilt, faults, record

The ``record`` check wrote the new figures to ``runs/signoff.csv`` and
compared nothing, as a recording run does.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``rssi_lane``
     - ``rssi_mapper``
   * - setup slack, slow corner (``func``)
     - +0.524 ns
     - +0.350 ns
   * - hold slack, fast corner
     - +0.029 ns
     - +0.086 ns (target at least +0.056 ns)
   * - shift setup slack, slow corner
     - +16.480 ns
     - +4.234 ns
   * - die area (goal)
     - 1,167,131 um2 (at most 1,168,000)
     - 8,781,740 um2 (at most 8,785,000)
   * - spare cells and their tie cells
     - 468 and 156
     - 1,368 and 456
   * - power on the workload, typical corner (goal)
     - 14.699 mW (at most 14.70)
     - 72.771 mW (at most 72.8), each lane counted at its own run's figure;
       the top's own clock tree 4.408 mW (at most 4.508) and with its
       flip-flops 9.441 mW (at most 9.61)
   * - static IR drop, worst rail
     - 0.032%
     - 0.074%
   * - clock: latency, skew, port skew, slew (slow corner; slew typical)
     - 1.531 ns, 0.109 ns, 0.043 ns, 51.2 ps
     - 2.791 ns, 0.502 ns, 0.222 ns, 104.5 ps
   * - workload on the routed netlist
     - 652 cycles a frame, 0 skipped
     - 652 cycles a frame, 0 skipped, from four start states

The top's clock distribution (``make clock-tree-top`` on the same layout in
the project's own build, whose DEF is the release's), as in release 1.5::

    clock report: buffers 1470: trunk 0, ungated 224, behind gates 1246; 120 gates; 1 antenna diodes left out
    clock report: levels from the port 13 to 15, registers and memories
    clock report: top registers 6939, arrival 2.803 to 3.299 ns, median 2.996, mean 3.007, skew 0.496 ns
    clock report: memories 10, arrival 2.457 to 2.592 ns, mean 2.534, 0.473 ns ahead of the registers
    clock report: lanes' registers mean 2.739 ns; top registers +0.268 ns from them
    clock report: largest slew at a register 171.7 ps
    clock wire: 1591 nets, 274.3 mm; by layer (mm) Metal1 0.0, Metal2 34.2, Metal3 37.0, Metal4 37.0, Metal5 139.0, TopMetal1 27.0

Layout digests (``runs/release_1_5_1.sums``)::

    rssi_lane def-sha256 57c38dc3b7083bcccd9bc5696f84cfef0d005e0d2c0b7f613f848654e9c13f1f
    rssi_lane gds-sha256 cf30ded20e95a13e5ae330417b482108b232c38c4f57964e5832878978e18217
    rssi_lane gds-canonical 6d3792517a7a37107219c51370f7c78c080564dc10d21c24aeb6cbd71f626c41
    rssi_mapper def-sha256 416dedc122b812bc79b2a09fd358fb09a6844d313d116a8d95165260d876c10d
    rssi_mapper gds-sha256 13b17bbe18de4039f96827656358dc22b2436eae057f7116c31adb3880bfce09
    rssi_mapper gds-canonical b1e7cd6da3c3605089fb60277f1462ec5f7fff793879329aa3e23b5489d5f833

The project's own build, with the top's routed ECO and margin repairs run on
the routed stage of commit c2e52b2's rebuild (run top_23), gave the same
DEF and canonical digests at both levels (``make layout-sums
LAYOUT_SUMS_EXPECT=runs/release_1_5_1.sums``).

Worst paths
-----------

Each level's worst setup path at the slow corner and worst hold path at the
fast corner in ``func``, from the sign-off's reports
(``scripts/path_excerpt.py``), and the worst path across a lane boundary
from ``make boundary``.

Worst path of ``build/signoff/rssi_lane/timing/func/slow_1p08V_125C/setup.rpt`` (path 6 of 10, setup check)::

    Startpoint: scan_in[3] (input port clocked by clk_core)
    Endpoint: u_output.upd_pair[5]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk_core (rise edge)
                                                     ...
                        0.0649    0.0015    1.6078 ^ u_filter.product[0][27]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                  6.8040    8.4118 v input external delay
         1    2.9061    0.0274    0.0036    8.4154 v scan_in[3] (in)
         1    2.7401    0.0307    0.0940    8.5094 v input3552/X (sg13g2_buf_1)
         1    3.2067    0.0408    0.3250    8.8344 v hold6117/X (sg13g2_dlygate4sd2_1)
                        0.0408    0.0001    8.8345 v u_output.upd_pair[5]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_2)
                                            8.8345   data arrival time

                                  8.5100    8.5100   clock clk_core (rise edge)
                                                     ...
                        0.0620    0.0008    9.9462 ^ u_output.upd_pair[5]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_2)
                                 -0.2550    9.6912   clock uncertainty
                                  0.0000    9.6912   clock reconvergence pessimism
                                 -0.3327    9.3585   library setup time
                                            9.3585   data required time

                                            0.5240   slack (MET)

Worst path of ``build/signoff/rssi_lane/timing/func/fast_1p32V_m40C/hold.rpt`` (path 6 of 10, hold check)::

    Startpoint: coef_data[3] (input port clocked by clk_core)
    Endpoint: u_filter.coef_delay[3]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk_core (rise edge)
                                                     ...
                        0.0303    0.0007    0.6090 ^ u_transform.u_radix8.upper_imag[3]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.3000    0.3090 v input external delay
         2   50.5874    0.0358    0.0263    0.3352 v coef_data[3] (in)
         1    3.3717    0.0264    0.2462    0.5814 v hold6018/X (sg13g2_dlygate4sd3_1)
         1    2.8348    0.0134    0.0406    0.6220 v hold6019/X (sg13g2_buf_1)
         1    7.5801    0.0219    0.0440    0.6660 v input3505/X (sg13g2_buf_1)
                        0.0220    0.0007    0.6667 v u_filter.coef_delay[3]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                            0.6667   data arrival time

                                  0.0000    0.0000   clock clk_core (rise edge)
                                                     ...
                        0.0297    0.0017    0.6814 ^ u_filter.coef_delay[3]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    0.7314   clock uncertainty
                                  0.0000    0.7314   clock reconvergence pessimism
                                 -0.0941    0.6373   library hold time
                                            0.6373   data required time

                                            0.0294   slack (MET)

Worst path of ``build/signoff/rssi_mapper/timing/func/slow_1p08V_125C/setup.rpt`` (path 11 of 20, setup check)::

    Startpoint: u_xbar.g_lane[2].u_lane.receive_pair_q[0]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_xbar.transit_tag_cell_q[12]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk_core (rise edge)
                                                     ...
                        0.1280    0.0035    3.1462 ^ u_xbar.g_lane[2].u_lane.receive_pair_q[0]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                                     ...
         1    5.8203    0.0776    0.4091    4.3304 ^ _29279_/X (sg13g2_and3_2)
                                                     ...
         1  145.0167    1.8701    1.5115    6.7325 ^ _41382_/Y (sg13g2_a22oi_1)
         3  185.9637    1.2913    1.8144    8.5468 v _41383_/Y (sg13g2_inv_1)
         6  104.8949    0.5430    0.8361    9.3829 v rebuffer9683/X (sg13g2_buf_1)
                                                     ...
         1   61.8297    0.5897    0.5564   10.2563 v _43095_/Y (sg13g2_nand2_1)
                                                     ...
                                           10.2678   data arrival time

                                  8.5100    8.5100   clock clk_core (rise edge)
                                                     ...
                        0.1068    0.0013   11.2554 ^ u_xbar.transit_tag_cell_q[12]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2550   11.0004   clock uncertainty
                                  0.1089   11.1093   clock reconvergence pessimism
                                 -0.4916   10.6177   library setup time
                                           10.6177   data required time

                                            0.3500   slack (MET)

Worst path of ``build/signoff/rssi_mapper/timing/func/fast_1p32V_m40C/hold.rpt`` (path 6 of 15, hold check)::

    Startpoint: u_bank7.rdata_q[57]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_bank7.u_mem.u_mem (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk_core (rise edge)
                                                     ...
                        0.0437    0.0120    1.1505 ^ u_bank7.rdata_q[57]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
         4   42.7259    0.0666    0.1859    1.3364 v u_bank7.rdata_q[57]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
         1    3.8950    0.0337    0.0464    1.3828 ^ _24637_/Y (sg13g2_nor2_1)
         1    4.5589    0.0189    0.0293    1.4121 v _24639_/Y (sg13g2_nor3_1)
         1   11.4005    0.0298    0.0514    1.4635 v hold23333/X (sg13g2_buf_1)
                        0.0398    0.0008    1.4643 v u_bank7.u_mem.u_mem/A_DIN[57] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                            1.4643   data arrival time

                                  0.0000    0.0000   clock clk_core (rise edge)
                                                     ...
                        0.0205    0.0003    1.0714 ^ u_bank7.u_mem.u_mem/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                  0.0500    1.1214   clock uncertainty
                                 -0.0811    1.0404   clock reconvergence pessimism
                                  0.3380    1.3784   library hold time
                                            1.3784   data required time

                                            0.0859   slack (MET)

Worst path across a lane boundary by margin, at the fast corner in ``func``, from ``make boundary`` (lane 0's pair update into the crossbar's receive register, a hold check; the lane's minimum budget on ``upd_*`` is 0.000 ns and the top uses 0.077 ns of it)::

    Startpoint: u_lane0/u_output.upd_power[31]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_xbar.g_lane[0].u_lane.receive_power_q[31]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    Path Type: min

    Fanout     Cap    Slew   Delay    Time   Description
    -----------------------------------------------------------------------------
    ...
                      0.03    0.00    1.04 ^ u_lane0/u_output.upd_power[31]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
         2    0.01    0.03    0.14    1.18 v u_lane0/u_output.upd_power[31]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                      0.03    0.00    1.18 v u_lane0/output3591/A (sg13g2_buf_1)
         1    0.00    0.01    0.04    1.22 v u_lane0/output3591/X (sg13g2_buf_1)
                      0.01    0.00    1.22 v u_lane0/hold6167/A (sg13g2_buf_1)
         2    0.09    0.19    0.15    1.37 v u_lane0/hold6167/X (sg13g2_buf_1)
                                             u_lane0/upd_power[31] (rssi_lane)
                      0.20    0.03    1.40 v hold23369/A (sg13g2_buf_1)
         1    0.01    0.02    0.08    1.48 v hold23369/X (sg13g2_buf_1)
                      0.02    0.00    1.48 v u_xbar.g_lane[0].u_lane.receive_power_q[31]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                      1.48   data arrival time
    ...
                      0.05    0.00    1.32 ^ u_xbar.g_lane[0].u_lane.receive_power_q[31]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                              0.05    1.37   clock uncertainty
                             -0.04    1.33   clock reconvergence pessimism
                             -0.09    1.24   library hold time
                                      1.24   data required time
    -----------------------------------------------------------------------------
                                      1.24   data required time
                                     -1.48   data arrival time
    -----------------------------------------------------------------------------
                                      0.24   slack (MET)

Not run
-------

The kit's extra DRC rules on the top (``signoff/rssi_mapper_extra_rules.toml``,
``--only drc`` with its own output folder) were started on this run's
layout at 20:05 UTC and had not ended when the run was recorded, about
2 h 40 min later: the deck's log showed the main rules still executing
(rule ``Cnt.c`` at 22:04 UTC). No verdict was read from it.
