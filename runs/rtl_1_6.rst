Run rtl_1_6: six RTL defects of release 1.5.1 mended, each with a test
========================================================================

Six defects of release 1.5.1's RTL were found at the top's ports, and one
(the counters) by reading it. Each was checked against "Interface of the
RSSI/RSRQ interference mapper" and "RSSI/RSRQ interference mapper". Each
mend has a test that fails on release 1.5.1's RTL and passes on the mended
RTL. The six top-level runs are the extra bench of the top's sign-off
configuration (``make bench-extra``), and the counters have a unit bench
(``make counters``). All runs are in Verilator, as sign-off builds the bench.

Defects, causes and mends
-------------------------

.. list-table::
   :header-rows: 1

   * - defect
     - cause
     - mend
   * - 1. A change of the lane enables after a frame's last step lost,
       corrupted or invented records, and fired bank 0's
       ``request_queue_free`` and ``request_spacing`` assertions
     - The lane scheduled its transform around the fill with a phase
       vector built from the pop, which is low while the lane is disabled,
       so a lane disabled during its transform emitted its pairs in other
       cycles than the other lanes, and two lanes met at one bank. The
       gate read the enables in every cycle of its 64-cycle walk, so one
       frame was decided on two sets of enables.
     - ``rssi_lane`` keeps a second phase vector that follows every step
       (``phase_step``, 11 flip-flops), and the transform's schedule uses
       it while the filter and the fill follow the pops. ``rssi_gate``
       takes the enables once a frame: a lane counts when it is enabled as
       the frame's last step is issued and as the lanes pop that step.
   * - 2. A core reset just after the core executed a register request
       was acknowledged into, so a host that lowered ``csr_req`` lost the
       write
     - ``u_ack_sync`` in ``rssi_csr`` was cleared by ``rst_csr_n`` alone.
     - The core reset, released through a new synchronizer in the
       ``clk_csr`` domain (``u_core_reset``), also clears ``u_ack_sync``.
   * - 3. After a dropped sample, a frame that held samples taken before
       the drop was accumulated
     - ``rssi_gate_time`` restarted its refill count with the first step
       after the drop, which pops samples taken before it.
     - Windows wait four more steps after a drop (``refill`` counts to 516
       and ``refill_lead`` holds the wait), since a drop comes only at a
       full buffer of eight samples.
   * - 4. ``STATUS`` bit 2 stayed 1 after a drop or a change of the
       enabled lanes until the next step
     - ``history_refilled`` changed only at a step.
     - It is also cleared while a drop or a change waits for the next
       step.
   * - 5. ``SLOT_SKIP``, ``READ_SKIP`` and ``OVERRUN`` wrapped to 0
     - ``rssi_csr_counter`` added one with no bound.
     - The counter has a parameter ``SATURATE`` (1 by default, 0 for
       ``FRAMES``) and takes no increment at its top value.
   * - 6. A dropped sample zero passed the mark to the next sample of the
       ``lane_sync`` period
     - ``rssi_lane_input`` marked the period's sample zero as taken only
       on a push.
     - Any sample presented while the lane is enabled takes the mark.

Tests
-----

.. list-table::
   :header-rows: 1

   * - defect
     - test
     - on release 1.5.1's RTL
     - on the mended RTL
   * - 1
     - ``enables_off``: ``CTRL`` from 0xF1 to 0x31 at seven delays after
       frame 12's last step, every record with F = 6
     - fail: ``result 0 beat 0: got ...0000000000050124, expected
       ...0000000000060104``, then ``Assertion failed in
       ...u_bank0.request_queue_free``
     - pass
   * - 1
     - ``enables_on``: ``CTRL`` from 0x31 to 0xF1, only the eight records
       of carriers 0 and 1
     - fail: ``result 8 beat 0: got ...0000000000010124, expected
       ...0000000000060104`` (carrier 2 with F = 1)
     - pass
   * - 2
     - ``reset_request``: core reset falling 2 to 98 ns after the
       ``clk_csr`` edge after the capture, twelve times, ``CTRL`` and
       ``COEF_DATA`` writes in turn
     - fail at all twelve: ``csr_ack for 000 high 18 cycles after a core
       reset fell 2 ns ...``, ``CTRL 00000000 after a write of 00000031``
     - pass
   * - 3
     - ``refill_drop``: five drops on lane 0, then 14 frames, F = 4
     - fail: F = 5
     - pass
   * - 4
     - ``status_refill``: ``STATUS`` after a drop and after a change of
       the enabled lanes with no step since
     - fail: ``register 004 read 0000000e, expected 0000000a``, both times
     - pass
   * - 5
     - ``make counters``: each of ``rssi_csr``'s 13 counters forced to
       0xFFFFFFFD, then events and a clearing write
     - fail: 24 checks, such as ``OVERRUN[0] read 00000000 after two more
       events, expected ffffffff``
     - pass
   * - 6
     - ``sync_drop``: a 45-cycle ``lane_sync`` period whose first sample
       on lane 0 is dropped
     - fail: ``register 004 read 0000000a, expected 00000002 under mask
       0000000a``, then wrong records
     - pass

Each test turned from fail to pass at the commit that mends its own
defect. ``enables_off`` also failed with each of defect 1's two causes
mended alone. The twelve runs of the design's bench, the lane's unit bench
(six runs), the control unit bench from five start states, the eleven reset
cases and the 27 formal jobs pass on the mended RTL with no expected result
changed, and the reference model's 45 tests pass with its refill count
after a drop and its sample-zero mark set to the mended rules.

Cost
----

The lane gains 11 flip-flops (3,285 registers against 3,274 after
synthesis). The gate's per-cycle copy of the enables became the per-frame
register, so the gate gains none for defect 1; defects 2 to 5 add two
flip-flops in the register port, three in ``rssi_gate_time`` and a top
value detector in each of the twelve saturating counters.

Not covered
-----------

* ``OPEN_WINDOWS`` = 2 is not simulated by the testbench, which cannot set
  a parameter; defect 1's case was run at W = 2 only in a directed
  simulation outside the project.
* The model does not predict ``STATUS``; the expected values of
  ``status_refill`` and ``sync_drop`` are written from the interface's
  rule.
* ``reset_request`` watches ``csr_ack`` until 512 core cycles after the
  reset's release, while the clear sweep may end up to 520: a wrong
  acknowledge in the last eight cycles of the sweep would pass.
* The counters' saturation is reached only by the unit bench, which
  sign-off's mutant check does not run, since the bench may not reach into
  the design.
* A write that disables every lane between a frame's last pop and the
  gate's stage 8 leaves the timebase invalid, so that frame opens no window
  on any carrier, although the lanes transform it.
