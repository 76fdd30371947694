Integration notes
=================

The mapper is delivered as one hard block, ``rssi_mapper``, which contains
four instances of the hardened lane ``rssi_lane``. Chip integration sees only
the top. The lane's views are delivered as well, because the top's timing
views are built on them and because flat timing across both levels needs
them.

Views
-----

``make`` builds both levels and copies the hand-off views of each into
``build/handoff/rssi_lane/`` and ``build/handoff/rssi_mapper/``. They are
built from committed files, and none of them is committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made from
   * - layout
     - ``NAME.gds``
     - the final DEF, merged with the kit's cells and the SRAM layouts, and
       for the top with the lane's GDS
   * - abstract
     - ``NAME.lef``
     - the routed database, by the router's abstract writer
   * - timing
     - ``NAME_slow_1p08V_125C.lib``, ``NAME_typ_1p20V_25C.lib``,
       ``NAME_fast_1p32V_m40C.lib``
     - the routed database with extracted parasitics, one corner a session
   * - netlist
     - ``NAME.v``
     - the final database, with scan
   * - parasitics
     - ``NAME_slow_1p08V_125C.spef``, ``NAME_typ_1p20V_25C.spef``,
       ``NAME_fast_1p32V_m40C.spef``
     - the extraction that the timing view of the same corner was made from
   * - constraints
     - ``NAME.sdc``
     - ``constraints/NAME.sdc``; set ``SDC_MODE`` to ``func`` or ``shift``

The lane's views are written by ``make routed-views-lane`` and the top's by
``make views-top``, both with ``flow/common/write_views.tcl``. Each session
reads the routed database and the libraries of one corner, and the level's
constraints in ``func`` with propagated clocks, no source latency and no
driving cells at the ports. It extracts the routed wires with the kit's
rules, the kit's cut resistances and the corner's capacitance scale, writes
the Liberty model from that extraction, and writes the abstract. The Liberty
views are written one corner a session, because with several corners loaded
the fast view takes the slow clock-to-output and hides hold misses one level
up. ``make views-lane`` writes the same views from the clock-tree stage with
estimated wires, for the top's early placement.

The views leave out what the top does not need to place, route and time
itself against the lane. Flat timing across both levels and the lane's own
sign-off cover the rest.

* The timing model holds only what crosses the lane's ports: setup and hold
  of the inputs against ``clk_core``, clock to output of the outputs, the
  clock's insertion delay, the minimum period and the minimum pulse width.
  Paths between the lane's own registers are not in it.
* The model is made in ``func``, so ``scan_en`` and ``test_mode`` carry no
  arc, and the top's timing with the views never times the lane's scan
  enable.
* The model carries no power data, neither internal nor leakage power.
* The abstract blocks Metal1 to TopMetal1 over the whole outline. Its signal
  pins are on Metal4 at the north and south edges, and its supply pins are
  the TopMetal1 straps.
* The abstract does carry antenna figures (views of run lane_c). Every
  signal pin but ``test_mode`` has the partial metal area of its route, and
  a cut area where the route changes layer. Every input but ``test_mode``,
  which the lane does not read, has the gate area behind it and the largest
  area ratios. Every output has its diffusion area, and so do the 20
  coefficient inputs that have a diode inside the lane. The top still places
  an antenna diode beside each lane input and beside each gate that a lane
  output drives before global routing.

Pins and supplies
-----------------

The top is a strip about 5.9 mm by 1.5 mm. Its pins are on the edges that
face their partners: the lane samples and ``lane_sync`` on the south edge in
lane order, the context link on the north edge at the west end, the clock and
core reset at the north midpoint, the results and the register port on the
east edge, and the scan and test controls on the west edge. Signal pins are
on Metal2 (north and south) and Metal3 (east and west). The top routes
signals up to TopMetal1. Its supply pins (``VDD``, ``VSS``) are the TopMetal2
straps, 3.0 um wide at a 37.8 um pitch, over the whole block. A lane's supply
pins are its TopMetal1 straps.

The static IR-drop limit of 3% per rail is split as 1.5% inside a lane and
1.5% in the top, measured from the block's supply pins. The chip's grid must
keep its own drop to the block's pins out of that budget.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period in ``func``
     - period in ``shift``
     - relation
   * - ``clk_core``
     - 8.51 ns
     - 40 ns
     - drives the lanes, memories and all core logic
   * - ``clk_csr``
     - 50 ns
     - 40 ns
     - asynchronous to ``clk_core``; only the register handshake crosses

