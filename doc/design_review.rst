Design review
=============

The plan was reviewed before design work began. The review worked concrete
cases through the plan and recomputed its budgets, and each finding below is
a failing case that it showed. Each row gives the case, its severity, the fix
now in the specification or the reason for none, and the test or run that
covers it. A run is a run of the top-level testbench. The specification is
"RSSI/RSRQ interference mapper", and its port rules are in "Interface of the
RSSI/RSRQ interference mapper".

First review
------------

The first review also checked and found sound the bank map's coverage and its
rotation of one bank per lane, the filter step's port and multiplier budget,
the memory read times against the period, the split of the IR-drop limit, the
grid layers, the pin counts per edge and the partners' port budgets.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - DR-01
     - Four aligned windows send four read-modify-writes of one pair to one
       single-port bank. Each write follows its read by two cycles, so the
       writes land at latencies 6, 7, 10 and 11, and a test of every write
       against the limit of 7 fails.
     - high
     - The limit's case without contention is an update that finds its bank
       idle, written at latency 6. Queued writes of one pair land at ``6 + 4
       floor(j / 2) + (j mod 2)``. The queueing stays, because no fixed map of
       cells to banks spreads 16 aligned updates so that every bank finishes
       its share by E7.
     - Accumulate-latency test on the RTL and the routed netlists. Each lane
       and bank pair with one open window is asserted at 7 or less, and the
       aligned workload is asserted against the queued bound.
   * - DR-02
     - With a toggle handshake on the register port, a reset of
       ``rst_csr_n`` alone returns the request toggle to 0, and the core sees
       a change and writes stale held data. A core reset alone replays the
       last request.
     - high
     - Four-phase level handshake. No request is invented or executed twice
       by a reset of either side (refined by DR-18).
     - Resets run, with each reset alone in every handshake phase, in
       mid-traffic, and a request in the first cycle after each reset ends.
       The registers are checked afterwards.
   * - DR-03
     - The second stage of each reset synchronizer is a scan cell. The first
       0 shifted through it resets the lanes and the core, and every chain
       loses its load.
     - high
     - ``rssi_reset_sync`` passes the reset port through when ``test_mode``
       is 1, and both reset ports are held inactive in ``shift``.
     - Scan-shift simulation through every chain at both levels, with a
       pattern that shifts zeros past the reset synchronizers.
   * - DR-04
     - The contexts sit in memory that no reset clears. From power-up (a
       gate-level run starts memories random or all ones) up to 64 phantom
       cells compete for slots, and after a core reset alone the old timing
       offsets refer to a restarted timebase. The filter history holds stale
       samples for eight frames.
     - high
     - 64 context-valid flags, cleared by a core reset and set by a context
       write. No window opens until the history has been refilled and a
       sample zero has loaded the timebase. The host sets ``run`` after
       loading the coefficients, and cell search rewrites the contexts after
       a core reset.
     - Resets run, with a core reset alone in mid-traffic and the contexts
       rewritten after it.
       Gate-level runs from random and all-ones memories show no result
       before a context is written.
   * - DR-05
     - Cell search disables a cell or lowers its count during a measurement.
       The cell's words keep power that a later measurement inherits, or an
       equality test never completes and the sum passes the width bound.
     - high
     - A context write to a cell with a measurement in progress ends it with
       no result and clears its words first. Completion compares the window
       total with the count as greater or equal, at the end of a window
       (DR-16).
     - Context rewrite run, with a disable, a new count and a new timing
       offset in mid-measurement, and the following results checked against
       the model.
   * - DR-06
     - Adjacent reference symbols (NR SSB, four-port LTE CRS in symbols 0
       and 1). A measurement completes and the cell's next window opens
       before the clear ends, so a window is skipped with only one window
       open.
     - medium
     - Read and clear in the banks' free cycles right after the done. A window
       that meets a cell waiting for its clear is counted on ``READ_SKIP``,
       not on ``SLOT_SKIP``. Completion waits for the last of a run of
       adjacent symbols (DR-14), and the specification states which patterns
       never lose a window (section Measurements, readout and clearing).
     - Adjacent symbols run, with a completion inside a run of adjacent
       symbols and both counters and the next result checked.
   * - DR-07
     - The bin power of frame ``m`` is built from 1024 samples whose centre
       lies about 448 samples before the middle of frame ``m``. Windows
       decided from the samples of frame ``m`` pick up the symbol before the
       reference symbol.
     - medium
     - Under the centre rule, a frame's centre is the timebase value of its
       last sample less 511, which allows for the prototype's group delay.
       The gate decides a frame after its last step.
     - Single-symbol energy run and the model, with energy in one reference
       symbol only, checked for which cells and bins receive it.
   * - DR-08
     - The lanes' pin columns all sat on each lane's east side, so the
       farthest lane-to-bank route was 4.0 mm for lane 3, and the coefficient
       store was 1.7 mm from lane 0 but 2.4 mm from lane 3.
     - low
     - Lanes 2 and 3 are placed mirrored (MY), so the pin columns are
       symmetric about the centre, where the bank rows and the coefficient
       store sit.
     - Floorplan check in CI (orientations, pin sides). The distances are
       given in "Bank and crossbar placement", section Distances.
   * - DR-09
     - The lanes stood on the die's south edge, so the 132 lane input pins
       had no layer to reach the lanes' pins and no site for the buffer that
       sign-off requires at each switching port.
     - high
     - A 20 um band of top rows along the south edge for the port buffers and
       routes, giving an outline of about 5,500 x 1,375 um.
     - Early sign-off on the placed top (a buffer at every port). Floorplan
       check of the band.
   * - DR-10
     - Two facing rows of 191 um banks with 40 um halos on three faces do not
       fit a 544 um north band. The memories' inputs need up to 0.85 ns of
       hold at the slow corner against about 0.45 ns of flip-flop
       clock-to-output, which would take hundreds of hold buffers in the
       channel.
     - medium
     - The channels are the keep-outs and are sized from their contents, and
       pinless sides abut. Each memory is clocked about 0.4 ns ahead of its
       registers, which helps the read path and the input hold. The band is
       judged at global route first.
     - Top placement and global route: overflow, channel utilization and
       hold-buffer count recorded in the run records.
   * - DR-11
     - A radix-4 transform (2 x 4 x 4 x 4) with the paced last pass needs 600
       cycles before any pipeline latency, so it misses the transform's
       budget of 600 cycles.
     - medium
     - Radix 2 x 8 x 8 with the radix-2 pass merged into the fill, ending near
       475 cycles at W = 4. Another structure must show its overlap in the
       port schedule.
     - Workload run (``frame_cycles``) and the lane transform cycle test.
   * - DR-12
     - A lane whose carrier stops (retuned, or the front end in reset) stalls
       the lockstep step condition, and the other three lanes overrun after
       eight samples.
     - low
     - A per-lane enable takes a lane out of the step condition.
     - Lane disable and gap run, in which one lane is disabled in
       mid-traffic and the others keep running with no overrun.

