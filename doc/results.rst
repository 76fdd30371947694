Timing and latency results
==========================

The figures below come from the release run (run release_1_7): both
levels with their spare clusters, the lane's layout that of release 1.6
and the top's that of run top_25, rebuilt from a clean checkout, with each
level's netlist and parasitics as sign-off extracted them.

Flat timing
-----------

``make flat-timing`` reads both levels flat: the top's netlist and SPEF, and
the lane's netlist and SPEF once for each of the four instances, with the
top's constraints in each mode. The lane's own constraints are not read, so
every path across a lane boundary is timed from register to register with
the real clock arrivals of both levels.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - worst setup slack
     - worst hold slack
   * - ``func``
     - slow, 1.08 V, 125 C
     - +0.253 ns
     - +0.205 ns
   * - ``func``
     - fast, 1.32 V, -40 C
     - +2.993 ns
     - +0.093 ns
   * - ``shift``
     - slow
     - +0.914 ns
     - +0.205 ns
   * - ``shift``
     - fast
     - +5.835 ns
     - +0.093 ns

Sign-off of the top with the lane as a hardened block read +0.268 ns setup
and +0.093 ns hold in ``func``, and the lane's own sign-off +0.254 ns setup.
The worst flat setup path lies inside a lane, from
``u_transform.twiddle_held_real[10]`` to a partial product register of the
transform's multiplier in ``u_lane1``, and is the lane's own worst path.
The worst flat hold path is ``u_bank5.power_q[3]`` into bank 5's memory. The top's port budgets count from the mean clock arrival over the
top's own registers, as in the top's sign-off. In ``shift`` both reset
ports are held inactive, and the worst ``shift`` setup path is the register
port's read word (``u_csr.hold_word[5]`` into ``u_csr.read_data[2]``).

Paths across a lane boundary
----------------------------

``make boundary`` reads the same flat design and takes, for every bit of
every lane port, the worst path through the pin. Its results and the lane's
port budgets are in "Integration notes", section Lane port budgets.

The worst flat slack of the paths through each group of lane ports, in
``func`` over the four lanes:

.. list-table::
   :header-rows: 1

   * - group
     - setup, slow corner
     - at pin
     - hold, fast corner
   * - ``in_sync``
     - +1.830 ns
     - ``u_lane3/in_sync``
     - +0.401 ns
   * - ``in_*``
     - +0.865 ns
     - ``u_lane2/in_valid``
     - +0.484 ns
   * - ``coef_*``
     - +2.638 ns
     - ``u_lane2/coef_data[27]``
     - +0.571 ns
   * - ``cfg_*``
     - +2.996 ns
     - ``u_lane1/cfg_enable``
     - +0.625 ns
   * - ``rst_n``
     - +0.826 ns
     - ``u_lane0/rst_n``
     - +1.878 ns
   * - ``upd_*``
     - +5.646 ns
     - ``u_lane2/upd_power[12]``
     - +0.247 ns
   * - ``stat_*``
     - +4.174 ns
     - ``u_lane2/stat_ready``
     - +0.324 ns
   * - ``scan_*``
     - +0.868 ns
     - ``u_lane2/scan_out[1]``
     - +0.349 ns

Every path across a lane boundary meets, with the real delays of both
levels, and every group stays within the lane's budget.

Accumulate latency
------------------

``make latency`` runs the accumulate-latency bench on the RTL and on the
routed netlists of both levels. It counts clock edges from the lane's
output register loading an update to the bank memory's write of that
update, and checks each write against its expected latency. With one open
window (uncontended) every write of every lane and bank pair takes 6
cycles, within the specification's bound of 7. With four aligned windows per
carrier the writes of one pair queue in the bank, and the n-th write of a
pair takes ``6 + 4 floor(n / 2) + (n mod 2)`` cycles, which is 6, 7, 10 and
11 for the four writes.

.. list-table::
   :header-rows: 1

   * - run
     - writes
     - lane and bank pairs
     - latency of every pair
   * - uncontended, routed netlists
     - 1,536
     - 32 of 32, 48 writes each
     - 6 cycles
   * - queued, routed netlists
     - 65,356
     - 32 of 32, 2,008 to 2,048 writes each
     - 6 to 11 cycles, 16,339 writes at each of 6, 7, 10 and 11

The RTL gives the same counts and latencies.

Sustained workload
------------------

The testbench's ``workload`` run drives four aligned windows per carrier on
all four carriers for 64 frames at 128 samples per 652 cycles. Sign-off's
gate simulation runs it on the routed netlist of the top with the lanes'
routed netlists, from four start states (all ones and three random seeds).
Each run gave 652 cycles a frame and 0 skipped windows, which meets the
specification's 652 and 0.

Readout drain
-------------

``make drain`` measures the readout's drain time on the RTL and on the
routed netlists, with the same figures on both (run release_1_4). They are given in
"RSSI/RSRQ interference mapper", section Measurements, readout and clearing.