The port budgets are the specification's and are counted from the mean
clock arrival at the block's registers: lane inputs 3.4 ns, context link
3.8 ns in and out, results 4.25 ns in and out, register port 25 ns in and
out. Both resets are asserted asynchronously and released through two-stage
synchronizers inside the block, so the chip needs no reset synchronizer of
its own. ``rst_core_n`` alone clears the core and starts a clear sweep of the
accumulators that takes about 520 core cycles, during which ``ctx_ready`` is
low and no register request is acknowledged.

In ``shift`` mode ``test_mode`` and ``scan_en`` are 1 and both clocks run at
25 MHz. The block has 21 scan chains on ``scan_in[20:0]`` and
``scan_out[20:0]``. Chain ``4L + i`` is chain ``i`` of lane ``L``, chains 16
to 19 are the top's ``clk_core`` chains and chain 20 is the ``clk_csr``
chain. With ``test_mode`` at 1 the reset synchronizers pass the reset ports
straight through, so the chip must hold both resets inactive while it
shifts.

Lane port budgets
-----------------

Each port of ``rssi_lane`` but its clock has a budget, the time that the top
may take outside the lane. The lane is timed with these budgets as input and
output delays (``constraints/rssi_lane.sdc``), and the lane's sign-off
configuration holds the delays of ``func`` to the same values
(``signoff/rssi_lane.toml``). A budget counts from the mean arrival of the
clock at the lane's registers. Its maximum is what the top may use before the
lane's registers sample; its minimum is the earliest that the top may change
an input (a negative minimum lets the top change it that long before the mean
arrival) and, for an output, how long past the mean arrival the top may need
it held (0 ns: not at all).

The budgets of release 1.1 are derived from the top's floorplan. Where the
plan needs more than the specification's port budget leaves, the lane takes
the difference, and its own sign-off is closed against the wider budget.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - budget in ``func``, maximum and minimum
     - budget in ``shift``
     - derived from
   * - ``in_sync``
     - ``in_sync``
     - input 4.9 ns, 0 ns
     - as in ``func``
     - the specification's 3.4 ns at the top's ``lane_sync`` port, 1.1 ns for
       the buffered route from that pin at the strip's centre to lanes 0 and
       3 (2,156 um; 670 um to lanes 1 and 2), and 0.4 ns of margin
   * - ``in_*``
     - ``in_iq``, ``in_valid``
     - input 4.4 ns, -0.3 ns
     - as in ``func``
     - the specification's 3.4 ns at the top's lane ports, 0.4 ns for the
       port buffer and the route across the 22.68 um south band, and 0.6 ns
       for the hold delay that the top still adds on these short routes at
       the slow corner. The minimum of -0.3 ns lets the lane hold the
       samples with its own delay cells, on paths that have setup slack to
       spare, where the top's delay cells would take twice their fast-corner
       delay at the slow corner.
   * - ``coef_*``
     - ``coef_step``, ``coef_data``
     - input 2.5 ns, -0.3 ns
     - as in ``func``
     - the second of the two broadcast stages of ``u_coef``, held in a region
       of the receive channel above the lane's coefficient pins (480 um wide,
       18.9 um high), with 0.6 ns clock to output, 0.9 ns of route and 1.0 ns
       of clock skew between the levels. Any other load of that stage's
       outputs, such as the next scan flop, sits behind a buffer beside it.
       The minimum as for ``in_*``.
   * - ``cfg_*``
     - ``cfg_enable``, ``cfg_pace``
     - input 2.5 ns, -0.3 ns
     - as in ``func``
     - the same line of the constraints as ``coef_*``. ``cfg_enable`` is the
       register ``lane_active`` of ``u_csr``, which sits in the same region as
       the lane's coefficient stage; ``cfg_pace`` is tied to
       ``OPEN_WINDOWS``.
   * - ``rst_n``
     - ``rst_n``
     - input 5.755 ns, 0 ns
     - input 21.5 ns (no clocked path: the synchronizer passes
       ``rst_core_n`` through)
     - half a period for the reset tree from the core reset synchronizer
       ``u_reset_core``, and 1.5 ns for the route of up to 4.5 mm from the
       one synchronizer, which serves the whole strip, to the farthest lane.
       The lanes' pins hang on a branch of their own from a buffer at the
       strip's centre, so that each lane sees about the same route.
   * - ``upd_*``
     - ``upd_valid``, ``upd_pair``, ``upd_power``
     - output 4.255 ns, 0 ns
     - output 20 ns
     - half a period for the route to the E1 receive register and its setup;
       each lane's receive region lies over its update pins
   * - ``stat_*``
     - ``stat_ready``, ``stat_overrun``, ``stat_sync``
     - output 4.255 ns, 0 ns
     - output 20 ns
     - the same line of the constraints as ``upd_*``. The registers that
       take these outputs where they arrive (``u_coef``'s ready and sync
       flags, ``u_gate``'s and ``u_csr``'s overrun flags) sit in the lane's
       coefficient region, and a delay cell beside each pin holds the output
       past the mean arrival for them.
   * - ``scan_in*``, ``scan_out*``
     - ``scan_in``, ``scan_out``
     - 6.804 ns both ways, 0 ns
     - 19.4 ns both ways
     - the top's own budget at its scan ports, 0.4 of the period, 3.0 ns for
       the buffered route from the scan ports on the west edge to lane 3
       (about 5.3 mm), and 0.4 ns of margin
   * - ``scan_en``, ``test_mode``
     - ``scan_en``, ``test_mode``
     - input 3.404 ns, 0 ns
     - input 16 ns
     - the top's own budget at its scan ports, 0.4 of the period. Both are
       held constant in both modes, and the lane does not read
       ``test_mode``.

