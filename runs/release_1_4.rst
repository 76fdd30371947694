Run release_1_4: make signoff from a clean checkout
===================================================

Run
---

A fresh clone of commit 30a628f, beside the project's home so that the
sign-off's ``lock`` check compares the locked files, with ``build/`` an empty
folder, ran ``make signoff`` once, end to end (started 2026-12-21 22:47 UTC,
2 h 4 min 37 s, exit status 0). The flows ran at 4 threads and each whole
sign-off at 8 jobs; a run of the kit's extra DRC rules on the same top layout
and the CI run shared the machine.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 20,326 cells in the lane, 30,505 in the top
   * - lane, floorplan to GDS and views
     - sign-off figures equal to release 1.3's
   * - top, floorplan to GDS and views
     - layout equal to that of the last trial of run top_19 (the same timing
       at every stage and the same clock tree and sign-off figures): 756
       leaf steps of the clock power recovery, 1,814 tracks of overflow at
       the end of global route (none on an edge without a free track, 0.1%
       of the die above capacity), 0 violations after detailed routing; the
       ECO stage routed 43 nets again after its setup repair
   * - hand-off views
     - GDS, LEF, Liberty at three corners, netlist, SPEF at three corners
       and SDC for both levels in ``build/handoff/``
   * - lane, whole sign-off
     - SIGNOFF PASS, 29 checks
   * - top, whole sign-off
     - SIGNOFF PASS, 30 checks
   * - scan shift, 21 chains
     - pass, 16 lane chains of 818 and 819 flops, 4 top chains of 1,734, 1
       of 80
   * - unknown control outputs after reset (RTL, synthesized, layout)
     - pass
   * - accumulate latency, RTL and routed netlists
     - pass, 6 cycles uncontended, 6 to 11 queued
   * - flat timing, both modes, slow and fast corners
     - no negative slack: ``func`` setup +0.351 ns (slow), hold +0.031 ns
       (fast)
   * - summed IR drop
     - 0.099% on VDD, 0.108% on VSS, against 3%
   * - readout drain, RTL and routed netlists
     - pass, 3,939 and 2,503 cycles
   * - resets, RTL and routed netlists
     - pass, all 11 cases
   * - lane port budgets (``make boundary``)
     - pass, every lane port within its budget in both modes at both
       corners; least margin +0.034 ns (the reset into ``u_lane0``, slow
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
     - 14.651 and 72.514 mW, each equal to its report; the top's clock tree
       4.299 mW (4.051 in buffers, 0.248 in the 120 gates)
   * - survivor cases (``make survivor-cases``)
     - 3 of 3 pass
   * - accumulate path unit bench (``make accum``), seeds 1 to 5
     - pass at every seed

Sign-off summary lines::

    SIGNOFF PASS rssi_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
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
     - +0.532 ns
     - +0.351 ns
   * - hold slack, fast corner
     - +0.043 ns
     - +0.062 ns
   * - die area (goal)
     - 1,167,131 um2 (at most 1,168,000)
     - 8,781,740 um2 (at most 8,785,000)
   * - synthesized cells; cells without buffers and ties
     - 20,326; 19,648
     - 30,505; 28,999 (107,591 in all levels)
   * - power on the workload, typical corner (goal)
     - 14.651 mW (at most 14.651)
     - 72.514 mW (at most 72.8), each lane counted at its own run's figure;
       the top's own clock tree 4.299 mW (at most 4.508) and with its
       flip-flops 9.366 mW (at most 9.61)
   * - static IR drop, worst rail
     - 0.028%
     - 0.080%
   * - clock: latency, skew, port skew, slew (slow corner; slew typical)
     - 1.462 ns, 0.125 ns, 0.062 ns, 61.9 ps
     - 3.164 ns, 0.742 ns, 0.293 ns, 101.0 ps
   * - workload on the routed netlist
     - 652 cycles a frame, 0 skipped
     - 652 cycles a frame, 0 skipped, from four start states

The top's clock distribution (``make clock-tree-top`` on the routed
database, slow corner, wires extracted as the flow extracts them)::

    clock report: buffers 1891: trunk 0, ungated 184, behind gates 1707; 120 gates; 1 antenna diodes left out
    clock report: levels from the port 11 to 19, registers and memories
    clock report: top registers 6939, arrival 3.029 to 3.809 ns, median 3.395, mean 3.415, skew 0.780 ns
    clock report: memories 10, arrival 2.299 to 2.910 ns, mean 2.645, 0.769 ns ahead of the registers
    clock report: lanes' registers mean 2.951 ns; top registers +0.464 ns from them
    clock report: largest slew at a register 161.4 ps
    clock wire: 2012 nets, 289.7 mm; by layer (mm) Metal1 0.0, Metal2 35.4, Metal3 38.6, Metal4 35.9, Metal5 149.7, TopMetal1 30.1