Second review
-------------

The plan with the fixes above was reviewed a second time. Every case below
held for that plan, and its fix is now in the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-13
     - Cell search and the mapper had no common time zero for the timing offset.
       The plan had one timebase but did not say where it starts, so an
       offset of 10,000 samples counted from different starts opened the
       window about three LTE symbols late.
     - high
     - ``lane_sync`` marks sample zero for the mapper and for cell search
       alike, and timing offsets count from it. No window opens before a
       sample zero has loaded the timebase (section Timebase and windows).
     - Sample zero run.
   * - DR-14
     - Aligned NR cells lost windows at completion with only four open per
       carrier. An SSB spans four adjacent symbols, and completing at the
       first forced 1,024 word reads and clears before the next symbol's
       first pair, so about eleven windows were skipped.
     - medium
     - A measurement completes only at the last of a run of adjacent
       reference symbols, and a run ends at the end of a slot. The extra
       windows, at most 13, are in the accumulator bound (44 windows, 572
       frames, 56% of the 32-bit range).
     - Adjacent symbols run.
   * - DR-15
     - A window's frames were undefined. A frame's 1024 samples cover two
       adjacent symbols, so overlapping windows of one cell would hold two
       slots and write one address twice in flight.
     - high
     - Under the centre rule, a frame belongs to the symbol that contains the
       centre of its 1,024-sample span, so it belongs to at most one window of
       a cell.
     - Adjacent symbols run and single-symbol energy run.
   * - DR-16
     - A context write before the readout paired the old measurement's power
       with the new context's RSRP. The rules also conflicted on a lowered
       count, which completed at once under one rule and ended the
       measurement with no result under the other.
     - medium
     - A write to a completed cell is held until its readout and clear have
       finished, and the done carries the context's RSRP. A measurement
       completes only at the end of a window, so a lowered count takes effect
       there.
     - Context rewrite run, and backpressure run for a write held behind a
       stalled readout.
   * - DR-17
     - A gap in one carrier's samples shifted the windows of all carriers for
       good. The stalled lane held back the steps, and the samples that the
       other lanes dropped meanwhile were not counted in the timebase.
     - medium
     - Each step advances the timebase by 2 plus the largest number of samples
       that any enabled lane dropped since the previous step. No window opens
       on a frame that holds a sample taken before the drop.
     - Lane disable and gap run.
   * - DR-18
     - A reset of one domain alone could corrupt a register or hang the host.
       A register-port reset in mid-request cleared the held address and data
       that the core was still using. A core reset while ``csr_req`` waited
       dropped the request, and the host waited for an acknowledge forever.
     - high
     - The held address and data are not reset and stay frozen until the core
       has seen the request fall. After a core reset a ``csr_req`` that is
       still high is executed once, after the clear sweep, and acknowledged.
       A register-port reset never repeats an executed request.
     - Resets run (each reset alone in every handshake phase, and a request
       in the first cycle after each reset ends) and register map run.