The sizes of the channels and regions come from the floorplan that
``flow/floorplan_top.py`` writes (``build/rssi_mapper/floorplan.json``). The
lane's pins stand where the abstract of release 1.0 put them: the lane's flow
places them from ``flow/rssi_lane/pins_frozen.tcl``, which
``flow/lane_pins.py`` wrote from that abstract, so the interface of the lane's
abstract does not move from release to release.

Check against the top
~~~~~~~~~~~~~~~~~~~~~

``make boundary`` checks every budget against the top's real timing. It
reads the same flat design as ``make flat-timing``, each lane's netlist and
SPEF inside the top's, with the top's constraints, in ``func`` and ``shift``
at the slow and fast corners. For every bit of every lane port it takes the
worst path through the pin, and compares the time that the top uses outside
the lane with the budget that the lane's constraints give in that mode. For
an input that time is the arrival at the first cell inside the lane, less
the mean clock arrival at that lane's registers. For an output it is the
part of the period, less the setup uncertainty, that the top needs after
the last cell inside the lane. The wire across the boundary is counted in
the top's share, so a figure errs on the safe side by at most that wire's
delay (0.138 ns or less at the worst pins below, run release_1_7). The check
fails when a budget is broken, when a pin carries
no clocked path and the top does not hold it constant (except ``rst_n`` in
``shift``, as above), when a mode, corner or group is missing from its
results, or when the flat slack is negative. The results are written to
``build/checks/boundary/``.

In the release run (run release_1_7), on the layouts of runs lane_e and
top_25 as sign-off exported them, the check passes: every lane port is
within its budget in both modes at both corners, and every path across the
boundary has positive flat slack. The table gives the worst figures of each
group in ``func``, each over the four lanes and every bit of the group; the
minimum's margin is the worse of the slow and fast corners. ``test_mode`` is
held at 0 in ``func`` (at 1 in ``shift``), and ``scan_en`` likewise.

.. list-table::
   :header-rows: 1

   * - group
     - budget
     - used by the top, slow corner
     - at pin
     - worst flat setup slack
     - worst margin to the minimum
     - worst flat hold slack

   * - ``in_sync``
     - 4.900 ns, minimum 0.000 ns
     - 4.629 ns (margin +0.271 ns)
     - ``u_lane3/in_sync``
     - +1.830 ns
     - +0.212 ns (fast)
     - +0.401 ns
   * - ``in_*``
     - 4.400 ns, minimum -0.300 ns
     - 4.072 ns (margin +0.328 ns)
     - ``u_lane2/in_valid``
     - +0.865 ns
     - +0.418 ns (fast)
     - +0.484 ns
   * - ``coef_*``
     - 2.500 ns, minimum -0.300 ns
     - 1.988 ns (margin +0.512 ns)
     - ``u_lane2/coef_data[27]``
     - +2.638 ns
     - +0.484 ns (fast)
     - +0.571 ns
   * - ``cfg_*``
     - 2.500 ns, minimum -0.300 ns
     - 1.273 ns (margin +1.227 ns)
     - ``u_lane1/cfg_enable``
     - +2.996 ns
     - +0.503 ns (fast)
     - +0.625 ns
   * - ``rst_n``
     - 5.755 ns, minimum 0.000 ns
     - 5.348 ns (margin +0.407 ns)
     - ``u_lane0/rst_n``
     - +0.826 ns
     - +1.592 ns (fast)
     - +1.878 ns
   * - ``upd_*``
     - 4.255 ns, minimum 0.000 ns
     - 1.498 ns (margin +2.757 ns)
     - ``u_lane2/upd_power[12]``
     - +5.646 ns
     - +0.109 ns (fast)
     - +0.247 ns
   * - ``stat_*``
     - 4.255 ns, minimum 0.000 ns
     - 2.179 ns (margin +2.076 ns)
     - ``u_lane2/stat_ready``
     - +4.174 ns
     - +0.164 ns (fast)
     - +0.324 ns
   * - ``scan_*``
     - 6.804 ns, minimum 0.000 ns
     - 6.055 ns (margin +0.749 ns)
     - ``u_lane2/scan_out[1]``
     - +0.868 ns
     - +0.214 ns (fast)
     - +0.349 ns