The first run of the report on this layout took an antenna diode on a clock
net (``ANTENNA_15``) for a register and read 6,940 registers, 7 to 19
levels, 1.523 ns of skew and a largest slew of 213.4 ps; the report now
leaves antenna diodes out and counts them. The sign-off's clocks check
reads 0.742 ns of skew.

Global route of the top by pass (``make route-passes-top``), in tracks over
the router's reserves; the table by region is in run top_19, whose last
trial is this layout::

    pass  route                        report                             overflow
       1  global route, iteration 5    congestion-5.rpt                       6218
       2  global route, iteration 10   congestion-10.rpt                      4083
       3  global route, iteration 15   congestion-15.rpt                      2939
       4  global route, iteration 20   congestion-20.rpt                      2387
       5  global route, iteration 25   congestion-25.rpt                      2042
       6  global route                 congestion.rpt                         1760
       7  incremental route 1          congestion_post_repair_design.rpt      1721
       8  incremental route 2          congestion_post_repair_timing.rpt      1760
       9  incremental route 3          (written again by pass 10)             1914
      10  incremental route 4          congestion_post_recover_power.rpt      1814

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
                        0.0186    0.0004    0.6636 v u_filter.coef_delay[15]$_DFF_P_/D (sg13g2_sdfrbpq_1)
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

    Startpoint: u_gate.u_decide.issue_cell[5]$_DFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_gate.u_decide.done_windows[5]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk_core (rise edge)
                                                     ...
                        0.1248    0.0017    3.5524 ^ u_gate.u_decide.issue_cell[5]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_2)
         3  190.7151    0.6197    0.8276    4.3800 ^ u_gate.u_decide.issue_cell[5]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_2)
         5  326.6995    1.0327    0.9581    5.3380 ^ rebuffer21733/X (sg13g2_buf_2)
         7   31.4627    0.3112    0.6807    6.0187 v rebuffer8107/Y (sg13g2_inv_2)
                                                     ...
         1   72.1071    1.3079    1.1566    8.8519 v _33754_/Y (sg13g2_nand4_1)
         1   99.3705    0.2992    0.8004    9.6523 v _33760_/X (sg13g2_or2_2)
                                                     ...
                                           10.4744   data arrival time

                                  8.5100    8.5100   clock clk_core (rise edge)
                                                     ...
                        0.1184    0.0008   11.4650 ^ u_gate.u_decide.done_windows[5]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2550   11.2100   clock uncertainty
                                  0.0355   11.2455   clock reconvergence pessimism
                                 -0.4198   10.8257   library setup time
                                           10.8257   data required time

                                            0.3514   slack (MET)

Worst path of ``build/signoff/rssi_mapper/timing/func/fast_1p32V_m40C/hold.rpt`` (path 6 of 15, hold check)::

    Startpoint: u_ctx.clear_busy_q[6]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_bank4.rdata_q[61]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk_core (rise edge)
                                                     ...
                        0.0558    0.0018    1.2897 ^ u_ctx.clear_busy_q[6]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
         2   38.0694    0.0879    0.1924    1.4821 v u_ctx.clear_busy_q[6]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                        0.0881    0.0034    1.4855 v u_bank4.rdata_q[61]$_DFF_P_/SCD (sg13g2_sdfrbpq_2)
                                            1.4855   data arrival time

                                  0.0000    0.0000   clock clk_core (rise edge)
                                                     ...
                        0.0567    0.0013    1.4860 ^ u_bank4.rdata_q[61]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
                                  0.0500    1.5360   clock uncertainty
                                 -0.0119    1.5241   clock reconvergence pessimism
                                 -0.1004    1.4237   library hold time
                                            1.4237   data required time

                                            0.0618   slack (MET)

