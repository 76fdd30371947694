RSSI/RSRQ interference mapper
=============================

The mapper measures received power per resource block for up to 16 tracked
cells on each of four carriers. Each carrier has its own lane
(``rssi_lane``), which channelizes the carrier into 128 bins of 180 kHz and
computes the power of every bin once per 128-sample frame. The top
(``rssi_mapper``) opens a window for each cell on each of its reference
symbols and adds the bin powers of that window into the cell's accumulators.
When a measurement is complete, the readout converts the accumulators to dB,
forms RSRQ against the RSRP that cell search supplied, and streams the
results to the host DMA.

The process is IHP SG13G2. The core clock is 117.5 MHz (8.51 ns) at the slow
corner (1.08 V, 125 C).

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

``OPEN_WINDOWS`` (W) is the top's only parameter, 4 by default and accepted
from 2 to 6. Lanes take no parameter. The lane's output pacing follows the
static input ``cfg_pace``, which the top ties to W.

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
asynchronously and released through ``rssi_reset_sync`` (two stages) in its
own domain. With ``test_mode`` at 1 the wrapper passes the reset port
straight through. The lanes receive the synchronized core reset on ``rst_n``.

In ``func`` mode ``test_mode`` and ``scan_en`` are 0. In ``shift`` mode both
are 1 and both clocks run at 25 MHz (40 ns). Every flip-flop except the first
stage of each synchronizer is on a scan chain: four chains per lane, four on
``clk_core`` and one on ``clk_csr`` at the top (21 in all). The clock gate is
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

Samples. ``in_iq[31:16]`` is I and ``in_iq[15:0]`` is Q. Sample ``n`` of the
timebase belongs to frame ``m = n div 128`` at position ``b = n mod 128``.

Polyphase filter. The prototype ``h[0..1023]`` is 16-bit signed. For frame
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

Pairs. Pair ``p = 8 u + w`` (0..63, in output order) carries bins ``2k`` and
``2k + 1`` with ``k = u + 8 w``. ``upd_power[21:0]`` is bin ``2k`` and
``upd_power[43:22]`` bin ``2k + 1``. Bin ``b`` lies at ``b x 180 kHz`` for
``b < 64`` and ``(b - 128) x 180 kHz`` otherwise.

Accumulators. Lane ``L`` sends pair ``p`` to bank ``(p + 2L) mod 8``, word
``128 L + 8 c + floor(p / 8)`` for cell ``c``. Bits 31:0 accumulate bin
``2k`` and bits 63:32 bin ``2k + 1``, modulo 2^32 (the width bound below
shows that no sum wraps).

dB. For ``x >= 1``: ``e`` is the position of the leading one (0..31), ``f``
is the eight bits below it (zero-filled), ``lg(x) = 256 e + LUT[f]`` with
``LUT[f] = round(256 log2(1 + f / 256))``, and ``db(x) = floor(lg(x) * 3083 /
1024)`` in units of 1/256 dB. ``db(0)`` is -32768.

Results. For a completed cell with ``F`` accumulated frames and RSRP ``R``
(1/8 dB): ``rssi_b = db(acc_b) - db(F)`` and ``rsrq_b = sat16(32 R -
rssi_b)``, both signed 16-bit in 1/256 dB. When ``acc_b`` is 0, ``rssi_b`` is
-32768 and ``rsrq_b`` is 32767.

Cell contexts
-------------

A context write is one 64-bit beat on the ``ctx_*`` link.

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
     - 0: 15 kHz, 7 symbols a 0.5 ms slot; 1: 30 kHz, 14 symbols a slot
   * - 40:27
     - mask
     - reference symbols in the first slot of the period (bit i: symbol i)
   * - 46:41
     - period
     - period in slots of 0.5 ms, minus 1; must divide 40 slots (20 ms)
   * - 51:47
     - count
     - windows per measurement, 1..31; 0 disables measuring
   * - 52
     - enable
     - the cell is tracked
   * - 63:53
     - rsrp
     - RSRP from cell search, signed, 1/8 dB

Symbol lengths at 23.04 Msps: 15 kHz, symbol 0 is 1656 samples and symbols 1
to 6 are 1644; 30 kHz, symbol 0 is 834 and symbols 1 to 13 are 822. A slot is
11520 samples.

Windows
-------

The bin powers of frame ``m`` are built from samples ``128 (m - 7)`` to ``128
m + 127``. Frame ``m`` is given the centre sample ``c_m = 128 m - 384``. A
frame belongs to a window of a cell when ``c_m`` lies inside a reference
symbol of that cell, so a frame belongs to at most one window of a cell, and a
window is the run of frames whose centres lie in one reference symbol.

The timebase counts samples modulo 20 ms (460800 samples) from sample zero,
which the front end marks by raising ``lane_sync`` with each lane's sample
zero (every lane flags the first valid sample it takes while ``lane_sync`` is
high). The top loads the timebase from the ``stat_sync`` flags of the
lowest-numbered enabled lane. Timing offsets count from sample zero. Each
step advances the timebase by 2 plus the largest number of samples that any
enabled lane dropped since the previous step, so that a stalled lane does not
shift the windows of the others. After reset, after any dropped sample and
after a change of the enabled lanes, no window opens until 1024 samples (512
steps) have passed, because the filter history is not continuous before
that.

Slots. Each carrier has W slots. A window takes a free slot at its first
frame and holds it to its last. A window that finds no slot is skipped whole
and counted once on that carrier's slot-skip counter.

Measurements. A cell's measurement completes at the end of a window that
brings its window total to the context's count or more, unless the next
reference symbol of the cell directly follows that window's symbol, in which
case it completes at the end of the last adjacent window. The readout then
reads and clears the cell's 64 words. A window of that cell that reaches the
banks before the clear has finished is skipped and counted on the carrier's
readout-skip counter.