Findings on release 1.4
-----------------------

These cases were found by reading release 1.4's layouts, reports and
sign-off figures (run release_1_4). Each row names the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - DR-19
     - Neither level held a spare cell, so a fix found after the masks are
       made (a register port function, a hold miss, a term of the readout)
       would need every mask again.
     - high
     - Spare clusters at both levels ("RSSI/RSRQ interference mapper",
       section Spare cells) and a scripted metal-only ECO stage on the top
       ("Metal-only ECO on the top").
     - ``make spares`` (fails on release 1.4's layouts) and run release_1_5;
       the ECO's qualification, run eco_1_5.
   * - DR-20
     - The lane's power goal was release 1.1's own figure, 14.651 mW, so any
       re-placement of the lane could fail it in the last digit while the
       mapper's goal held with 0.29 mW to spare.
     - medium
     - The goal is 14.70 mW, under a quarter (14.72 mW) of what 72.8 mW
       leaves after the top's own 13.91 mW.
     - The lane's sign-off goals, run release_1_5.
   * - DR-21
     - Flat hold read +0.031 ns at the fast corner (``scan_in[16]`` into
       ``u_ctx.read_done``), because the top's port budgets counted from the
       mean clock arrival over both levels' registers, which the lanes'
       registers pulled 0.27 to 0.46 ns forward.
     - medium
     - Flat timing and the lane boundary check count the top's port budgets
       from the top's own registers, as the top's sign-off does. The flow's
       hold repair counts from a fixed register that leaves the port 0.040
       ns less margin than sign-off, which is the safe side. On release
       1.4's layout the same reference shows ``in_sync`` beyond the lane's
       budget (DR-22).
     - ``make flat-timing``, run release_1_5 (+0.062 ns on release 1.4's
       layout).
   * - DR-22
     - The least lane budget margin was +0.034 ns, the synchronized reset
       into ``u_lane0``, which runs from the synchronizer near the west end
       to a buffer at the strip's centre and back through weak repair
       buffers. Counted from the top's own registers, ``in_sync`` into
       ``u_lane3`` missed the lane's budget by 0.245 ns on release 1.4's
       layout; release 1.5, whose top registers arrive 0.268 ns after the
       lanes', reads +0.295 ns there and +0.043 ns on the reset.
     - medium
     - A reset branch along the lanes' top edge in ``sg13g2_buf_16``
       reached +1.810 ns before the tree, but the tree built around it took
       4.531 mW against the goal of 4.508; built after the tree it lost hold,
       removal or the clock slew elsewhere (run top_21). The cause left was
       a chain of ``sg13g2_inv_1`` cells near ``u_lane0``, each driving about
       90 fF, that the setup repair never reached because the top's own
       check on the pin kept +0.665 ns. The routed top's margin repairs size
       the cells on each lane reset path under 0.8 ns of slack; one
       inverter sized up gives the reset +0.243 ns and leaves the least
       margin at +0.077 ns, a pair update's minimum.
     - ``make boundary``, runs top_21, top_23 and release_1_5_1.

Findings on release 1.5
-----------------------

These cases were found by reading release 1.5's sign-off reports and the
flow's timing of its routed top (run release_1_5). Each row names the run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - DR-23
     - The top failed sign-off's ``electrical`` check on one load:
       ``rebuffer17175``, a ``sg13g2_buf_1`` that the routed ECO's setup
       repair sized on the global route's estimate, drove 300.3 fF against
       its 300 fF limit, while the flow's extraction of the routed wire read
       it under the limit.
     - high
     - The routed ECO ends with a capacitance round on the extracted wires
       read 1.02 times higher, which gives each driver over its limit the
       next stronger size and routes its nets again.
     - Runs top_22, signoff_c2e52b2 and release_1_5_1.
   * - DR-24
     - Hold at the fast corner was +0.033 ns at the top and flat against
       +0.056 ns: ``u_bank4.rdata_q[31]`` into its memory's ``A_DIN[31]``,
       whose hold time is 0.381 ns. The flow repairs hold to 0.15 ns on
       estimated and global-route wires only, and detailed routing took
       most of it on four memory data inputs.
     - medium
     - The routed top's margin repairs repair hold to 0.1 ns at the fast
       corner on the extracted routed wires, buffering only the ends under
       that margin (5 buffers); sign-off reads +0.086 ns.
     - Runs top_23 and release_1_5_1, ``make flat-timing``.
