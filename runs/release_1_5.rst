Run release_1_5: make signoff from a clean checkout
===================================================

Run
---

A fresh clone of commit d0e594e, beside the project's home so that the
sign-off's ``lock`` check compares the locked files, with ``build/`` an empty
folder, ran ``make signoff`` once, end to end (started 2026-12-22 05:28 UTC,
1 h 55 min 25 s, exit status 0). The flows ran at 4 threads and each
whole sign-off at 8 jobs; the ECO's qualification (run eco_1_5) and the CI
run shared the machine.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 20,326 cells in the lane, 30,505 in the top
   * - lane, floorplan to GDS and views
     - 37 spare clusters (2 dense), 468 spares and 156 tie cells; 871 clock
       buffers; routed with no violation
   * - top, floorplan to GDS and views
     - layout equal to trial v4 of run top_20 (the same DEF): 111 spare
       clusters (3 dense), 1,368 spares and 456 tie cells; 1,456 clock
       buffers from the tree builder, 712 leaf and 129 branch steps of the
       clock power recovery; 1,254 tracks of overflow at the end of global
       route (no share of the die above capacity), no violation after
       detailed routing
   * - layout digests (``make layout-sums``)
     - written; recorded in ``runs/release_1_5.sums``
   * - hand-off views
     - GDS, LEF, Liberty at three corners, netlist, SPEF at three corners
       and SDC for both levels in ``build/handoff/``
   * - lane, whole sign-off
     - SIGNOFF PASS, 29 checks
   * - top, whole sign-off
     - SIGNOFF OPEN, 29 checks passed, ``electrical`` open on the one row of
       ``signoff/pending`` that names it
   * - scan shift, 21 chains
     - pass, 16 lane chains of 818 and 819 flops, 4 top chains of 1,734, 1
       of 80; 39 spare flops of the lane and 270 of the whole top (114 its
       own) outside the chains
   * - unknown control outputs after reset (RTL, synthesized, layout)
     - pass
   * - accumulate latency, RTL and routed netlists
     - pass, 6 cycles uncontended, 6 to 11 queued
   * - flat timing, both modes, slow and fast corners
     - no negative slack: ``func`` setup +0.350 ns (slow), hold +0.033 ns
       (fast)
   * - summed IR drop
     - 0.107% on VDD, 0.094% on VSS, against 3%
   * - readout drain, RTL and routed netlists
     - pass, 3,939 and 2,503 cycles
   * - resets, RTL and routed netlists
     - pass, all 11 cases
   * - lane port budgets (``make boundary``)
     - pass, every lane port within its budget in both modes at both
       corners; least margin +0.043 ns (the reset into ``u_lane0``, slow
       corner), ``in_sync`` +0.295 ns
   * - control unit bench, five start states
     - pass
   * - equivalence of the placed netlists with the RTL
     - both levels equivalent
   * - formal jobs (``make formal``)
     - 27 of 27 jobs ended as expected
   * - clock gates' enabled shares (``make power-intent``)
     - 280 gates within budget over 88,891 ``clk_core`` cycles
   * - power breakdown (``make power-breakdown``)
     - 14.699 and 72.773 mW, each equal to its report
   * - survivor cases (``make survivor-cases``)
     - 3 of 3 pass
   * - accumulate path unit bench (``make accum``), seeds 1 to 5
     - pass at every seed
   * - spare cells (``make spares``)
     - pass at both levels: 37 clusters and 468 spares in the lane (1.92%,
       farthest register 117.4 um), 111 clusters and 1,368 spares at the
       top (3.04%, farthest register 127.3 um, 286 gates and 26 flops
       within 100 um of the register port's core side)

Sign-off summary lines::

    SIGNOFF PASS rssi_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN rssi_mapper (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, faults, record

The open item::

    OPEN  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer17175/X 300.3 fF (at most 300)
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst rebuffer17175/X 300.3 fF (at most 300)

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
     - +0.033 ns
   * - shift setup slack, slow corner
     - +16.480 ns
     - +4.234 ns
   * - die area (goal)
     - 1,167,131 um2 (at most 1,168,000)
     - 8,781,740 um2 (at most 8,785,000)
   * - synthesized cells; logic cells without buffers, ties and spares
     - 20,326; 19,648
     - 30,505; 28,999 (107,591 in all levels)
   * - spare cells and their tie cells
     - 468 and 156
     - 1,368 and 456
   * - power on the workload, typical corner (goal)
     - 14.699 mW (at most 14.70)
     - 72.773 mW (at most 72.8), each lane counted at its own run's figure;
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

The top's clock distribution (``make clock-tree-top`` on the routed
database, slow corner, wires extracted as the flow extracts them)::

    clock report: buffers 1470: trunk 0, ungated 224, behind gates 1246; 120 gates; 1 antenna diodes left out
    clock report: levels from the port 13 to 15, registers and memories
    clock report: top registers 6939, arrival 2.802 to 3.299 ns, median 2.996, mean 3.007, skew 0.496 ns
    clock report: memories 10, arrival 2.457 to 2.592 ns, mean 2.534, 0.473 ns ahead of the registers
    clock report: lanes' registers mean 2.739 ns; top registers +0.268 ns from them
    clock report: largest slew at a register 171.7 ps
    clock wire: 1591 nets, 274.3 mm; by layer (mm) Metal1 0.0, Metal2 34.2, Metal3 37.0, Metal4 37.0, Metal5 139.0, TopMetal1 27.0

Layout digests (``runs/release_1_5.sums``)::

    rssi_lane def-sha256 57c38dc3b7083bcccd9bc5696f84cfef0d005e0d2c0b7f613f848654e9c13f1f
    rssi_lane gds-sha256 36281050a605e18e74ae3c5281701dd7a5de0315201a1371364a8d697f4c7678
    rssi_lane gds-canonical 6d3792517a7a37107219c51370f7c78c080564dc10d21c24aeb6cbd71f626c41
    rssi_mapper def-sha256 e31946d376bd90b6d5bcb99e6c212693cafe900316fa25f85c7c36efa8056381
    rssi_mapper gds-sha256 d805f68856b79cc24f9f5c2320d7824d70f4f799e4577d0beee51e6ce14955be
    rssi_mapper gds-canonical 1e3845bd6a7e19aab27ee2c636fb1a593b665f7041ab3924ad33e099f559bbd3

The GDS writer stamps each run's dates into the stream and keeps no fixed
element order, so a rebuild is judged by the DEF and the canonical digest.
The lane built apart from this run, in the project's own build folder, gave
the same DEF and canonical digest; the top of build 5 of run top_20, with
another tree, fails both.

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
         1    5.8203    0.0776    0.4091    4.3303 ^ _29279_/X (sg13g2_and3_2)
                                                     ...
         1  145.0167    1.8701    1.5115    6.7324 ^ _41382_/Y (sg13g2_a22oi_1)
         3  185.9637    1.2913    1.8144    8.5468 v _41383_/Y (sg13g2_inv_1)
         6  104.8949    0.5430    0.8361    9.3829 v rebuffer9683/X (sg13g2_buf_1)
                                                     ...
         1   61.8297    0.5897    0.5564   10.2562 v _43095_/Y (sg13g2_nand2_1)
                                                     ...
                                           10.2677   data arrival time

                                  8.5100    8.5100   clock clk_core (rise edge)
                                                     ...
                        0.1068    0.0013   11.2551 ^ u_xbar.transit_tag_cell_q[12]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2550   11.0001   clock uncertainty
                                  0.1089   11.1090   clock reconvergence pessimism
                                 -0.4916   10.6175   library setup time
                                           10.6175   data required time

                                            0.3498   slack (MET)

Worst path of ``build/signoff/rssi_mapper/timing/func/fast_1p32V_m40C/hold.rpt`` (path 6 of 15, hold check)::

    Startpoint: u_bank4.rdata_q[31]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_bank4.u_mem.u_mem (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk_core (rise edge)
                                                     ...
                        0.0343    0.0067    1.1406 ^ u_bank4.rdata_q[31]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
         3   20.7575    0.0402    0.1603    1.3009 v u_bank4.rdata_q[31]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
         1    3.6013    0.0197    0.0452    1.3461 v _25439_/X (sg13g2_xor2_1)
         1    6.3735    0.0198    0.0440    1.3901 v hold22800/X (sg13g2_buf_1)
         1    8.1550    0.0330    0.0346    1.4246 ^ _25440_/Y (sg13g2_nor2_2)
                        0.0440    0.0005    1.4251 ^ u_bank4.u_mem.u_mem/A_DIN[31] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                            1.4251   data arrival time

                                  0.0000    0.0000   clock clk_core (rise edge)
                                                     ...
                        0.0210    0.0003    1.0415 ^ u_bank4.u_mem.u_mem/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                  0.0500    1.0915   clock uncertainty
                                 -0.0801    1.0115   clock reconvergence pessimism
                                  0.3809    1.3924   library hold time
                                            1.3924   data required time

                                            0.0328   slack (MET)

Worst path across a lane boundary at the slow corner in ``func``, from ``make boundary`` (the reset into ``u_lane0``, recovery at its register)::

    Startpoint: u_reset_core.sync$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_lane0/u_transform.multiply_addr[2][3]$_DFF_PN0_
              (recovery check against rising-edge clock clk_core)
    Path Group: asynchronous
    Path Type: max
    Fanout     Cap    Slew   Delay    Time   Description
    -----------------------------------------------------------------------------
                              0.00    0.00   clock clk_core (rise edge)
                              0.00    0.00   clock source latency
         1    0.02    0.06    0.03    0.03 ^ clk_core (in)
                      0.06    0.00    0.03 ^ clkbuf_0_clk_core/A (sg13g2_buf_16)
         1    0.14    0.08    0.14    0.17 ^ clkbuf_0_clk_core/X (sg13g2_buf_16)
                      0.09    0.02    0.20 ^ clkbuf_1_0_0_clk_core/A (sg13g2_buf_8)
         2    0.15    0.14    0.20    0.40 ^ clkbuf_1_0_0_clk_core/X (sg13g2_buf_8)
                      0.14    0.02    0.42 ^ clkbuf_2_0_0_clk_core/A (sg13g2_buf_16)
         1    0.18    0.09    0.19    0.60 ^ clkbuf_2_0_0_clk_core/X (sg13g2_buf_16)
                      0.15    0.06    0.66 ^ clkbuf_3_0__f_clk_core/A (sg13g2_buf_16)
         3    0.32    0.15    0.23    0.89 ^ clkbuf_3_0__f_clk_core/X (sg13g2_buf_16)
                      0.16    0.03    0.93 ^ clkbuf_4_0__f_clk_core/A (sg13g2_buf_16)
         2    0.26    0.12    0.22    1.14 ^ clkbuf_4_0__f_clk_core/X (sg13g2_buf_16)
                      0.16    0.05    1.19 ^ clkbuf_5_0_0_clk_core/A (sg13g2_buf_8)
         1    0.07    0.08    0.20    1.39 ^ clkbuf_5_0_0_clk_core/X (sg13g2_buf_8)
                      0.08    0.02    1.41 ^ clkbuf_6_0__f_clk_core/A (sg13g2_buf_16)
         4    0.28    0.13    0.18    1.59 ^ clkbuf_6_0__f_clk_core/X (sg13g2_buf_16)
                      0.14    0.03    1.62 ^ clkbuf_7_2_0_clk_core/A (sg13g2_buf_8)
         1    0.02    0.04    0.17    1.79 ^ clkbuf_7_2_0_clk_core/X (sg13g2_buf_8)
                      0.04    0.00    1.79 ^ clkbuf_8_2__f_clk_core/A (sg13g2_buf_8)
         5    0.17    0.16    0.20    1.99 ^ clkbuf_8_2__f_clk_core/X (sg13g2_buf_8)
                      0.16    0.03    2.01 ^ clkbuf_leaf_14_clk_core/A (sg13g2_buf_8)
         4    0.12    0.11    0.23    2.24 ^ clkbuf_leaf_14_clk_core/X (sg13g2_buf_8)
                      0.11    0.01    2.25 ^ clkbuf_10_1__f_clk_core/A (sg13g2_buf_8)
         1    0.02    0.04    0.15    2.41 ^ clkbuf_10_1__f_clk_core/X (sg13g2_buf_8)
                      0.04    0.00    2.41 ^ clkbuf_leaf_59_clk_core/A (sg13g2_buf_8)
         7    0.10    0.10    0.16    2.57 ^ clkbuf_leaf_59_clk_core/X (sg13g2_buf_8)
                      0.10    0.01    2.58 ^ clkbuf_12_3__f_clk_core/A (sg13g2_buf_8)
         7    0.11    0.10    0.20    2.78 ^ clkbuf_12_3__f_clk_core/X (sg13g2_buf_8)
                      0.10    0.01    2.78 ^ clkbuf_leaf_88_clk_core/A (sg13g2_buf_8)
         8    0.05    0.06    0.16    2.95 ^ clkbuf_leaf_88_clk_core/X (sg13g2_buf_8)
                      0.06    0.01    2.95 ^ u_reset_core.sync$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         2    0.01    0.08    0.34    3.30 ^ u_reset_core.sync$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
                      0.08    0.00    3.30 ^ _26829_/A0 (sg13g2_mux2_2)
         1    0.01    0.06    0.20    3.50 ^ _26829_/X (sg13g2_mux2_2)
                      0.06    0.00    3.50 ^ load_slew18614/A (sg13g2_buf_8)
         2    0.04    0.05    0.13    3.64 ^ load_slew18614/X (sg13g2_buf_8)
                      0.05    0.00    3.64 ^ load_slew24112/A (sg13g2_buf_16)
         1    0.09    0.05    0.12    3.77 ^ load_slew24112/X (sg13g2_buf_16)
                      0.08    0.03    3.79 ^ fanout16835/A (sg13g2_buf_16)
         1    0.08    0.05    0.14    3.94 ^ fanout16835/X (sg13g2_buf_16)
                      0.06    0.02    3.95 ^ load_slew24237/A (sg13g2_buf_16)
         1    0.04    0.04    0.12    4.08 ^ load_slew24237/X (sg13g2_buf_16)
                      0.04    0.00    4.08 ^ load_slew24243/A (sg13g2_buf_16)
         1    0.03    0.03    0.11    4.19 ^ load_slew24243/X (sg13g2_buf_16)
                      0.03    0.00    4.19 ^ rebuffer12539/A (sg13g2_buf_16)
         1    0.02    0.03    0.10    4.30 ^ rebuffer12539/X (sg13g2_buf_16)
                      0.03    0.00    4.30 ^ load_slew24116/A (sg13g2_buf_16)
         1    0.06    0.04    0.11    4.41 ^ load_slew24116/X (sg13g2_buf_16)
                      0.04    0.01    4.42 ^ load_slew24117/A (sg13g2_buf_16)
         1    0.08    0.05    0.12    4.54 ^ load_slew24117/X (sg13g2_buf_16)
    ... (the path's first 60 lines; the reset reaches the pin with +0.043 ns of the lane's budget left)

Not run
-------

The kit's extra DRC rules on the top (``signoff/rssi_mapper_extra_rules.toml``)
were not run on this layout.
