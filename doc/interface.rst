Interface of the RSSI/RSRQ interference mapper
==============================================

This document specifies what is seen at the ports of ``rssi_mapper`` and
``rssi_lane`` and in the registers. The function behind the ports (numerics,
windows, measurements, accumulation) is specified in "RSSI/RSRQ interference
mapper", the specification. Every port is sampled and driven at the rising
edge of its clock. A cycle is a ``clk_core`` cycle unless the text says
otherwise. On a valid/ready link a beat is transferred at a rising edge at
which valid and ready are both high.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - in reset
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     -
     - core clock, 117.5 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     -
     - core reset, active low
   * - ``lane0_iq`` to ``lane3_iq``
     - in
     - 32
     - core
     -
     - sample of carrier L, I in 31:16 and Q in 15:0, two's complement
   * - ``lane0_valid`` to ``lane3_valid``
     - in
     - 1
     - core
     -
     - ``laneL_iq`` holds a sample in this cycle
   * - ``lane_sync``
     - in
     - 1
     - core
     -
     - marks sample zero on every lane
   * - ``ctx_valid``
     - in
     - 1
     - core
     -
     - ``ctx_data`` holds a context write
   * - ``ctx_ready``
     - out
     - 1
     - core
     - 0
     - the mapper can take a context write
   * - ``ctx_data``
     - in
     - 64
     - core
     -
     - context write
   * - ``res_valid``
     - out
     - 1
     - core
     - 0
     - ``res_data`` holds a result beat
   * - ``res_ready``
     - in
     - 1
     - core
     -
     - the host DMA takes the beat
   * - ``res_data``
     - out
     - 64
     - core
     - 0
     - result beat
   * - ``res_last``
     - out
     - 1
     - core
     - 0
     - last beat of a record
   * - ``clk_csr``
     - in
     - 1
     -
     -
     - register port clock, 20 MHz, asynchronous to ``clk_core``
   * - ``rst_csr_n``
     - in
     - 1
     - async
     -
     - register port reset, active low
   * - ``csr_req``
     - in
     - 1
     - csr
     -
     - request level
   * - ``csr_ack``
     - out
     - 1
     - csr
     - 0
     - acknowledge level
   * - ``csr_write``
     - in
     - 1
     - csr
     -
     - 1 for a write, 0 for a read
   * - ``csr_addr``
     - in
     - 12
     - csr
     -
     - byte address, bits 1:0 ignored
   * - ``csr_wdata``
     - in
     - 32
     - csr
     -
     - write data
   * - ``csr_rdata``
     - out
     - 32
     - csr
     - 0
     - read data
   * - ``scan_en``
     - in
     - 1
     -
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     -
     - test mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 21
     -
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 21
     -
     -
     - scan chain outputs

In ``func`` mode ``scan_en`` and ``test_mode`` are held at 0, and
``scan_out`` carries no defined value. The input and output delays of each
interface are the specification's limits. ``res_data`` and ``csr_rdata``
hold no defined value while ``res_valid`` or ``csr_ack`` is low, apart from
the reset value.

Lane inputs
-----------