A context write to a cell whose measurement is in progress ends that
measurement with no result and clears its words before the new context takes
effect. A context write to a cell whose measurement has completed is held
(``ctx_ready`` low) until that cell's readout and clear have finished.

Accumulate path
---------------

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

An update that finds its bank idle is written six cycles after it leaves the
lane (cycle 0 is the cycle in which ``upd_valid`` is high at the lane port;
cycle 6 is the cycle in which the bank macro's ``A_WEN`` is high with that
address). The j-th read-modify-write of one pair (j from 0) is written at
cycle ``6 + 4 floor(j / 2) + (j mod 2)``: the port runs read, read, write,
write.

Lane interface
--------------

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
     - with ``in_valid``: this sample is sample zero
   * - ``coef_step``
     - in
     - 1
     - a filter step starts; the eight coefficient words follow on
       ``coef_data`` in the next eight cycles, tap 0 first
   * - ``coef_data``
     - in
     - 32
     - coefficient word
   * - ``cfg_enable``
     - in
     - 1
     - the lane takes samples and joins steps; low flushes the input buffer
   * - ``cfg_pace``
     - in
     - 3
     - W: pair updates leave at most once every W + 1 cycles
   * - ``upd_valid``
     - out
     - 1
     - a pair update
   * - ``upd_pair``
     - out
     - 6
     - pair number p
   * - ``upd_power``
     - out
     - 44
     - bin powers, bin 2k in 21:0
   * - ``stat_ready``
     - out
     - 1
     - the input buffer holds two samples
   * - ``stat_overrun``
     - out
     - 1
     - one cycle per dropped sample
   * - ``stat_sync``
     - out
     - 2
     - with ``coef_step``: bit i set when sample i of the step is sample zero
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains

``stat_*`` are registered. The top starts a step (``coef_step``) only when
every enabled lane shows ``stat_ready``, and never two steps less than 10
cycles apart. A lane pops two samples on ``coef_step``. Steps with ``q = 63``
end a frame; the lane then transforms that frame while the next one fills.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - width
     - edge
   * - lane inputs
     - ``lane0_iq`` .. ``lane3_iq``, ``lane0_valid`` .. ``lane3_valid``,
       ``lane_sync``
     - 32, 1, 1
     - south, lane 0 west to lane 3 east
   * - context link
     - ``ctx_valid``, ``ctx_ready``, ``ctx_data``
     - 1, 1, 64
     - north, west part
   * - core clock and reset
     - ``clk_core``, ``rst_core_n``
     - 1
     - north, midpoint
   * - results
     - ``res_valid``, ``res_ready``, ``res_data``, ``res_last``
     - 1, 1, 64, 1
     - east
   * - register port
     - ``clk_csr``, ``rst_csr_n``, ``csr_req``, ``csr_ack``, ``csr_write``,
       ``csr_addr``, ``csr_wdata``, ``csr_rdata``
     - 1, 1, 1, 1, 1, 12, 32, 32
     - east
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 1, 1, 21, 21
     - west

Result stream
-------------

A completed cell leaves as 65 beats on ``res_*``, the header first and
``res_last`` on the last beat.

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - content
   * - 0
     - 5:0
     - context index (carrier in 5:4, cell in 3:0)
   * - 0
     - 15:8
     - windows accumulated
   * - 0
     - 27:16
     - frames accumulated ``F``
   * - 0
     - 47:32
     - ``32 R``, the RSRP in 1/256 dB
   * - 0
     - 63:48, 31:28, 7:6
     - zero
   * - 1 + k (k = 0..63)
     - 15:0, 31:16
     - ``rssi`` and ``rsrq`` of bin ``2k``
   * - 1 + k
     - 47:32, 63:48
     - ``rssi`` and ``rsrq`` of bin ``2k + 1``

Registers
---------

Core-domain registers, 32 bits, at byte addresses (``csr_addr[1:0]`` is
ignored). Unlisted addresses read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x000
     - ``CTRL``
     - rw
     - bit 0 ``run``; bits 7:4 lane enables
   * - 0x004
     - ``STATUS``
     - r
     - bit 0 clear sweep busy; bit 1 running; bit 2 history refilled
   * - 0x008
     - ``COEF_ADDR``
     - rw
     - bits 8:0 coefficient word address
   * - 0x00C
     - ``COEF_DATA``
     - w
     - writes the word at ``COEF_ADDR`` and increments it; ignored while
       ``run`` is 1
   * - 0x010 + 4 L
     - ``SLOT_SKIP[L]``
     - r, write clears
     - windows of carrier L skipped for lack of a slot
   * - 0x020 + 4 L
     - ``READ_SKIP[L]``
     - r, write clears
     - windows of carrier L skipped because its clear had not finished
   * - 0x030 + 4 L
     - ``OVERRUN[L]``
     - r, write clears
     - samples dropped by lane L
   * - 0x040
     - ``FRAMES``
     - r
     - frames processed since reset, wrapping

Register port handshake: the host raises ``csr_req`` with ``csr_write``,
``csr_addr`` and ``csr_wdata`` stable, and holds them until ``csr_ack`` rises;
``csr_rdata`` is valid while ``csr_ack`` is high after a read; the host then
lowers ``csr_req`` and the port lowers ``csr_ack``. Address and data are
captured in flip-flops that no reset clears and that stay frozen until the
core has seen the request fall. A reset of the register-port domain alone
never changes a core register. After a core reset alone, a ``csr_req`` that
is still high is executed once, after the clear sweep, and acknowledged. No
core register request is acknowledged while the core is in reset or
sweeping.
