RSSI/RSRQ interference mapper
=============================

The mapper measures received power per resource block for up to 16 tracked
cells on each of four carriers. Each carrier is processed by one lane
(``rssi_lane``), which channelizes the carrier into 128 bins of 180 kHz and
computes the power of every bin once per 128-sample frame. The top
(``rssi_mapper``) opens a window for each cell on each of its reference
symbols and adds the bin powers of that window into the cell's accumulators.
When a measurement is complete, the readout converts the accumulators to dB,
forms RSRQ against the RSRP that cell search supplied, and streams the
results to the host DMA.

The process is IHP SG13G2. The core clock is 117.5 MHz (8.51 ns) at the slow
corner (1.08 V, 125 C). The mapper sustains one 128-sample frame every 652
cycles on every lane (23.04 Msps is one sample every 5.1 cycles), with W
open windows per carrier.

The ports, the context format, the result stream, the registers and every
handshake are specified in "Interface of the RSSI/RSRQ interference mapper".
This document specifies the function behind them, the floorplan and the
clocking.

The RTL was frozen at commit 5734d9b, with ``OPEN_WINDOWS`` at 4. Any later
RTL change needs a reason from a report, a review or a failing test, and the
outline follows the frozen RTL's measured area.

Levels and instances
--------------------

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - contents
   * - ``u_lane0`` to ``u_lane3``
     - ``rssi_lane``
     - input buffer, polyphase filter, transform, bin power
   * - ``u_coef``
     - ``rssi_coef``
     - 512x32 prototype coefficients and the lockstep broadcast
   * - ``u_ctx``
     - ``rssi_ctx``
     - 64x64 cell contexts, ``ctx_*`` link, context-valid flags
   * - ``u_gate``
     - ``rssi_gate``
     - sample timebase, window decisions, slot allocation, skip counters
   * - ``u_xbar``
     - ``rssi_xbar``
     - E1 and E2 registers, routing of pair updates to banks
   * - ``u_bank0`` to ``u_bank7``
     - ``rssi_bank``
     - 512x64 accumulator memory, request queue, read, add and write back
   * - ``u_readout``
     - ``rssi_readout``
     - read and clear of completed cells, dB conversion, RSRQ, ``res_*``
   * - ``u_csr``
     - ``rssi_csr``
     - register port on ``clk_csr`` and the core-domain registers

``rssi_lane`` is a hardened partition placed four times. The lanes are
identical and take no parameter, so one hardened view serves all four, and
everything that depends on the lane number (the bank rotation) is done in the
top.

``OPEN_WINDOWS`` (W) is the top's only parameter, 4 by default and accepted
from 2 to 6. It sets the slots per carrier, the width of the crossbar's tag
bundle and the depth of the bank queues. The sustained workload needs four
slots, so a value below 4 cannot meet it. Lanes take no parameter. The lane's
output pacing follows the static input ``cfg_pace``, which the top ties to W.

Memories, clock gates and synchronizers are instantiated only inside their
wrappers: ``rssi_sram_sp512x64``, ``rssi_sram_sp512x32``,
``rssi_sram_sp64x64``, ``rssi_sram_dp256x32``, ``rssi_clock_gate`` and
``rssi_sync`` (data, two stages) and ``rssi_reset_sync``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - frequency
     - domain
   * - core
     - ``clk_core``
     - 117.5 MHz (8.51 ns)
     - lanes, memories, sequencer, crossbar, banks, readout, registers
   * - register port
     - ``clk_csr``
     - 20 MHz (50 ns), asynchronous to the core
     - request/acknowledge handshake only

Each domain has an active-low reset (``rst_core_n``, ``rst_csr_n``), asserted
asynchronously and released through ``rssi_reset_sync`` (two stages) in
that domain. With ``test_mode`` at 1 the wrapper passes the reset port
straight through. The lanes receive the synchronized core reset on ``rst_n``.
The synchronized core reset also clears the register port's acknowledge
synchronizer on ``clk_csr`` at once, and its release reaches that
synchronizer through a third ``rssi_reset_sync`` on ``clk_csr``.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - state
     - ``rst_core_n`` alone
     - ``rst_csr_n`` alone
   * - lanes: input buffers, step count, pipeline, outputs
     - cleared
     - unchanged
   * - filter history, transform buffer, coefficient memory
     - kept (not reset)
     - unchanged
   * - context store
     - contents kept, the 64 context-valid flags cleared
     - unchanged
   * - gate: timebase, slots, window totals, refill count
     - cleared, timebase invalid
     - unchanged
   * - crossbar, bank queues, readout, pending dones
     - cleared, a record in progress ends
     - unchanged
   * - accumulator words
     - cleared by the clear sweep after release
     - unchanged
   * - core registers
     - reset values
     - unchanged
   * - register port, core side
     - idle; a request still high is executed after the sweep
     - unchanged; the acknowledge of an executed request is held, and the
       request is not executed again
   * - register port, ``clk_csr`` side
     - acknowledge synchronizer cleared, so ``csr_ack`` falls and rises
       again only after the sweep; the request flag and the captured
       address and data kept
     - ``csr_ack`` low; the request flag, the captured address and data
       kept (they have no reset)

After a core reset the banks run a clear sweep that writes zero to all 512
words of every bank, one word a cycle, so it takes 512 cycles after the
release. While the core is in reset or sweeping, ``ctx_ready`` is low and no
register request is acknowledged. Contexts are valid only once written after
the reset, so cell search rewrites them. The coefficient memory keeps its
contents, and processing restarts when the host sets ``CTRL.run``. No window
opens until a sample zero has loaded the timebase and the filter history has
been refilled (section Timebase and windows).

No port accepts a transfer while the logic behind it is in reset. The lanes
take no sample while the core is in reset, ``ctx_ready`` and ``res_valid`` are
low, and no register request is acknowledged while either domain is in reset.
What the ports show during and after each reset is specified in "Interface of
the RSSI/RSRQ interference mapper", sections Context link, Result stream and
Register port.

Modes and scan
~~~~~~~~~~~~~~

In ``func`` mode ``test_mode`` and ``scan_en`` are 0. In ``shift`` mode both
are 1 and both clocks run at 25 MHz (40 ns). In ``shift`` the reset
synchronizers pass their ports through and both reset ports are held
inactive, so shifting never resets a chain. Every flip-flop except the first
stage of each synchronizer is on a scan chain: four chains per lane, four on
``clk_core`` and one on ``clk_csr`` at the top (21 in all). Top chain
``4 L + i`` is chain ``i`` of lane L (0 to 15), chains 16 to 19 are the top's
``clk_core`` chains and chain 20 is the ``clk_csr`` chain. The chains of one
level are balanced to within one flip-flop. The chain lengths are given by
the layout, in the scan check of ``make scan``. The clock gate is
``sg13g2_slgcp_1`` behind ``rssi_clock_gate``, with its test enable on
``scan_en``.

Numerics
--------

All values are two's complement integers. ``floor`` is an arithmetic shift
right. ``sat16`` clamps to -32768..32767. Twiddle constants are 17-bit signed
integers ``T(N, k) = (round(32768 cos(2 pi k / N)), round(-32768 sin(2 pi k /
N)))``, so that 1, -1, j and -j are exact (32768 is stored in 17 bits). A
complex product ``(a + jb)(c + jd)`` is formed exactly as ``(ac - bd) + j(ad +
bc)`` before any shift.

