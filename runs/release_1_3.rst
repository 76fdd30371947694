Run release_1_3: make signoff from a clean checkout
===================================================

Run
---

A fresh clone of commit 540a1d0, with ``build/`` an empty folder, ran ``make
signoff`` once, end to end (started 2026-12-21 18:23 UTC, 96 min 0 s). The
flows ran at 4 threads and each whole sign-off at 8 jobs. The clone lay
outside the project's home, where the sign-off's ``lock`` check finds no
locked files to compare and reports it as not applicable; the same check,
run on its own (``--only lock``) in a checkout of the same configuration
and limits, passed at both levels.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 20,326 cells in the lane, 30,505 in the top
   * - lane, floorplan to GDS and views
     - sign-off figures equal to release 1.2's
   * - top, floorplan to GDS and views
     - layout equal to that of the last trial of run top_18 (the same
       timing at every stage and the same clock tree figures): 168 tracks
       of overflow at placement, 1,263 tracks at the end of global route
       (none on an edge without a free track, 0.1% of the die above
       capacity), 0 violations after detailed routing; the ECO stage routed
       4 nets again after its setup repair
   * - hand-off views
     - GDS, LEF, Liberty at three corners, netlist, SPEF at three corners
       and SDC for both levels in ``build/handoff/``
   * - lane, whole sign-off
     - SIGNOFF PASS, 28 checks
   * - top, whole sign-off
     - SIGNOFF OPEN, 28 checks passed, ``goals`` open on the three power
       goals that ``signoff/pending`` lists
   * - scan shift, 21 chains
     - pass, 16 lane chains of 818 and 819 flops, 4 top chains of 1,734, 1
       of 80
   * - unknown control outputs after reset (RTL, synthesized, layout)
     - pass
   * - accumulate latency, RTL and routed netlists
     - pass, 6 cycles uncontended, 6 to 11 queued
   * - flat timing, both modes, slow and fast corners
     - no negative slack: ``func`` setup +0.152 ns (slow), hold +0.030 ns
       (fast)
   * - summed IR drop
     - 0.111% on VDD, 0.101% on VSS, against 3%
   * - readout drain, RTL and routed netlists
     - pass, 3,939 and 2,503 cycles
   * - resets, RTL and routed netlists
     - pass, all 11 cases
   * - lane port budgets (``make boundary``)
     - pass, every lane port within its budget in both modes at both
       corners; least margin +0.054 ns (the pair updates' minimum, fast
       corner)
   * - control unit bench, five start states
     - pass
   * - equivalence of the placed netlists with the RTL
     - both levels equivalent
   * - formal jobs (``make formal``)
     - 27 of 27 jobs ended as expected
   * - clock gates' enabled shares (``make power-intent``)
     - 280 gates within budget over 88,891 ``clk_core`` cycles
   * - power breakdown (``make power-breakdown``)
     - 14.651 and 74.021 mW, each equal to its report; the top's clock tree
       5.715 mW (5.132 in buffers and delay cells, 0.583 in the 289 gates
       and copies)
   * - survivor cases (``make survivor-cases``)
     - 3 of 3 pass
   * - accumulate path unit bench (``make accum``), seeds 1 to 5
     - pass at every seed

Sign-off summary lines::

    SIGNOFF PASS rssi_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN rssi_mapper (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, faults, record

The top's open goals::

    fail power_mw: 74.021 (at most 72.8)
    fail clock_register_power_mw: 10.837 (at most 9.61)
    fail clock_power_mw: 5.7153 (at most 4.508)

``make signoff`` ended with exit status 0: an OPEN verdict, whose failures are all on the pending list, lets it go on. The ``record`` check wrote the new figures to
``runs/signoff.csv`` and compared nothing, as a recording run does.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``rssi_lane``
     - ``rssi_mapper``
   * - setup slack, slow corner (``func``)
     - +0.532 ns
     - +0.152 ns
   * - hold slack, fast corner
     - +0.043 ns
     - +0.030 ns
   * - die area (goal)
     - 1,167,131 um2 (at most 1,168,000)
     - 8,781,740 um2 (at most 8,785,000)
   * - synthesized cells; cells without buffers and ties
     - 20,326; 19,648
     - 30,505; 28,999 (107,591 in all levels)
   * - power on the workload, typical corner (goal)
     - 14.651 mW (at most 14.651)
     - 74.021 mW (at most 72.8), each lane counted at its own run's figure;
       the top's own clock tree 5.715 mW (at most 4.508) and with its
       flip-flops 10.837 mW (at most 9.61)
   * - static IR drop, VDD
     - 0.028%
     - 0.084%
   * - clock: latency, skew, port skew, slew (slow corner; slew typical)
     - 1.462 ns, 0.125 ns, 0.062 ns, 61.9 ps
     - 2.689 ns, 0.357 ns, 0.131 ns, 108.5 ps
   * - workload on the routed netlist
     - 652 cycles a frame, 0 skipped
     - 652 cycles a frame, 0 skipped, from four start states

The top's clock distribution (``make clock-tree-top`` on the routed
database, slow corner, wires extracted as the flow extracts them)::

    clock report: buffers 1695: trunk 18, ungated 262, behind gates 1415; 289 gates
    clock report: levels from the port 10 to 14, registers and memories
    clock report: top registers 6939, arrival 2.740 to 3.156 ns, median 2.894, mean 2.896, skew 0.417 ns
    clock report: memories 10, arrival 2.461 to 2.628 ns, mean 2.530, 0.366 ns ahead of the registers
    clock report: lanes' registers mean 2.455 ns; top registers +0.441 ns from them
    clock report: largest slew at a register 178.9 ps
    clock wire: 1985 nets, 248.0 mm; by layer (mm) Metal1 0.0, Metal2 32.1, Metal3 37.1, Metal4 45.6, Metal5 122.4, TopMetal1 10.9