In ``shift`` the figures are the same but for the groups whose budget
follows the period: the scan pins use 18.651 ns of their 19.4 ns (margin
+0.749 ns), the pair updates 1.498 ns of 20 ns, and ``rst_n`` carries no
clocked path, since the synchronizer passes ``rst_core_n`` through.

The least margin of any group is the pair updates' minimum, +0.109 ns at
``u_lane0/upd_power[37]`` at the fast corner, against the target of
+0.066 ns. The reset into ``u_lane0`` crosses the strip from the
synchronizer at its centre, and the routed top's margin stage sizes its
cells toward a slack of 0.8 ns at each lane's ``rst_n`` in the top's own
timing; in release 1.7 it reached 0.762 ns at ``u_lane0`` and 0.795 ns at
``u_lane1``, which leaves the reset +0.407 ns of margin. ``in_sync`` keeps +0.271 ns
with the top's registers arriving 0.314 ns after the lanes' registers at
the slow corner, which comes out of its budget.

Timing exceptions
-----------------

The two clocks are asynchronous. The only paths between them are those of
the register port's handshake, and four statements of the top's constraints
bound them. Apart from those, the constraints hold no exception but the
bound on the raw reset ports and the constants of the test controls and,
in ``shift``, of the resets. Neither
level has a multicycle path, a minimum delay, a clock group or a disabled
arc.

.. list-table::
   :header-rows: 1

   * - level
     - exception
     - modes
     - reason
     - paths covered
     - endpoints in ``func``, ``shift``
   * - top
     - ``set_max_delay 8.51 -ignore_clock_latency -from clk_csr -to
       clk_core``
     - both
     - The request level and the port's reset state cross into the core
       through two-stage synchronizers, and the held address, direction and
       data are read only once the synchronized request is seen. One core
       period bounds their routes.
     - from the register port's flip-flops to the core's synchronizers and
       to the core registers that take the held words
     - 474, 473
   * - top
     - ``set_false_path -hold -from clk_csr -to clk_core``
     - both
     - no hold relation between asynchronous clocks
     - the same paths
     - 474, 473
   * - top
     - ``set_max_delay 8.51 -ignore_clock_latency -from clk_core -to
       clk_csr``
     - both
     - The acknowledge level and the core's reset state cross into the port
       through two-stage synchronizers, and the read word is taken only once
       the synchronized acknowledge is seen.
     - from the core's flip-flops to the port's synchronizers and its read
       word register
     - 34, 33
   * - top
     - ``set_false_path -hold -from clk_core -to clk_csr``
     - both
     - no hold relation between asynchronous clocks
     - the same paths
     - 34, 33
   * - top
     - ``set_max_delay 8.51 -ignore_clock_latency -from rst_core_n
       rst_csr_n``
     - ``func``
     - The resets are asserted asynchronously and released through their
       synchronizers, so the raw ports keep only a bound of one core period.
     - to the asynchronous resets of the four synchronizer flip-flops and to
       the two test-mode multiplexers' inputs that ``func`` leaves unselected
     - 6, none
   * - top
     - ``set_false_path -hold -from rst_core_n rst_csr_n``
     - ``func``
     - Removal at the synchronizers is settled by their two stages.
     - the same paths
     - 6, none
   * - top
     - ``set_case_analysis 0`` on ``test_mode`` and on ``scan_en``
     - ``func``
     - Both test controls are inactive in normal operation.
     - ``test_mode`` selects the synchronized resets and holds the lanes'
       ``test_mode``. ``scan_en`` holds the scan enables of the top's 7,010
       scan flip-flops and the lanes' ``scan_en``.
     - register pins held, 4 by ``test_mode`` and 7,014 by ``scan_en``
   * - top
     - ``set_case_analysis 1`` on ``test_mode``, ``scan_en``, ``rst_core_n``
       and ``rst_csr_n``
     - ``shift``
     - Shifting, with the resets passed through. The tester holds both
       resets inactive while it shifts, so no register is reset and no clock
       gate's reset term opens it in this mode.
     - the same pins, and every register's asynchronous reset
     - the same 4 and 7,014 pins, and the reset pins
   * - top
     - ``set_case_analysis 0`` on ``test_mode``
     - ``flow`` only
     - The flow leaves ``scan_en`` free so that hold repair sees the shift
       paths as well.
     - as in ``func``
     - not a sign-off mode
   * - lane
     - ``set_case_analysis 0`` on ``scan_en``
     - ``func``
     - The scan enable is inactive in normal operation.
     - the scan enables of the lane's 3,285 scan flip-flops
     - 3,285 register pins held
   * - lane
     - ``set_case_analysis 1`` on ``scan_en``
     - ``shift``
     - shifting
     - the same pins
     - 3,285 register pins held