Each lane input is sampled at every rising edge of ``clk_core``. Lane L takes
``laneL_iq`` as a sample at each edge at which ``laneL_valid`` is high. There
is no backpressure. The nominal rate is 23.04 Msps, one sample every 5.1
cycles, and a lane accepts a sample in any cycle. A sample is taken only
while the lane is enabled (``CTRL.run`` and the lane's enable bit are 1) and
the core is out of reset. Samples presented at other times are ignored and
are not counted.

A lane holds at most eight samples ahead of the lockstep filter steps. A
sample that arrives when the lane's input buffer is full (section Lane ports)
is dropped and counted in ``OVERRUN[L]``.

Sample zero. Each lane marks as sample zero the first sample it takes in
each period during which ``lane_sync`` is high. The front end raises
``lane_sync`` for one period that contains every enabled lane's sample zero
and none of their earlier samples, and drives the same mark to cell search,
so that the two blocks share the start from which timing offsets count. A
sample zero that is dropped is lost, and the timebase waits for the next
one. Marking sample zero every 20 ms (460800 samples) lets the mapper regain
its timebase after a core reset, a stop or a change of the lane enables, as
"RSSI/RSRQ interference mapper", section Timebase, requires.

Frames seen at the ports. Every filter step takes the next two samples from
each enabled lane, and 64 steps form a frame. After a core reset the first
step is step 0 of frame 0. Sample ``b`` of frame ``m`` of a lane is the
sample that lane's step ``floor(b / 2)`` of frame ``m`` takes as its sample
``b mod 2``. With every lane enabled from the start and no sample dropped,
sample ``b`` of frame ``m`` is the ``(128 m + b)``-th sample the lane takes
after ``CTRL.run`` is first set, counting from 0.

Context link
------------

A context write is one beat on ``ctx_*``. The sender holds ``ctx_valid`` and
``ctx_data`` stable from the cycle it raises ``ctx_valid`` until the beat is
transferred.

``ctx_ready`` is driven from a flip-flop. It is high when the link's input
register is empty and the core is neither in reset nor in its clear sweep. It
is low in the cycle after every transfer and stays low until that write has
been applied to the context store, so at most one write is transferred every
two cycles. A write that is not held is applied within 4 cycles of its
transfer, or, when it arrives while the gate decides a frame, within 4 cycles
of the end of that decision (a decision takes at most 80 cycles). A held
write is described below.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 5:0
     - index
     - carrier in 5:4, cell in 3:0
   * - 25:6
     - offset
     - start of the cell's pattern period, in samples of the timebase
   * - 26
     - numerology
     - 0 for 15 kHz (7 symbols a 0.5 ms slot), 1 for 30 kHz (14 symbols a
       slot)
   * - 40:27
     - mask
     - reference symbols in the first slot of the period (bit i for symbol i)
   * - 46:41
     - period
     - period in slots of 0.5 ms, minus 1 (the period must divide 40 slots,
       20 ms)
   * - 51:47
     - count
     - windows per measurement, 1 to 31, or 0 to disable measuring
   * - 52
     - enable
     - the cell is tracked
   * - 63:53
     - rsrp
     - RSRP from cell search, signed, 1/8 dB

How the fields place a cell's windows, including the outcome for a period
that does not divide 40 slots and for mask bits 7 to 13 at 15 kHz, is
specified in "RSSI/RSRQ interference mapper", section Timebase and windows.
A cell opens windows only when its context has been written since the last
core reset, ``enable`` is 1 and ``count`` is not 0.

Frame of effect. The gate reads every context while it decides a frame, and
a write takes effect from the first frame whose decision starts after the
write has been applied. Seen from the ports, a write that is not held:

* has no effect on frame ``m - 1`` or earlier when it is transferred after
  every enabled lane has taken sample 6 of frame ``m``;
* takes effect from frame ``m`` at the latest when it is transferred at least
  16 cycles before the last enabled lane takes sample 127 of frame ``m``.

A write transferred between those two points takes effect from frame ``m``
or ``m + 1``, and the order is free.

Outcome of a context write, by the state of the addressed cell when the
write takes effect:

.. list-table::
   :header-rows: 1

   * - state of the cell
     - outcome
   * - no measurement in progress, no read or clear pending
     - The new context takes effect. Nothing is read or cleared.
   * - measurement in progress, with or without an open window
     - The measurement ends with no result at the last frame before the
       write takes effect, and an open window ends there. The cell's words
       are cleared. The new context takes effect from that frame. A window
       of the new context whose first frame is decided before the clear has
       finished is skipped and counted on ``READ_SKIP``.
   * - measurement completed, read or clear not finished
     - The write is held with ``ctx_ready`` low until the readout has sent
       the record and cleared the words. It then takes effect as for a cell
       with no measurement in progress.
   * - clear pending from an earlier write
     - The write is held with ``ctx_ready`` low until the clear has
       finished, and then takes effect.

A measurement is in progress from the first frame of its first window that
takes a slot until it completes or ends. When a write takes effect from the
frame whose decision completes the cell's measurement, the measurement
either completes, and the write is held until its record has left, or ends
with no result, and the order is free. A write never completes a
measurement, whatever count it sets. A lowered count is compared with the
window total only at the end of the cell's next window. While a write is
held, every later write waits behind it, so results backpressure can hold
the context link.

A held write is applied 2 or 3 cycles after the edge at which the cell's
wait ends, that is, once its clear has finished and the last beat of its
record has been transferred. When the wait ends while the gate decides a
frame, the write is applied within 4 cycles of the end of that decision.

Result stream
-------------

A completed measurement leaves as one record of 65 beats on ``res_*``, the
header first and ``res_last`` high on the last beat only.

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - content
   * - 0
     - 5:0
     - context index (carrier in 5:4, cell in 3:0)
   * - 0
     - 7:6
     - zero
   * - 0
     - 15:8
     - windows accumulated
   * - 0
     - 27:16
     - frames accumulated ``F``
   * - 0
     - 31:28
     - zero
   * - 0
     - 47:32
     - ``32 R``, the RSRP of the context in 1/256 dB
   * - 0
     - 63:48
     - zero
   * - 1 + k (k = 0 to 63)
     - 15:0
     - ``rssi`` of bin ``2k``
   * - 1 + k
     - 31:16
     - ``rsrq`` of bin ``2k``
   * - 1 + k
     - 47:32
     - ``rssi`` of bin ``2k + 1``
   * - 1 + k
     - 63:48
     - ``rsrq`` of bin ``2k + 1``

``rssi`` and ``rsrq`` are signed 16-bit values in 1/256 dB, computed as
"RSSI/RSRQ interference mapper", section Numerics, states. ``R`` is the RSRP
of the context that the measurement was made with.

Handshake. Once ``res_valid`` is high, ``res_valid``, ``res_data`` and
``res_last`` stay unchanged until the beat is transferred. ``res_ready`` may
be low for any number of cycles. ``res_valid`` may be low between the beats
of a record. Records do not interleave.

Order. Records leave in the order in which their measurements complete.
Measurements that complete with the same frame leave in ascending context
index. A measurement that ends with no result (after a context write)
produces no record.

Backpressure. While the host holds ``res_ready`` low, accumulation of every
other cell goes on unchanged and no result is lost. The readout stops, so the
cells that wait for their read and clear stay waiting. A window of a waiting
cell is skipped and counted on ``READ_SKIP``, and a context write to a
waiting cell is held, which stops the context link.

Core reset. A core reset ends a record in progress at once, without
``res_last``, and the record's remaining beats are lost. The host DMA is
reset with the core or discards an incomplete record.

Register port
-------------

The registers live in the core domain. The register port carries one request
at a time from ``clk_csr`` to the core as a four-phase level handshake.

1. The host raises ``csr_req`` with ``csr_write``, ``csr_addr`` and
   ``csr_wdata`` stable, and holds all four until ``csr_ack`` is high.
2. The port captures ``csr_write``, ``csr_addr`` and ``csr_wdata`` at the
   first rising edge of ``clk_csr`` at which ``csr_req`` is high. The core
   executes the request once and the port raises ``csr_ack``. For a read,
   ``csr_rdata`` holds the register's value while ``csr_ack`` is high.
3. The host lowers ``csr_req``. It may change the other inputs once
   ``csr_ack`` is high.
4. The port lowers ``csr_ack`` once the core has seen the request fall. The
   host raises the next request only after ``csr_ack`` is low.

With the core out of reset and not sweeping, ``csr_ack`` rises within 6
``clk_csr`` cycles of the edge at which the port first samples ``csr_req``
high, and falls within 6 ``clk_csr`` cycles of the edge at which it first
samples ``csr_req`` low. A request takes effect in the core before
``csr_ack`` rises. The captured address and data are held in flip-flops that
no reset clears, and they stay frozen until the core has seen the request
fall.

The port's request flag, set when a request is captured, is the state that
survives a register-port reset, on the ``clk_csr`` side of the crossing. It
has no reset: at every rising edge of ``clk_csr``, with ``rst_csr_n`` low or
high, it clears if ``csr_req`` is low and holds otherwise. A request held
high through a ``rst_csr_n`` pulse therefore stays captured, and the core,
which holds its acknowledge of an executed request until it sees the flag
fall, does not execute it again. A request that the host lowers during the
reset ends at the next edge. No request is captured while ``rst_csr_n`` is
low, nor before the port's two synchronizers hold valid values again, two
``clk_csr`` edges after it rises. The core executes no request while it sees
``rst_csr_n`` low. ``csr_ack`` rises only at an edge at which ``csr_req``
is high, so a request that the host lowers after the reset, having seen
``csr_ack`` high for it before, is not acknowledged again. At power-up the
flag is unknown until the first rising
edge of ``clk_csr`` at which ``csr_req`` is low, so the host holds
``csr_req`` low for at least one ``clk_csr`` edge while ``rst_csr_n`` is low
at power-up, with ``clk_csr`` running.

Outcome of a reset of either side:

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``rst_csr_n`` low, core running
     - ``csr_ack`` and ``csr_rdata`` are 0 while ``rst_csr_n`` is low. No
       core register changes. A request that the core has executed is not
       executed again. If ``csr_req`` is high after the reset, ``csr_ack``
       rises for it within 6 ``clk_csr`` cycles of the first edge at which
       the released port samples it, and the request has then been executed
       exactly once. A request that the host lowers during the reset is
       executed once or not at all, and the order is free.
   * - ``rst_core_n`` low, register port running
     - Every core register takes its reset value. ``csr_ack`` falls within
       4 ``clk_csr`` cycles if it was high. No request is acknowledged while
       the core is in reset or in its clear sweep. A ``csr_req`` that is high
       when the sweep ends is executed once, on the reset registers, and
       acknowledged within 6 ``clk_csr`` cycles of the end of the sweep, even
       if the core executed it before the reset.
   * - both low
     - Both of the above. A request that is high once both are released and
       the sweep has ended is executed once and acknowledged.
   * - request in the first ``clk_csr`` cycle after ``rst_csr_n`` rises
     - Executed once and acknowledged, within 6 ``clk_csr`` cycles of the
       first edge at which the released port samples it.
   * - request in the first cycle after ``rst_core_n`` rises
     - Executed once after the clear sweep and acknowledged.

The clear sweep ends, and ``ctx_ready`` and the register port resume, within
520 cycles of the rising edge of ``rst_core_n``.

Registers
---------

Registers are 32 bits at byte addresses. ``csr_addr[1:0]`` is ignored.
Addresses not listed read 0 and ignore writes. Bits not listed read 0 and
ignore writes. A write to a read-only register is acknowledged and ignored.
Every register is 0 after a core reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x000
     - ``CTRL``
     - rw
     - bit 0 ``run``, bits 7:4 lane enables (bit 4 + L for lane L)
   * - 0x004
     - ``STATUS``
     - r
     - bit 1 running, bit 2 history refilled, bit 3 timebase valid, bit 0
       reserved
   * - 0x008
     - ``COEF_ADDR``
     - rw
     - bits 8:0 coefficient word address
   * - 0x00C
     - ``COEF_DATA``
     - w
     - writes the word at ``COEF_ADDR`` and increments ``COEF_ADDR``
       (511 wraps to 0). A write is ignored while ``run`` is 1, and a read
       returns 0.
   * - 0x010 + 4 L
     - ``SLOT_SKIP[L]``
     - r, write clears
     - windows of carrier L skipped for lack of a slot
   * - 0x020 + 4 L
     - ``READ_SKIP[L]``
     - r, write clears
     - windows of carrier L skipped because the cell's read or clear had
       not finished
   * - 0x030 + 4 L
     - ``OVERRUN[L]``
     - r, write clears
     - samples dropped by lane L
   * - 0x040
     - ``FRAMES``
     - r
     - frames filtered since the core reset, wrapping at 2^32

``CTRL``. Lane L is enabled while ``run`` and bit 4 + L are both 1. Any write
that changes the set of enabled lanes restarts the history refill, and a
write that leaves no lane enabled stops the filter steps and makes the
timebase invalid until the next sample zero. These rules are in
"RSSI/RSRQ interference mapper", section Timebase and windows.

``STATUS``. Bit 0 reads 0. No request is acknowledged during the clear
sweep, so the sweep is seen as a delayed acknowledge. Bit 1 is 1 while at
least one lane is enabled. Bit 2 is 1 once 512 steps have been taken since the
last core reset, dropped sample or change of the enabled lanes, and 0 from
that event until then. Bit 3 is 1 once a sample zero has loaded the timebase,
and returns to 0 when no lane is enabled or the core is reset.

Coefficients. The host loads the 512 coefficient words, in the layout of
"RSSI/RSRQ interference mapper", section Numerics, with ``run`` at 0. A write
to ``COEF_DATA`` while ``run`` is 1 is acknowledged and has no effect, and
``COEF_ADDR`` does not change. The coefficient memory is not reset, so its
contents survive a core reset.

Counters. ``SLOT_SKIP``, ``READ_SKIP`` and ``OVERRUN`` count up to
``0xFFFFFFFF`` and stay there. A skipped window is counted once, when its
first frame is decided. A write of any value clears the counter. An event in
the same cycle as the clearing write is counted after the clear, so the
counter then reads the number of events of that cycle. A read in a cycle with
an event returns the value before or after that event, and the order is free.
``FRAMES`` increments at every step with ``q = 63``.

Lane ports
----------

``rssi_lane`` takes no parameter. Its outputs are driven from flip-flops and
are 0 while ``rst_n`` is low.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronized core reset, active low
   * - ``in_iq``
     - in
     - 32
     - sample, I in 31:16
   * - ``in_valid``
     - in
     - 1
     - ``in_iq`` holds a sample
   * - ``in_sync``
     - in
     - 1
     - ``lane_sync`` as the top passes it. The first sample taken in each
       period with ``in_sync`` high is sample zero.
   * - ``coef_step``
     - in
     - 1
     - a filter step starts at this edge
   * - ``coef_data``
     - in
     - 32
     - coefficient word, which in the t-th cycle after ``coef_step`` (t = 1
       to 8) holds word ``(t - 1) * 64 + q``
   * - ``cfg_enable``
     - in
     - 1
     - the lane takes samples and joins steps
   * - ``cfg_pace``
     - in
     - 3
     - W (pair updates leave at least ``cfg_pace + 1`` cycles apart)
   * - ``upd_valid``
     - out
     - 1
     - a pair update, one cycle per pair
   * - ``upd_pair``
     - out
     - 6
     - pair number p
   * - ``upd_power``
     - out
     - 44
     - bin powers, bin 2k in 21:0 and bin 2k + 1 in 43:22
   * - ``stat_ready``
     - out
     - 1
     - the input buffer holds at least two samples
   * - ``stat_overrun``
     - out
     - 1
     - high for one cycle for each dropped sample
   * - ``stat_sync``
     - out
     - 2
     - bit i is 1 when the i-th oldest sample in the buffer (0 the oldest)
       is sample zero
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains

Steps. The top raises ``coef_step`` for one cycle to start a step, only when
every enabled lane shows ``stat_ready`` and at least 10 cycles after the
previous step. It reads ``stat_sync`` of the lowest-numbered enabled lane
in the same cycle. ``coef_step`` is high at the sixth edge after the edge at
which the last enabled lane's buffer reaches two samples, or at the tenth
edge after the previous step's if that is later. At the edge after the one
at which ``coef_step`` is high an enabled lane pops its two oldest samples,
which become branches ``2q`` and ``2q + 1`` of the frame. Every lane counts
steps (``q`` from 0 to 63, and frames) from its reset, whether it is enabled
or not, so that a lane that is enabled later follows the coefficient
broadcast. A step with ``q = 63`` ends a frame.

Status. ``stat_ready``, ``stat_overrun`` and ``stat_sync`` lag the buffer by
one cycle, which the ten-cycle step spacing covers. A sample that arrives
when the buffer holds eight samples after the pop of that edge is dropped.

Enable. While ``cfg_enable`` is low the lane takes no samples, empties its
input buffer and pops nothing at a step. A frame in all of whose steps the
lane was enabled is transformed and sent whole, with all 64 pair updates,
even when ``cfg_enable`` falls during its transform, because the gate
decides a frame with the enables that stand at its last step. The lane sends
no update for any other frame.

Updates. For each frame that it sends, the lane emits 64 pair updates in
ascending ``p``, each with ``upd_valid`` high for one cycle.
Pair ``p`` carries bins ``2k`` and ``2k + 1`` with ``k = floor(p / 8) + 8 (p
mod 8)``. Consecutive updates are at least ``cfg_pace + 1`` cycles apart. Pair
0 leaves about 240 cycles after the edge of the step with ``q = 63``, and pair
63 at most 600 cycles after it for ``cfg_pace`` up to 4 (555 cycles measured
at 4). At ``cfg_pace`` 5 and 6 pair 63 leaves 618 and 681 cycles after that
step, beyond the frame budget, so ``OPEN_WINDOWS`` above 4 does not meet the
specification. The timing of the updates depends only on the step edges and
``cfg_pace``, not on the samples, the data or ``cfg_enable``. Every lane
therefore emits pair ``p`` of a frame in the same cycle. There is no
backpressure.