Global route of the top, tracks over the router's reserves by region at the
end of global route (``scripts/check_top_congestion.py``; the first route
had 41,264 tracks over on 17,086 gcell edges before the router's extra
passes). The trunk's own tracks were not counted apart from the other
clock nets.

.. list-table::
   :header-rows: 1

   * - region
     - gcells over
     - tracks over
   * - crossbar channel
     - 390
     - 526
   * - south bank row
     - 420
     - 496
   * - north bank row
     - 86
     - 90
   * - receive channel
     - 49
     - 61
   * - south bank row and crossbar channel, east ends
     - 5
     - 5
   * - all (the gate's limit 2,500, no edge short of tracks)
     -
     - 1,263

Worst paths
-----------

Each level's worst setup path at the slow corner and worst hold path at the
fast corner in ``func``, from the sign-off's reports
(``scripts/path_excerpt.py``), and the worst paths across a lane boundary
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
                        0.0537    0.0018    1.5355 ^ u_transform.u_radix8.odd_real[1][3]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                  6.8040    8.3395 v input external delay
         1    3.2183    0.0278    0.0039    8.3435 v scan_in[3] (in)
         1    2.2115    0.0284    0.0920    8.4355 v input3552/X (sg13g2_buf_1)
         1    3.4721    0.0419    0.3248    8.7603 v hold6003/X (sg13g2_dlygate4sd2_1)
                        0.0419    0.0003    8.7606 v u_output.upd_pair[5]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1)
                                            8.7606   data arrival time

                                  8.5100    8.5100   clock clk_core (rise edge)
                                                     ...
                        0.0703    0.0014    9.8801 ^ u_output.upd_pair[5]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2550    9.6251   clock uncertainty
                                  0.0000    9.6251   clock reconvergence pessimism
                                 -0.3325    9.2926   library setup time
                                            9.2926   data required time

                                            0.5320   slack (MET)

Worst path of ``build/signoff/rssi_lane/timing/func/fast_1p32V_m40C/hold.rpt`` (path 6 of 10, hold check)::

    Startpoint: coef_data[15] (input port clocked by clk_core)
    Endpoint: u_filter.coef_delay[15]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk_core (rise edge)
                                                     ...
                        0.0317    0.0012    0.5882 ^ u_transform.u_radix8.held_even_real[3][8]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.3000    0.2882 v input external delay
         2   75.0449    0.0506    0.0386    0.3269 v coef_data[15] (in)
         1    2.6112    0.0249    0.2541    0.5810 v hold5882/X (sg13g2_dlygate4sd3_1)
         1    3.1697    0.0140    0.0406    0.6216 v hold5883/X (sg13g2_buf_1)
         1    5.8918    0.0186    0.0416    0.6632 v input3486/X (sg13g2_buf_1)
                                                     ...
                                            0.6636   data arrival time

                                  0.0000    0.0000   clock clk_core (rise edge)
                                                     ...
                        0.0329    0.0018    0.6634 ^ u_filter.coef_delay[15]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    0.7134   clock uncertainty
                                  0.0000    0.7134   clock reconvergence pessimism
                                 -0.0929    0.6205   library hold time
                                            0.6205   data required time

                                            0.0431   slack (MET)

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