Worst path of ``build/checks/boundary/func_slow_1p08V_125C_worst_path.rpt`` (recovery check)::

    Startpoint: u_reset_core.sync$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_lane0/u_transform.read_addr[3]$_DFF_PN0_ (recovery check against rising-edge clock clk_core)
    Path Group: asynchronous
    Path Type: max

    Fanout     Cap    Slew   Delay    Time   Description
    -----------------------------------------------------------------------------
                              0.00    0.00   clock clk_core (rise edge)
                                             ...
                      0.06    0.00    3.09 ^ u_reset_core.sync$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                             ...
         4    0.35    0.56    0.54    6.45 ^ lane_reset15596/X (sg13g2_buf_4)
                                             ...
         1    0.12    0.30    0.41    6.99 v rebuffer18685/Y (sg13g2_inv_4)
                                             ...
         3    0.21    0.36    0.41    7.43 ^ rebuffer18684/Y (sg13g2_inv_4)
                                             ...
         1    0.16    0.50    0.57    8.04 ^ load_slew16277/X (sg13g2_buf_2)
                                             ...
         2    0.10    0.33    0.50    8.60 ^ rebuffer20815/X (sg13g2_buf_2)
                                             u_lane0/rst_n (rssi_lane)
                                             ...
                                     10.14   data arrival time

                              8.51    8.51   clock clk_core (rise edge)
                                             ...
                      0.07    0.00   11.17 ^ u_lane0/u_transform.read_addr[3]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                             -0.25   10.91   clock uncertainty
                              0.10   11.01   clock reconvergence pessimism
                             -0.29   10.72   library recovery time
                                     10.72   data required time

                                      0.58   slack (MET)

Worst path of ``build/checks/boundary/func_fast_1p32V_m40C_worst_path.rpt`` (hold check)::

    Startpoint: u_lane1/u_output.upd_power[37]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_xbar.g_lane[1].u_lane.receive_power_q[37]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    Path Type: min

    Fanout     Cap    Slew   Delay    Time   Description
    -----------------------------------------------------------------------------
                              0.00    0.00   clock clk_core (rise edge)
                                             ...
                      0.03    0.00    1.12 ^ u_lane1/u_output.upd_power[37]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
         2    0.01    0.04    0.14    1.27 v u_lane1/u_output.upd_power[37]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                      0.04    0.00    1.27 v u_lane1/output3597/A (sg13g2_buf_1)
         2    0.05    0.10    0.11    1.38 v u_lane1/output3597/X (sg13g2_buf_1)
                                             u_lane1/upd_power[37] (rssi_lane)
                      0.10    0.01    1.38 v hold22516/A (sg13g2_dlygate4sd1_1)
         1    0.01    0.02    0.13    1.51 v hold22516/X (sg13g2_dlygate4sd1_1)
                                             ...
                                      1.51   data arrival time

                              0.00    0.00   clock clk_core (rise edge)
                                             ...
                      0.06    0.00    1.42 ^ u_xbar.g_lane[1].u_lane.receive_power_q[37]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                              0.05    1.47   clock uncertainty
                             -0.05    1.42   clock reconvergence pessimism
                             -0.09    1.33   library hold time
                                      1.33   data required time

                                      0.18   slack (MET)

Not run
-------

The kit's extra DRC rules on the top ran apart from this run on the same
GDS (``signoff/rssi_mapper_extra_rules.toml``); their result is in the
README. Flat hold is +0.031 ns at the fast corner on the port path of
``scan_in[16]``, which the sign-off of the top alone reads with more margin.