Samples. ``in_iq[31:16]`` is I and ``in_iq[15:0]`` is Q. The filter numbers a
lane's samples in the order its steps take them: sample ``n`` is branch ``b =
n mod 128`` of frame ``m = n div 128`` ("Interface of the RSSI/RSRQ
interference mapper", section Lane inputs). The timebase of section Timebase
and windows is counted separately.

Polyphase filter. The coefficients ``h[0..1023]`` are 16-bit signed.
``h[128 t + b]`` is tap ``128 t + 127 - b`` of the prototype's impulse
response, so each block of 128 taps is stored in reverse order. For frame
``m`` and branch ``b``::

    v_b(m) = sat16(floor(sum_{t=0..7} h[128 t + b] * x[128 (m - t) + b] / 2^15))

I and Q are filtered alike. Coefficient word ``t * 64 + q`` (``q`` = branch
pair, 0..63) holds ``h[128 t + 2q]`` in bits 15:0 and ``h[128 t + 2q + 1]`` in
bits 31:16. History word ``s * 64 + q`` holds the samples of branches ``2q``
(bits 31:0) and ``2q + 1`` (bits 63:32) for the frame whose number is ``s``
mod 8. A step for pair ``q`` of frame ``m`` reads the words of frames ``m - 1``
to ``m - 7`` and writes the new word, and uses the two new samples directly
for tap 0. The history memory is not reset.

Transform. The 128-point DFT ``X[k] = sum_b v_b W128^(b k)`` is computed
decimation in frequency, radix 2 x 8 x 8, in place in one half of the
transform buffer (word ``n`` of the half holds ``v_n``, I in bits 31:16).

1. Radix-2 pass, merged into the fill. For ``n = 0..63``, with ``a = v_n`` and
   ``c = v_(n+64)``: ``A_n = floor((a + c) / 2)`` and ``B_n = sat16(floor((a -
   c) T(128, n) / 2^16))``, each part saturated. ``A_n`` goes to word ``n`` and
   ``B_n`` to word ``64 + n``.
2. First radix-8 pass, for each half ``h`` and each ``r = 0..7``: with ``y[i] =
   word(64 h + r + 8 i)``, ``Z[u] = sat16(floor(sum_i y[i] T(8, i u mod 8) /
   2^18))`` and then ``Z'[u] = sat16(floor(Z[u] T(64, r u) / 2^15))``.
   ``Z'[u]`` is written to word ``64 h + r + 8 u``.
3. Last radix-8 pass, for each ``u = 0..7`` and each half: with ``z[r] =
   word(64 h + 8 u + r)``, ``Y_h[w] = sat16(floor(sum_r z[r] T(8, r w mod 8) /
   2^18))`` for ``w = 0..7``. Half 0 gives bin ``2 (u + 8 w)`` and half 1 gives
   bin ``2 (u + 8 w) + 1``.

Bin power. ``P = floor((I^2 + Q^2) / 2^10)``, 22 bits unsigned.

dB. For ``x >= 1``, ``e`` is the position of the leading one (0..31), ``f``
is the eight bits below it (zero-filled), ``lg(x) = 256 e + LUT[f]`` with
``LUT[f] = round(256 log2(1 + f / 256))``, and ``db(x) = floor(lg(x) * 3083 /
1024)`` in units of 1/256 dB. ``db(0)`` is -32768.

Results. For a completed cell with ``F`` accumulated frames and RSRP ``R``
(1/8 dB), the results are ``rssi_b = db(acc_b) - db(F)`` and ``rsrq_b =
sat16(32 R - rssi_b)``, both signed 16-bit in 1/256 dB. When ``acc_b`` is 0,
``rssi_b`` is -32768 and ``rsrq_b`` is 32767.

Lane pipeline
-------------

Every lane unit is scheduled against 652 cycles a frame. What the lane shows
at its ports (steps, status, enable and the timing of its updates) is
specified in "Interface of the RSSI/RSRQ interference mapper", section Lane
ports.

Input buffer and steps
~~~~~~~~~~~~~~~~~~~~~~

The input buffer holds eight samples. The top starts a step only when every
enabled lane holds two samples, so the lanes run in lockstep. With steps at
least 10 cycles apart, 64 steps take at least 640 of the 652 cycles. A lane
whose carrier is switched off is taken out of the step condition by its
enable bit, so a stopped carrier does not stall the others.

Filter step
~~~~~~~~~~~

The filter history (512x64, single port) holds 1024 samples, two per word.
One step processes a branch pair with seven word reads and one word write on
the history port, in at least 10 cycles. Four real multipliers form the 16
complex-by-real products of a step (32 real products) in eight cycles. Cycle
0 is the cycle in which ``coef_step`` is high at the lane's port.

.. list-table::
   :header-rows: 1

   * - cycle
     - history port
     - ``coef_data`` at the port
     - multipliers
   * - 0
     - idle
     -
     -
   * - 1
     - idle
     - tap 0
     - (two samples popped)
   * - 2
     - read tap 1 (frame ``m - 1``)
     - tap 1
     -
   * - 3 to 8
     - read taps 2 to 7
     - taps 2 to 7
     - taps 0 to 5
   * - 9
     - write the new word (frame ``m``)
     -
     - tap 6
   * - 10
     - idle
     -
     - tap 7

The read of tap ``t`` is at the memory's pins in cycle ``t + 1``, and its word
is captured from them at the end of cycle ``t + 2``. The coefficient word of
tap ``t`` is at the lane's port in cycle ``t + 1`` and passes two registers, so
both operands of tap ``t`` are ready in cycle ``t + 3``. The new word goes to
history slot ``m mod 8``, which holds frame ``m - 8`` and is read by no step
of frame ``m``. The next step's first read falls in its own cycle 2, at the
earliest cycle 12.

Transform schedule
~~~~~~~~~~~~~~~~~~

The transform buffer (two-port 256x32, port A reads and port B writes) is
split into two halves of 128 words. The filter fills one half with frame
``m + 1`` while the transform works on frame ``m`` in the other. The fill
writes ``v_n`` for ``n < 64``, and for ``n >= 64`` reads back ``v_(n-64)`` and
writes ``A`` and ``B`` (the merged radix-2 pass).

.. list-table::
   :header-rows: 1

   * - phase
     - port A reads
     - port B writes
   * - fill, steps ``q = 0`` to 31
     - 0
     - 64
   * - fill, steps ``q = 32`` to 63, radix 2
     - 64
     - 128
   * - first radix-8 pass
     - 128
     - 128
   * - last radix-8 pass
     - 128
     - 0
   * - total a frame
     - 320
     - 320

The 640 accesses a frame take 49% of the 2 x 652 port slots, within the bound
of 85% (1,108 slots), and each port is busy 320 of 652 cycles. The fill takes
its slots at fixed times after each step, and the transform uses the rest, so
the schedule depends only on the step times.

The filter step takes fixed phases after the cycle with ``coef_step`` high
(phase ``p`` is ``p + 1`` cycles later). The history reads of taps 1 to 7
take phases 1 to 7 and the write of the new word phase 8, each at the
memory's pins. The branch outputs are captured at phase 12. The transform
buffer's accesses below are given at the phase in which they are requested,
and they reach the memory's pins one phase later. For ``q < 32`` port B
writes ``v_2q`` and ``v_2q+1``
at phases 13 and 14. For ``q >= 32`` port A reads back words ``n`` and ``n +
1`` (``n = 2q - 64``) at phases 10 and 11, port B writes ``A_n`` and ``A_n+1``
at phases 13 and 14 and ``B_n`` and ``B_n+1`` at phases 16 and 17, and the
shared complex multiplier is loaded at phases 13 and 14.

The transform of frame ``m`` starts at phase 19 of its step with ``q = 63``.
The first pass forms the eight outputs of a group in one burst of eight
cycles, which starts only when no step is in phases 0 to 8 (and no step with
``q >= 32`` in phases 8 to 10) and no step arrives in that cycle, so its
writes and multiplier loads do not meet those of the fill. The last pass
starts after the 128th first-pass write, reads ``u = 0`` to 7, half 0 then
half 1, and forms the bin power on the same multiplier as ``Y conj(Y)``. A
last-pass load waits while an upper-half fill load is due. The pairs leave
through an eight-entry queue at most once every ``cfg_pace + 1`` cycles.

The cycle budget counts from the edge of the step with ``q = 63`` of frame
``m``. The figures below were measured by the lane unit testbench.

.. list-table::
   :header-rows: 1

   * - event
     - cycle
   * - transform starts
     - 20
   * - pair 0 leaves the lane
     - about 240
   * - pair 63 leaves the lane at W = 4
     - 555
   * - pair 63 leaves the lane at W = 5 and W = 6
     - 618 and 681

At W = 5 and W = 6 the transform misses the 600-cycle budget, because the
first pass does not overlap the end of the fill and the last pass is paced.
Only W = 4 meets the specification, and the top is built with W = 4.

At W = 4 the transform of every frame, including its paced output, ends within
600 cycles of the step with ``q = 63``. The gate relies on this, because it
issues the done of a measurement that ends with frame ``m`` when it decides
frame ``m + 1``, at least 640 cycles after that step. By then pair 63 has left
the lane and its last queued write (latency 15 at W = 6) has reached the bank.
The lane unit test of the transform measures this budget.

Bin power and pacing
~~~~~~~~~~~~~~~~~~~~

The last pass feeds the power unit, which forms ``P`` of two bins and emits
one pair update from the lane's output register (E0) at its north edge. The
top ties ``cfg_pace`` to W. Pair updates therefore leave at least ``W + 1``
cycles apart, 64 pairs take at least 320 cycles at W = 4, and each bank has
two port cycles in every ``2 W + 2`` left for the readout (section
Accumulate pipeline).

Pairs and bank map
------------------

Pair ``p = 8 u + w`` (0..63, in output order) carries bins ``2k`` and ``2k +
1`` with ``k = u + 8 w``. ``upd_power[21:0]`` is bin ``2k`` and
``upd_power[43:22]`` bin ``2k + 1``. Bin ``b`` lies at ``b x 180 kHz`` for
``b < 64`` and ``(b - 128) x 180 kHz`` otherwise.

Lane ``L`` sends pair ``p`` to bank ``(p + 2L) mod 8``, word ``128 L + 8 c +
floor(p / 8)`` for cell ``c``. Bits 31:0 accumulate bin ``2k`` and bits 63:32
bin ``2k + 1``, modulo 2^32 (section Fixed-point widths shows that no sum
wraps).

For one lane and cell the 64 pairs fill eight words in each of the eight
banks, and over 4 lanes and 16 cells each of the 512 words of each bank is
used once. Because the lanes run in lockstep, pair ``p`` of all
four lanes leaves in the same cycle and goes to banks ``p``, ``p + 2``, ``p +
4`` and ``p + 6`` (mod 8), four different banks. A bank receives pairs only in
slots whose ``p`` has its parity, so one lane's pair at most every second pair
slot.

The readout sends bins ``2k`` and ``2k + 1`` as beat ``1 + k`` of the record,
from the word of pair ``p = 8 (k mod 8) + floor(k / 8)``.

Accumulate pipeline
-------------------

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - place
   * - E0
     - lane output register (``upd_*``)
     - inside the lane, at its north edge
   * - E1
     - top receive register
     - channel above the lane
   * - E2
     - transit register
     - crossbar channel, at the bank group
   * - E3
     - bank request register
     - at the bank's control pins
   * - E4
     - memory read
     - bank macro
   * - E5
     - registered read data
     - flops at the bank's data pins
   * - E6
     - add and write back
     - bank macro

Latency counts clock edges from the edge that loads the lane's output
register (E0) to the edge at which the bank macro writes the sum (E6, with
``A_MEN`` and ``A_WEN`` high and the update's address at its pins). An update
that finds its bank idle is written at latency 6. The j-th read-modify-write
of one pair (j from 0) is written at latency ``6 + 4 floor(j / 2) + (j mod
2)``, since the port runs read, read, write, write. The updates of one pair
are ordered by slot, lowest first, so at four open windows they are written
at 6, 7, 10 and 11. The add and write-back is fixed to one cycle after the
registered read data.

A latency of 6 for an update that finds its bank idle is the limit's case
without contention, one cycle inside the limit of 7, for every lane and bank.
The other updates of the same pair queue behind it on the single port, and no
fixed map of cells to banks avoids that. The accumulate-latency test
measures from each lane's ``upd_*`` port to the bank macro's write pins,
which exist in the RTL and in the routed netlist alike.

A pair with W open windows needs ``2 W`` port cycles of its bank, and the
bank's next pair comes at least ``2 W + 2`` cycles later. Accumulation
therefore does not back up, and the queue holds at most W updates. Updates
have priority on the bank port, and the readout and the clear sweep use the
cycles left. No two read-modify-writes in flight share an address, because the
windows of one pair belong to different cells and the same word recurs only
one frame later.

The crossbar captures a carrier's tags with that lane's pair 0 update of each
frame (section Top unit interfaces). A pair whose carrier has no open window
is dropped.

Timebase and windows
--------------------

Timebase
~~~~~~~~

The gate keeps one timebase for all carriers. It counts samples modulo 20 ms
(460800 samples) from sample zero, which the front end marks by raising
``lane_sync`` on the mapper and on cell search alike. Timing offsets in the
contexts count from the same sample zero. The top loads the timebase from the
``stat_sync`` flags of the lowest-numbered enabled lane. At a step whose
sample ``i`` is sample zero, that sample's timebase value becomes 0. Each
step advances the timebase by 2 plus the largest number of samples that any
enabled lane dropped since the previous step, so that a stalled lane does not
shift the windows of the others.

After a core reset the timebase is 0 at the first step and counts from
there, but it is not valid (``STATUS`` bit 3 low) until a sample zero loads
it, and it is not valid again whenever no lane is enabled. No window opens
while the timebase is not valid, so a cell is measured only against the
sample zero that cell search shares. A load that moves a valid timebase
while windows are open leaves the windows of the frames around the load
undefined, so the front end raises ``lane_sync`` again only while no window
is open.

Frames
~~~~~~

The bin powers of a frame are built from the 1024 samples that end with its
last sample, samples ``128 (m - 7)`` to ``128 m + 127`` of the lane's
sequence. The frame's centre ``c`` is the timebase value of its last sample
less 511, modulo 460800. When sample zero is sample 0 of a frame,
``c_m = 128 m - 384``. The centre lies about four frames (the prototype's
group delay) before the frame's own samples, and the gate decides a frame
after its last step, which accounts for the transform's frame.

Reference symbols
~~~~~~~~~~~~~~~~~

At 23.04 Msps and 15 kHz, symbol 0 is 1656 samples long and symbols 1 to 6 are
1644. At 30 kHz, symbol 0 is 834 samples and symbols 1 to 13 are 822. A slot
is 11520 samples. Symbol ``i`` of a slot begins at ``1656 + 1644 (i - 1)`` at
15 kHz and at ``834 + 822 (i - 1)`` at 30 kHz, for ``i >= 1``.

For a cell with a valid context, let ``x = (c - offset) mod 460800``, the slot
``k = floor(x / 11520)`` (0 to 39) and the position ``r = x mod 11520``. The
frame's centre lies in reference symbol ``i`` of the cell when ``k mod
(period + 1) = 0``, ``r`` lies in symbol ``i`` and mask bit ``i`` is 1. At 15
kHz only mask bits 0 to 6 are used. When ``period + 1`` divides 40, as the
context format requires, the pattern repeats every period. For other values
it follows the same formula and restarts at every wrap of ``x``.

Windows and slots
~~~~~~~~~~~~~~~~~

A frame belongs to a window of a cell when its centre lies inside a reference
symbol of that cell (the centre rule). A window is the run of consecutive
decided frames whose centres lie in one reference symbol, the same ``k`` and
``i``. A frame therefore belongs to at most one window of a cell, and two
windows of one cell never overlap, even on adjacent symbols. Centres are at
least 128 samples apart, so a window has at most 13 frames.

Each carrier has W slots. A window takes a free slot at its first frame and
holds it to its last. A slot whose window's last frame is ``m`` is free for
frame ``m + 1``. Windows that open in the same frame take free slots in
ascending cell order, each the lowest-numbered free slot. A window that finds
no slot is skipped whole and counted once on that carrier's slot-skip
counter. A skipped window takes no slot and does not count toward the cell's
window total.

No window opens on a frame in these cases, and an open window ends with the
frame before the first frame that meets any of them:

* the timebase is not valid;
* the carrier's lane did not take part in all of the frame's steps;
* the frame lies in the refill of the filter history after a discontinuity,
  since the history memory is not reset. The discontinuities are a core
  reset, a sample dropped by any enabled lane and a change of the enabled
  lanes. After a core reset or a dropped sample the refill holds every frame
  whose 1024 samples include a sample taken before it. After a change of the
  enabled lanes it holds every frame with a sample popped before the change,
  that is, every frame whose last step is one of the first 511 steps after
  the change.

A frame is decided with the lane enables that stand at its last step, and a
discontinuity after that step, a change of the enabled lanes included, does
not affect the frame, except that a change that leaves no lane enabled within
three cycles after the pop of its last step makes its timebase invalid.

Measurements, readout and clearing
----------------------------------

A cell's window total counts its windows that took a slot since its
measurement began, and ``F`` counts their frames. When a window of the cell
ends with frame ``m``, whether it took a slot or was skipped, the gate tests
the measurement as it decides frame ``m + 1``. The measurement completes with
frame ``m`` when it is in progress, its total is at least the context's
count, and the cell's mask does not mark the next symbol of the same slot.
Otherwise it goes on. A measurement therefore completes only at the last of a
run of adjacent reference symbols, and a run ends at the end of a slot. A
window cut short by a dropped sample or a disabled lane does not end the run
when the mask marks the next symbol. A cell that waits for its read and clear
has no measurement in progress, so the end of a window skipped for the
readout completes nothing. The test is made only at the end of a window, so
a context write that lowers the count has its effect at the end of the
cell's next window and does not complete a measurement at once.

The gate issues the done of the completed measurement as it decides frame
``m + 1``, with the context's RSRP (section Top unit interfaces). The readout
reads the cell's 64 words in the banks' free port cycles, writes zero to each
word after reading it, converts the bins to dB, forms RSRQ and streams one
record. A done with ``done_discard`` set (a context write ended the
measurement) only clears the words.

A cell waits for its read and clear (its ``clear_busy`` bit is set) from the
decision that issues its done until its last word is cleared and the last
beat of its record has been taken on ``res_*``. A window of the
cell whose first frame is decided while the cell waits, including the
decision that issues the done, is skipped and takes no slot, whether or not
one is free. It is counted once, on the carrier's readout-skip counter.
Which windows meet a waiting cell depends on how far the readout has come,
so a test accounts for each window of the cell either in a record or on the
counter.

Readout rate. The eight beats ``1 + k`` to ``8 + k`` for ``k`` a multiple of
8 come from one bank, so the readout reads one bank's eight words while it
clears the eight words of the bank before. At most 4W measurements complete
with one frame, because each needs a window that ends there, so at W = 4 four
cells on each of the four carriers is the largest drain. The drain test
measures it on the RTL and on the routed netlists (same figures on both, run
release_1_2), from the last sample of the frame whose decision issues the
dones to the last beat taken:

.. list-table::
   :header-rows: 1

   * - ``res_ready``
     - other windows accumulating
     - no other accumulation
   * - held high
     - 3,939 cycles (6.04 frames)
     - 2,503 cycles (3.84 frames)
   * - high 2 cycles in 5
     - 4,149 cycles (6.36 frames)
     - 2,768 cycles (4.25 frames)

A record takes about 151 cycles with idle banks, about 2.25 cycles a beat.
Backpressure at 1 cycle in 2 changes nothing, because the readout is slower
than that, and at 1 cycle in 3 a window is skipped. A cell whose next
window's first frame comes at least eight frames after the last frame of its
completing window never loses a window to the readout, and five frames
suffice while no other cell accumulates (six with the 2-in-5 backpressure).
Patterns whose windows of one cell recur sooner lose windows to the readout,
which the readout-skip counters report. The sustained workload of the
testbench loses none. Results backpressure delays the readout without
limit. Its effects are specified in "Interface of the RSSI/RSRQ interference
mapper", section Result stream.

A context write to a cell is applied as "Interface of the RSSI/RSRQ
interference mapper", section Context link, states. In the gate, a write that
takes effect while the cell's measurement is in progress ends the measurement
with no result at the last frame before it and issues a done with
``done_discard``. A write to a cell that waits for its read and clear is held
in the context store.

Top unit interfaces
-------------------

The gate decides frame ``m`` once the step with ``q = 63`` of frame ``m`` has
been issued, and presents its tags from then until it decides the next frame.
The crossbar captures the tags with the pair 0 update of each frame and keeps
them for that frame's 64 pairs. The gate decides a frame within 80 cycles
of that step, and a lane's pair 0 leaves about 240 cycles after it, so the
tags are always ready when pair 0 reaches the crossbar. The crossbar does
not wait for ``tag_ready``. An assertion checks that ``tag_ready`` is high
whenever a lane's pair 0 reaches E1.

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - width
     - meaning
   * - ``tag_ready``
     - gate, crossbar
     - 1
     - the tags of the frame whose updates come next are valid
   * - ``tag_valid``
     - gate, crossbar
     - 4 x W
     - slot j of carrier L holds an open window in that frame
   * - ``tag_cell``
     - gate, crossbar
     - 4 x W x 4
     - the cell of slot j of carrier L
   * - ``done_valid``, ``done_ready``
     - gate, readout
     - 1, 1
     - a cell to read out and clear (handshake)
   * - ``done_index``
     - gate, readout
     - 6
     - context index (carrier in 5:4)
   * - ``done_discard``
     - gate, readout
     - 1
     - clear only, no result (a context write ended the measurement)
   * - ``done_frames``
     - gate, readout
     - 12
     - frames accumulated ``F``
   * - ``done_windows``
     - gate, readout
     - 8
     - windows accumulated
   * - ``done_rsrp``
     - gate, readout
     - 11
     - RSRP of the context, 1/8 dB
   * - ``clear_busy``
     - readout, gate and context store
     - 64
     - bit i is 1 while cell i is waiting for or in its read and clear, or
       its record has not fully left
   * - ``sweep_busy``
     - banks, all
     - 1
     - the clear sweep after a core reset is running

The gate issues the done of a measurement that ends with frame ``m`` when it
decides frame ``m + 1``. By then the updates of frame ``m`` have drained,
because the transform of a frame ends within 600 cycles of its last step.
Dones of one frame are issued in ascending context index, and the readout
serves them in that order.

Fixed-point widths
------------------

The widths of the filter, the transform and the accumulators are chosen with
the error-bound method of "A Real Time 1080P 30FPS GMM Based Background
Subtraction Design", section 4.3.6 (Update). Each variable is taken as its
exact value plus a truncation error below one unit of its last bit, and the
error of a product is bounded by the cross terms of each exact operand with
the other's error, the product of the two errors being neglected.

Filter and transform
~~~~~~~~~~~~~~~~~~~~

Errors are given in units of the last bit of the value they belong to. A
``floor`` adds an error in (-1, 0] to each part, at most sqrt(2) to the
magnitude of a complex value, and a rounded twiddle has ``|n_T| <= sqrt(2) /
2``. M is the largest magnitude of a filter output in the frame. The measured
figures come from the reference model (``model/error_budget.py``).

Filter output. The samples are exact. The sum of eight products needs 35 bits
for any coefficient set, since it reaches 8 x 2^15 x 2^15 = 2^33 when every
tap and sample is -32768, and 32 bits for the default prototype, whose taps
sum in magnitude to at most 49160 per branch. The floor
adds at most one unit to each part of ``v_b``. The rounding of the taps
changes the filter's response, not its noise, and is part of the prototype's
stopband. The default prototype is scaled so that a tone of amplitude 32767
anywhere within a bin cannot saturate ``v_b`` (largest branch gain 32768,
largest tap 32757), so 16 bits hold the output. Only signals that add in
phase across the tap blocks reach the ``sat16``.

Transform. The passes scale by 1/2, 1/8 and 1/8, so no value grows beyond
the magnitude of the pass's input and 16 bits carry every pass. ``sat16``
acts only where a complex magnitude exceeds 32767. An error entering a
radix-8 sum leaves it with a gain of at most one, because the sum is divided
by 8.

.. list-table::
   :header-rows: 1

   * - step
     - floor
     - twiddle cross term
     - product before the shift
   * - radix-2, ``(a - c) T(128, n) / 2^16``
     - sqrt(2)
     - 2 M x 0.71 / 2^16 = 2.2e-5 M
     - 33 bits signed
   * - first radix-8 sum, ``/ 2^18``
     - sqrt(2)
     - four inexact ``T(8, k)``, 4 M x 0.71 / 2^18 = 1.1e-5 M
     - 35 bits signed
   * - twiddle ``T(64, r u) / 2^15``
     - sqrt(2)
     - M x 0.71 / 2^15 = 2.2e-5 M
     - 32 bits signed
   * - last radix-8 sum, ``/ 2^18``
     - sqrt(2)
     - 1.1e-5 M
     - 35 bits signed

The error of a bin is therefore at most 4 sqrt(2) + 6.5e-5 M, which is 7.7
units at M = 32000. Against a floating-point DFT of the same filter outputs,
2000 random frames of magnitude up to 32000 gave a worst error of 2.98 units
and an rms error of 0.94. The twiddles need 17 bits only to hold 32768
exactly. With 32767, each multiplication by 1 or -j would add 2^-15 M,
about one unit at full scale.

Bin power. The error of ``I^2 + Q^2`` is ``2 I' n_I + 2 Q' n_Q``, at most
``2 |X| n_X``. With the measured 3 units this is 2e5 at full scale, which is
190 units of ``P`` or 1.9e-4 of the power. The shift by 2^10 adds at most one
unit of ``P`` and dominates below ``|X| = 2^10 / 6 = 170``, 46 dB below full
scale, so ``e_P`` is one unit of ``P`` there and 1.9e-4 of ``P`` near full
scale. ``I^2 + Q^2`` is at most 2^31, so ``P`` is at most 2^21 and needs 22
bits.

.. list-table::
   :header-rows: 1

   * - tone below full scale
     - ``P``
     - exact power
     - error of ``db(P)``
   * - 0 dB
     - 1048128
     - 1048125.1
     - -0.005 dB
   * - 12 dB
     - 66129
     - 66133.1
     - +0.003 dB
   * - 24 dB
     - 4168
     - 4172.7
     - -0.005 dB
   * - 36 dB
     - 262
     - 263.3
     - -0.012 dB
   * - 42 dB
     - 65
     - 66.1
     - -0.068 dB
   * - 48 dB
     - 16
     - 16.6
     - -0.166 dB
   * - 60 dB
     - 1
     - 1.0
     - -0.200 dB

dB. Dropping the bits below ``f`` lowers ``lg`` by at most ``256 log2(1 +
1/256) = 1.44`` units, and the table rounds by at most 0.5. The factor 3083 /
1024 exceeds ``10 log10(2)`` by 4.4e-4, a cross term of at most 3.6 units at
``lg = 8191``, and the floor loses at most one unit. ``db(x)`` therefore lies
between -6.9 and +5.1 units (1/256 dB) of ``2560 log10(x)``. The model
measured -4.8 to +5.0 over every x below 2^18 and 300,000 random 32-bit
values. ``lg(x) x 3083`` needs 25 bits.

Accumulators
~~~~~~~~~~~~

The longest measurement that the context format allows sets the width. The
count is at most 31 windows. After the count is reached, a measurement can
still extend over the rest of a run of adjacent reference symbols, which lies
within one slot, so by at most 13 windows (14 symbols a slot at 30 kHz). A
measurement has at most 44 windows. A window's frames have centres at least
128 samples apart inside one symbol of at most 1656 samples, so a window has
at most ``ceil(1656 / 128) = 13`` frames, and ``F`` is at most 572.

A bin power is below 2^22. The sum is at most ``572 x (2^22 - 1) =
2,399,141,316``, which is 56% of the 32-bit range (4,294,967,296), so no sum
wraps. The bound has further margin, because the two maxima cannot meet. At
15 kHz a run has at most 7 symbols (37 windows of 13 frames, ``F`` at most
481), at 30 kHz a window has at most 7 frames (``F`` at most 308), and
``|I|`` and ``|Q|`` below 2^15 keep ``P`` at or below 2^21. ``F`` fits the
12 bits of ``done_frames`` and of the record's header, and 44 windows fit 8
bits.

The accumulation adds no error of its own, since every bin power is an
integer and the sum is exact. The error of an accumulator is at most ``F
e_P``, and the mean ``acc / F``, whose dB value the readout forms, keeps the
bound ``e_P`` of a single bin power.

Floorplan
---------

The block is a 4:1 strip between the digital front end to the south and the
cell-search block to the north. The four lanes stand in lane order along the
south edge, and the top's memories and logic fill the band above them.

Outline
~~~~~~~

The outline is derived from the cell estimates at 54% utilization, counting
the memories as placed area, at about 20 um² a cell after scan.

.. list-table::
   :header-rows: 1

   * - item
     - content
     - area
   * - lane, cells
     - 17,000 x 20 um²
     - 340,000 um²
   * - lane, memories
     - 512x64 (784.48 x 191.34 um) and 256x32 two-port (702.83 x 136.97 um)
     - 246,369 um²
   * - lane at 54%
     -
     - 1,085,900 um²
   * - top, cells
     - 15,000 x 20 um²
     - 300,000 um²
   * - top, memories
     - 8 x 512x64, 512x32 (416.64 x 191.34 um), 64x64 (784.48 x 64.36 um)
     - 1,331,027 um²
   * - top at 54%
     -
     - 3,020,420 um²
   * - south port band
     - 20 um x 5,500 um
     - 110,000 um²
   * - lane channels
     - 3 x 36 um x 808 um
     - 87,264 um²
   * - total
     -
     - 7,561,284 um²

A 4:1 strip of that area is about 5,500 x 1,375 um. The lanes take the width
less three 36 um channels and 10 um at each end, ``(5,500 - 108 - 20) / 4 =
1,343`` um, and their area then sets their height, ``1,085,900 / 1,343 = 808``
um. The band above the lanes is ``1,375 - 20 - 808 = 547`` um. The outline is
fixed at RTL freeze from the measured cell area. At the frozen RTL the
lane synthesizes to 20,317 cells and the top, without its lanes, to 34,729
(runs lane_c and top_12, and "Choice of OPEN_WINDOWS"). ``flow/floorplan.py``
sizes the lane at 54% of its synthesized area with scan to 1,449.6 x 805.14
um. ``flow/floorplan_top.py`` sets the top to the 4:1 strip at the lanes'
width on whole rows, 5,926.56 x 1,481.76 um, and its crossbar channel takes
what the two bank rows leave, 237.06 um (run top_14).

Lanes
~~~~~

The four lanes sit in lane order along the south edge, above a 20 um band of
top rows, with 36 um channels between them. Inside a lane the history memory
sits at the south-west corner, mirrored so that its pins face north, and the
transform buffer at the north-west corner with its pins facing south. The
logic fills the 480 um band between them and the 558 um column beside them,
where the ``in_*`` pins enter from the south and the ``upd_*``, ``coef_*``,
``cfg_*``, ``stat_*``, ``clk_core``, ``rst_n`` and ``scan_*`` pins leave to
the north. Lanes 0 and 1 are placed R0 and lanes 2 and 3 mirrored (MY), so the
four logic columns lie at about 1,074, 2,453, 3,047 and 4,426 um and are
symmetric about the strip's centre at 2,750 um.

Top band
~~~~~~~~

From south to north the strip holds these rows.

.. list-table::
   :header-rows: 1

   * - row
     - height
     - content
   * - south port band
     - 20 um
     - lane input port buffers and the ``lane_sync`` route
   * - lanes
     - 808 um
     - ``u_lane0`` to ``u_lane3``
   * - receive channel
     - 40 um
     - E1 registers, coefficient broadcast stages, ``stat_*`` and ``cfg_*``
       registers of each lane
   * - bank row S
     - 191.34 um
     - two banks MX, ``u_coef`` R0, two banks MX
   * - crossbar channel
     - 120 um
     - ``u_xbar``, E2, E3 and E5 registers, adders, bank queues
   * - bank row N
     - 191.34 um
     - four banks R0, pins down
   * - gap to the north edge
     - 4.3 um
     - routing

Bank row N is 3,138 um wide and row S 3,555 um, both centred on the strip, so
the farthest lane-to-bank route is about 3.1 to 3.5 mm for lane 0 and for
lane 3 alike. The coefficient store sits in the middle of row S with its pins
facing the lanes, about 1.7 mm from the logic columns of lanes 0 and 3 and 0.3
mm from those of lanes 1 and 2. The context store and the gate take the west
end (973 um beside row S) near the context pins, and the readout and register
port take the east end near their pins. Memories are placed only as R0 or MX,
so their supply pins stay upright on Metal4. As built, the farthest
lane-to-bank route is 3.9 mm for lanes 0 and 3, and the coefficient store is
2.17 mm and 0.68 mm from the coefficient pins of lanes 0 and 1 ("Bank and
crossbar placement", section Distances).

Channels
~~~~~~~~

The channels are the memories' keep-outs. The receive channel and the
crossbar channel face pins, and the memories' pinless sides abut the north
edge or each other with only a routing gap.

* The south band holds one buffer for each of the 133 lane input ports, under
  its pin and above its lane, and the route of ``lane_sync`` from the
  strip's centre to the four lanes. Five rows of 3.78 um and the edge margin
  make 20 um.
* The lane channels carry only the top's supply straps and routes between
  the lanes. Their 36 um is what the strip's width leaves, within the limit
  of 40 um.
* The receive channel holds about 92 registers for each lane (51 for E1, 33
  for the broadcast stage, 8 for ``stat_*`` and ``cfg_*``). At 63.5 um² a
  scan flip-flop, half again for buffers and 54% utilization, this needs about
  16,000 um² over a 558 um logic column, 29 um, and the channel is 40 um
  (ten rows and the keep-out to ``u_coef``'s pins).
* The crossbar channel holds about 7,400 cells: for each bank a request
  register and queue (55 bits each, W + 1 entries), 64 read-data flops and
  two 32-bit adders, and for each lane an E2 transit register and the
  crossbar's multiplexers. At 20 um² a cell and 54% this is about 274,000 um²,
  77 um over the 3,555 um of row S. The channel is 120 um so that the 140 pins
  of each bank edge and the hold buffers left after the memory clock advance
  have room.

The band is judged at global route before anything else moves. The
estimate above proved short. The first top placement (run top_1, crossbar
channel 120 um) overflowed by 7,056 tracks at the crossing from the receive
channel over the south bank row, because the E1 registers fanned out to all
eight banks from below the row. The E1 registers now sit in regions at the
south edge of the crossbar channel above each lane's update pins, and
``flow/floorplan_top.py`` sizes the crossbar channel from its measured
contents (cells at 54% and the routing tracks that the bank edges need). In
run top_12 the channel was 313.9 um and the outline 5,926.56 x 1,568.70 um,
a 3.8:1 strip used at 48.4% outside the lanes. In the 4:1 strip of run top_14
the crossbar channel is 237.06 um and the receive channel 30.24 um, and the
gaps beside the coefficient store are 40 um routing corridors for the update
pins of lanes 1 and 2, which lie under the store. Global routing left 1,229
tracks over the routing reserves, with free tracks on every edge, and
detailed routing ended without a violation.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - interface
     - pins
   * - south
     - lane inputs, lane 0 west to lane 3 east, each above its lane, and
       ``lane_sync`` at the centre
     - 133
   * - north, west part
     - context link
     - 66
   * - north, midpoint
     - ``clk_core``, ``rst_core_n``
     - 2
   * - east
     - results and register port
     - 148
   * - west
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 44

Power grid
~~~~~~~~~~

Partitions route signals on Metal1 to Metal5, with their supply grid on
Metal5 and TopMetal1 and their supply pins on TopMetal1. The top routes
signals up to TopMetal1 and uses TopMetal2 for supply only. Every memory gets
Metal5 straps across its Metal4 supply pins. The static IR-drop limit of 3%
per rail is split as 1.5% inside a lane and 1.5% in the top, since a lane's
drop adds to the top's drop at its supply pins. The sign-off runs measured
0.028% inside the lane and 0.079% in the top, 0.099% summed on VDD and
0.107% on VSS (run release_1_2).

Spare cells
~~~~~~~~~~~

Both levels carry spare cells, so that a fix found after the masks are made
can be wired by the metal and via masks alone. The spares sit in clusters
placed after the first global placement, before the tree and the repairs.
A cluster holds the mix below, and a dense cluster holds twice that mix.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - per cluster
     - use in a fix
   * - inverter
     - ``sg13g2_inv_1``
     - 2
     - inversion, and a pair for a delay in a hold fix
   * - NAND
     - ``sg13g2_nand2_1``
     - 2
     - any two-input term, with the inverters
   * - NOR
     - ``sg13g2_nor2_1``
     - 2
     - a clear or an enable term
   * - and-or-invert
     - ``sg13g2_a22oi_1``
     - 1
     - a select between two terms, the design's most used complex gate
   * - or-and-invert
     - ``sg13g2_o21ai_1``
     - 1
     - a gated set or clear term
   * - multiplexer
     - ``sg13g2_mux2_1``
     - 1
     - a register's load enable, or a bypass
   * - XOR
     - ``sg13g2_xor2_1``
     - 1
     - a compare, a parity or a count bit
   * - buffer
     - ``sg13g2_buf_4``
     - 1
     - repeats a net across a cluster pitch (about 250 um of Metal3, 50 fF)
   * - flip-flop
     - ``sg13g2_sdfrbpq_1``
     - 1
     - a new state bit, with the design's scan and asynchronous reset
   * - tie cell
     - ``sg13g2_tielo``
     - 4
     - holds the spares' inputs low, at most seven inputs each

Each kind comes in the size that the design uses most for it. No clock gate
is kept as a spare. A gate added by a metal change would need a branch of
the tree and its balance, which the held clock wires cannot give, so a new
register with an enable takes the spare multiplexer in its data path.

Every input of a spare is tied low and every output is left open. The spare
flip-flop has ``CLK``, ``D``, ``SCD``, ``SCE`` and ``RESET_B`` tied low, so
it stays in reset with ``Q`` at 0, takes no clock and has no clock pin on the
tree. It is on no scan chain. A fix that uses it moves ``CLK`` to the nearest
leaf net of its clock, ``RESET_B`` to the domain's reset and ``SCE`` to
``scan_en``, and leaves ``SCD`` low, so that the flop stays off the chains.
The spare gates and tie cells are marked dont_touch, so that no repair
resizes or removes them. The flip-flop is left free, because the tree builder
stops on a dont_touch register.

The clusters lie on a triangular grid over each level's standard-cell area,
at a pitch of 200 um in the lane and 220 um at the top. A cluster takes a
footprint of rows 60 sites wide, centred on its grid point. A footprint
that falls on a memory, a lane or a placement blockage is moved beside it,
on the nearest side with room, and two grid points moved to one place give
one cluster. A cluster in a region (the lanes' coefficient and receive
regions) joins the region's group, so that the placer keeps it there. A
site with no flip-flop within 150 um is dropped, and the grid's phase is the
one that leaves the farthest flip-flop nearest to a cluster. The grid
leaves gaps beside the blocks, so a cluster is then added at the farthest
flip-flop until every flip-flop lies within 125 um of a cluster. A dense
cluster sits on the register nearest to the median of each group where
changes are likeliest.

.. list-table::
   :header-rows: 1

   * - level
     - dense clusters at
   * - lane
     - the input control (``u_input``) and the output stage (``u_output``)
   * - top
     - the register port's core side (the ``clk_core`` registers of
       ``u_csr``), the readout (``u_readout``) and the gating sequencer's own
       registers (``u_gate``, without its units)

The spares must make up at least 1% of each level's standard cells, counted
without fill, tap, antenna and the spares' tie cells. No flip-flop may lie
more than 150 um from its nearest cluster. At the top, clusters within
100 um of the register port's core-side registers must hold at least 20
spare gates and 2 spare flip-flops, a fix of that size in the register port
or the readout. ``make spares`` reports each level's clusters, spares by
kind, area, share and farthest flip-flop from the routed layout, and fails
when a level misses any of these figures.

Clocking and timing budgets
---------------------------

``clk_core`` enters at the north midpoint. The top's distribution drives the
top's registers, its ten memories, its clock gates and the four lanes' clock
pins on their north edges. Each lane's internal tree is built with the lane,
and the top is balanced against the lane's insertion delay, so that the
registers on either side of a lane boundary (E0 and E1, the broadcast stage
and the lane's coefficient register) see the same clock. ``clk_csr`` enters
on the east edge and clocks only the flip-flops of the register port, through
a tree of the tree builder. The lane's insertion delay at the slow corner is
1.46 ns from its clock pin to the mean of its registers, and its view gives
1.50 to 1.52 ns to its latest register at the slews that the top drives.

Clock distribution
~~~~~~~~~~~~~~~~~~

Two constructions of ``clk_core`` are kept, chosen by ``CLOCK_DISTRIBUTION``.
The default, ``tree``, is release 1.2's: the tree builder builds the tree
from the port, with the lanes' clock pins balanced against the insertion
delay that their views give, and the leaf buffers are then made one size
smaller wherever their registers' clock edge stays within 0.15 ns and their
mean arrival moves by less than 0.03 ns at the slow corner. The leaves
toggle whenever their branch does, so this takes 0.209 mW off the tree
(run top_19). ``designed`` builds the distribution below, which balances
the top's registers to a third of the tree's skew but takes more power than
the goal of 4.508 mW allows (5.101 mW in its best version), so it is not
the release's.

The designed distribution follows the floorplan. Most of the top's registers lie in
the crossbar channel between the two bank rows, and the lanes stand
symmetric about the strip's centre, so ``clk_core`` runs as an H-tree along
the middle of the crossbar channel (1,167.9 um, halfway between the bank
rows), centred on the four lane clock pins. Positions along the strip:

.. list-table::
   :header-rows: 1

   * - level
     - nodes (um)
     - wire to each child
   * - root
     - 2,844.5, under the port
     - 424 um down to level 0
   * - 0
     - 2,963.3
     - 1,370.9 um to level 1 and to the lane drivers
   * - 1
     - 1,592.4 and 4,334.2, the middle of each lane pair
     - 742.8 um
   * - lane drivers
     - beside level 1
     - 742.8 um along the strip and 328 um down to each lane's pin
   * - 2
     - 849.6, 2,335.2, 3,591.4 and 5,077.0, over the lanes' clock pins
     - 371.4 um
   * - 3 (taps)
     - 478.2, 1,221.0, 1,963.8, 2,706.6, 3,220.0, 3,962.8, 4,705.6 and
       5,448.4
     - the tap's column of the strip, about 740 um wide

The 18 trunk cells sit at fixed places: ``sg13g2_buf_16`` at the root and
levels 0 and 1, whose wires run 424 to 1,371 um, and ``sg13g2_buf_8`` below.
The trunk's nets carry a rule of twice the spacing at the layers' width,
and the router keeps them on Metal5 along the strip and TopMetal1 across
it. Release 1.3's rule of twice the width as well added area capacitance
along the whole trunk. The lanes' pins hang one
level above the taps, which gives them part of the lead that their own
insertion delay takes. The middle lanes' pins, and the receive channel under
the south bank row, are reached only through the 40 um corridors beside the
coefficient store, so routes that cross the bank row detour by 400 to 800
um.

Below each tap every register lies at the same depth:

.. list-table::
   :header-rows: 1

   * - level
     - cell
     - drives
   * - tap branch
     - ``sg13g2_buf_8``
     - up to eight gates, groups or memories within 600 um
   * - gate
     - ``sg13g2_slgcp_1`` at the tap, or ``sg13g2_buf_2`` amid a group of
       ungated registers
     - its gate buffer, or its branch buffer
   * - gate buffer
     - ``sg13g2_buf_8`` beside the gate
     - up to eight branch buffers
   * - branch
     - ``sg13g2_buf_8`` amid its group
     - up to eight leaves
   * - leaf
     - ``sg13g2_buf_4``, ``sg13g2_buf_8`` over 120 um
     - up to eight registers within 250 um

A clock segment takes power in the share of cycles in which it toggles: an
ungated one in every cycle, a gated one in its gate's enabled share. Every
gate of the top is enabled in at most 0.448 of the cycles (the gate budget
table that ``make power-intent`` holds), so every gate sits at a tap, where
the long wire to its registers is gated. A gate enabled in half the cycles
or more would sit among its registers. A gate's registers are split into
groups that fill at most eight leaves and span at most 1,200 um, distance
across the strip counted twice, and no group spans the south bank row. Each
group goes to its nearest tap, and each tap that takes groups of a gate
gets the gate or a copy of it, with the same enable and test enable, for
every eight groups: 120 gates and 49 copies. The gate cell has one size and
drives 4.6 ns/pF, so a buffer beside it drives the groups' branch buffers.
The ungated registers form groups in the same way, each behind a
``sg13g2_buf_2`` amid it. Release 1.3 placed every gate and 169 copies among
their registers, which left the 1.3 mW of tap branches to them ungated. A tap takes at most 64 sinks; a full tap hands
the sinks nearest a neighbour to it. The memories hang on the tap branches,
two cells above the registers, which is about the lead of 0.4 ns that
memory timing asks for (section Memory timing).

The lanes' registers lie 1.5 ns behind their pins, and the top's registers
about 1.0 ns behind the level 2 nodes, so each tap gets about 0.5 ns of
delay in front of it, a ``sg13g2_dlygate4sd*`` cell and buffers. The taps,
the branches and the lanes are balanced to a common target at the slow
corner twice, on the placement's wires after the tree is built and on the
global route's wires: an early branch gets a weaker buffer or a delay cell
in front, a late one stronger leaves, and an early tap or lane more delay.
Hold is repaired after the second balance. On the routed top the ECO sizes
each tap's delay cells once more, on extracted wires, until the tap's
registers meet the lanes' registers, since detailed routing adds about
0.2 ns to the top's tree and nothing to the lanes' pins.

Expected at the slow corner: about 1,650 buffers (22 trunk, 60 tap branch,
22 group, 310 gate branch, 1,160 leaf and about 60 for balance), 11 to 13
levels from the port to a register, and the top's registers at the lanes'
mean. A balanced tree with the library's fanout limit of eight needs at
least 1,027 buffers over the 120 gates of the netlist alone; one more level
of buffers after each gate and a set of partial leaves for each gate copy
come on top, so the distribution needs more than one buffer for every seven
sinks. Measured in the release run (run release_1_3): 1,695 buffers (18
trunk, 262 ungated, 1,415 behind gates) and 289 gates and copies, 10 to 14
levels, 248.0 mm of routed wire, 0.357 ns of skew over the top's registers
and a latency of 2.689 ns by the sign-off, the top's registers 0.44 ns
after the lanes' registers, and 5.715 mW of clock tree power on the
workload. The receive channel's clock cells do not fit in the channel, and
detailed routing adds about 0.2 ns to the top's tree that neither balance
sees (run top_18). With the gates at the taps (run top_19) the tree takes
5.101 mW: the trunk and its taps 0.734 mW, the tap delays 0.093 mW, the tap
branches 0.792 mW, the ungated registers' groups and leaves 1.856 mW, the
gates and copies 0.353 mW and everything behind the gates 1.144 mW, each
cell with the switching of the net it drives. The routed balance
brings the top's registers to +0.052 ns of the lanes' registers, but one
group of ungated registers, whose weak cells legalization moved apart,
lags its neighbours by 1.45 ns and fails hold.

Memory timing
~~~~~~~~~~~~~

Every memory's read data is captured in flip-flops placed at its pin edge,
with no logic in front of them. At the slow corner read data arrives after
the memory's clock as the table gives, against 8.51 ns less 0.255 ns of
uncertainty (8.255 ns) and 5% OCV on the path.

.. list-table::
   :header-rows: 1

   * - memory
     - read data
     - with 5% OCV
     - margin
     - margin, clock 0.4 ns early
   * - 512x64 (history, banks)
     - 6.42 ns
     - 6.74 ns
     - 1.51 ns
     - 1.91 ns
   * - 512x32 (coefficients)
     - 6.38 ns
     - 6.70 ns
     - 1.56 ns
     - 1.96 ns
   * - 256x32 two-port (transform)
     - 5.25 ns
     - 5.51 ns
     - 2.74 ns
     - 3.14 ns
   * - 64x64 (contexts)
     - 5.15 ns
     - 5.41 ns
     - 2.85 ns
     - 3.25 ns

The margin covers the capture flip-flop's setup, the short wire to it and
the clock skew. The memories' inputs need up to 0.85 ns of hold at the slow
corner, against about 0.45 ns of a flip-flop's clock-to-output, while their
address and data setup has several nanoseconds to spare. Each memory's clock
pin is therefore clocked about 0.4 ns ahead of the registers around it. That
adds 0.4 ns to every read path and takes 0.4 ns off the hold that the inputs
need, leaving about 0.5 ns with the 50 ps hold uncertainty, close to what the
clock-to-output gives, so most hold buffers are saved. The bank's add and
write-back path (E5 to the memory's data pins) loses the same 0.4 ns and
keeps about 7.4 ns for a 32-bit add. The advance reached is 0.33 ns in the
lane (3 delay buffers, run lane_b) and 0.41 to 0.47 ns at the top's memories
(run top_8).

Port budgets
~~~~~~~~~~~~

The partners' budgets apply to every port of an interface in both
directions: 3.4 ns for the lane inputs, 3.8 ns for the context link, 4.25 ns
for the results and 25 ns for the register port, each against the clock of
its interface. The lane's budgets follow from the top's floorplan. A path
that crosses a lane boundary has 8.255 ns, and the top's share is set by what
lies between the lane's pins and the nearest top register or port; where the
plan needs more than the partner's budget leaves, the lane takes the
difference. A negative minimum lets the top change an input that long before
the mean clock arrival, and the lane holds it with its own delay cells.

.. list-table::
   :header-rows: 1

   * - lane ports
     - lane constraint
     - top's share
     - lane's share
   * - ``in_sync``
     - input delay 4.9 ns, minimum 0
     - 3.4 ns partner budget, 1.1 ns for the route from the strip's centre to
       lanes 0 and 3, and 0.4 ns of margin
     - 3.355 ns to the first register
   * - ``in_iq``, ``in_valid``
     - input delay 4.4 ns, minimum -0.3 ns
     - 3.4 ns partner budget, 0.4 ns for the port buffer in the south band,
       and 0.6 ns for the top's hold delay at the slow corner
     - 3.855 ns to the first register
   * - ``coef_step``, ``coef_data``, ``cfg_enable``, ``cfg_pace``
     - input delay 2.5 ns, minimum -0.3 ns
     - the second broadcast stage of ``u_coef``, or ``lane_active`` of
       ``u_csr``, in a region above the lane's pins
     - 5.755 ns
   * - ``rst_n``
     - input delay 5.755 ns (21.5 ns in ``shift``)
     - the top's reset tree from ``rssi_reset_sync``, half a period, and
       1.5 ns for the route across the strip to the farthest lane
     - 2.5 ns of reset tree, recovery included
   * - ``upd_*``, ``stat_*``
     - output delay 4.255 ns (20 ns in ``shift``), minimum 0
     - route to the receive register and its setup
     - 4.0 ns from the lane's clock pin, output register at the pin
   * - ``scan_in``, ``scan_out``
     - input and output delay 0.4 of the period plus 3.4 ns (6.804 ns in
       ``func``, 19.4 ns in ``shift``)
     - the top's scan port budget, 0.4 of the period, and 3.4 ns for the
       route from the west edge to lane 3 with its margin
     - 1.451 ns in ``func``, 20.6 ns less uncertainty in ``shift``
   * - ``scan_en``, ``test_mode``
     - input delay 0.4 of the period
     - the top's scan port budget
     - held constant in both modes

The placed timing target is the slow corner within 5% of 8.51 ns at the first
placement, with scan, clock gates, OCV and uncertainty. Flat timing with
extracted parasitics across both levels is the final check of these budgets.
The flat timing of both levels (``make flat-timing``), with each lane's
netlist and SPEF read into the top's, found no negative slack in either mode
at the slow or fast corner (run release_1_2). In ``func`` it read +0.254 ns
setup at the slow corner and +0.037 ns hold at the fast corner. The paths
across the lane boundaries all meet with the real clock arrivals of both
levels, and the top stays within every lane port's budget ("Integration
notes", section Lane port budgets).
