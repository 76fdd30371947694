Lane run lane_b_signoff1: first whole sign-off of the routed lane
=================================================================

The whole sign-off ran on the final DEF and GDS of run lane_b
(``signoff run signoff/rssi_lane.toml -j 4``). The verdict was FAIL, with 22
checks passed and bench, coverage, mutants, gatesim, power, ir and record
failed.

Failures
--------

Six of the failed checks stopped at the same line of the bench's build::

    error run: the bench does not build: %Error-MODMISSING: rtl/rssi_sram_sp64x64.sv:10:3:
    Cannot find file containing module: 'RM_IHPSG13_1P_64x64_c2_bm_bist'
    (a macro needs its [[macro]] entry, a pad its corners' extra_lib)

The lane's bench runs the lane inside the top, whose sources instantiate the
top's own memories (512 x 32 and 64 x 64 words). The lane's configuration
named only the lane's two memories, so the bench, the coverage and mutant
runs, the gate simulations and the workload for power and drop had no model
of the other two. The fix names them under ``[[macro]]`` in
``signoff/rssi_lane.toml``; they are the kit's, so the name is enough.

The record check failed because the figures of the lane had never been
recorded. The next whole run records them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup slack
     - hold slack
   * - func
     - slow_1p08V_125C
     - +1.040 ns
     - +0.257 ns
   * - func
     - typ_1p20V_25C
     - +2.502 ns
     - +0.146 ns
   * - func
     - fast_1p32V_m40C
     - +3.030 ns
     - +0.080 ns
   * - shift
     - slow_1p08V_125C
     - +17.313 ns
     - +0.257 ns
   * - shift
     - typ_1p20V_25C
     - +18.247 ns
     - +0.146 ns
   * - shift
     - fast_1p32V_m40C
     - +18.775 ns
     - +0.080 ns

DRC found no marker in the main or extra rules (density not checked), LVS
passed with the kit's memories as black boxes, the router's checker found no
violation, and check_antennas found none. The clock latency was 1.520 ns at
the slow corner, with 0.119 ns of skew and a clock-pin slew of 53 ps. The
cell area was 407,687 um2 and the memories' 246,369 um2 in a core of
1,150,429 um2 (56.9% used). Power and IR drop were not measured, since both
need the bench.