The endpoints were counted by ``scripts/exception_endpoints.tcl`` with
OpenROAD on the routed databases (``build/rssi_mapper/6_final.def`` of run
top_16, with the lane's abstract and slow-corner timing view, and
``build/rssi_lane/6_final.def`` of run lane_c), in each mode. An endpoint
counts once for each exception whose ``-from``, ``-through`` and ``-to``
select a path to it. A path that a false path removes is not reported by the
timer, so a false path's endpoints are those of the same selection on the
max side. A case analysis is counted as the register and macro pins whose
value it holds. Each crossing has one endpoint fewer in ``shift``, because
test mode passes each reset port straight to the flip-flop that carries
that domain's reset state into the other domain, so no register of the
other clock launches it.

Sign-off counts the same exceptions. For the top it counted 11 exceptions
and 2,056 excepted endpoints in release 1.2 (run release_1_2), against 10
and 8,818 in release 1.1 (run release_1_1), whose counts the table and the
script above give. In ``shift`` the reset ports are now constant, so the
reset bound and its false path no longer cover the reset pins there. The
lane's 2 exceptions are its two case analyses, which cover no path.

No multicycle path and no false path inside one clock exist, so none needs
a proof or an assertion of its own. The exceptions between the clocks rest
on the register port's handshake. Sign-off's crossing check holds the
crossings to their schemes (two-stage synchronizers for the request,
acknowledge and reset states, a reset synchronizer on ``clk_csr`` for the
core reset's clear of the acknowledge synchronizer, qualified data for the
held words and the read word). The testbench and ``make resets`` reset each domain alone in
every phase of the handshake, in mid-traffic and with a request in the first
cycle after the release, on the RTL and on the routed netlists, with the
timing checks of the gate models off. No assertion checks that the held
words stay unchanged from the request's rise until the core has read them,
which is what makes a bound of one core period enough. The reset
exceptions rest on the two-stage synchronizers, which the same benches
exercise, and in ``shift`` on the tester holding both resets inactive. The
scan-shift simulation of ``make scan`` ties both resets inactive, and no
check of the block can prove what the tester does.

Memories
--------

The 18 SRAM macros are the kit's (eight 512x64 and one 512x32 and one
64x64 in the top, one 512x64 and one two-port 256x32 in each lane). Their
BIST ports are tied off inside the wrappers and ``A_DLY`` and ``B_DLY`` are
tied high, as the kit's datasheets ask. The block offers no memory test
access beyond scan of the logic around the memories.

Spare cells and metal-only changes
----------------------------------

Both levels carry spare clusters ("RSSI/RSRQ interference mapper", section
Spare cells). Their instances are named ``spare_cNNN_KIND_N`` and their tie
cells ``spare_cNNN_tie_N``, each driving a net ``spare_cNNN_low_N``. The
spare gates are dont_touch, and a tool that cleans up a netlist must keep
them and their tie cells. The spare flops have their clock, data, scan and
reset inputs tied low, so a timer reports their clock pins without a clock.
Sign-off treats a clock pin held by a tie cell as constant, and the flow's
own check accepts it only for spare flops.

A change at the top after the masks are made is an edit list in ``eco/``,
applied to the released top by ``make eco-metal-top`` and judged by ``make
eco-signoff-top`` ("Metal-only ECO on the top"). The changed nets are routed
on Metal2 and Metal3, so the masks from Via3 up stay as released. The
edit lists in ``eco/`` name cells of earlier netlists and apply to their
layouts: ``inverter_pair.txt`` and ``resize_spare.txt`` to commit ff8c6e3
(tag ``v1.5.1``), ``inverter_pair_1_6.txt`` and ``resize_spare_1_6.txt``
to commit 89707f7 (tag ``v1.6``). A change to release 1.7 needs a list
written against its own netlist. The
lane's spares serve a change inside the lane, which needs the lane's own
views again; no such stage is scripted for the lane.
