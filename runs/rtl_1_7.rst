Run rtl_1_7: the refill after a drop between a step's issue and its pop
=======================================================================

Release 1.6's mend of the refill after a dropped sample held one step too
many when the drop fell after a step had been issued and before the lanes
popped it. A frame whose samples were all taken after the drop then opened
no window, and a measurement lost that frame. The mend is in
``rssi_gate_time``; its test is a seventh run of the top's extra bench,
``refill_inflight``. All runs are in Verilator, as sign-off builds the
bench.

Defect, cause and mend
----------------------

Rule: "RSSI/RSRQ interference mapper", section Windows and slots: after a
dropped sample the refill holds every frame whose 1024 samples include a
sample taken before it. "Interface of the RSSI/RSRQ interference mapper",
section Lane ports: ``coef_step`` is high at the sixth edge after the edge
``E`` at which the last enabled lane's buffer reaches two samples, and the
lanes pop at ``E + 7``; a sample that arrives when the buffer holds eight
samples after the pop of that edge is dropped.

Cause. The gate counts a lane's drops at a step from its own copy of the
step notice (``drops``, restarted at ``step_q``), which takes the drops up
to ``E + 1``. A drop at ``E + 2`` to ``E + 6`` is counted with the next
step. Windows then waited four steps after the counting step
(``refill_lead`` = ``DROP_STEPS``), which holds when the counting step is
the first to pop a sample buffered at the drop. For a drop between a step's
issue and its pop, the step in flight pops two of the eight buffered
samples, only three steps after the counting step pop the rest, and the
refill held the frame whose first step is the third after the counting
step.

Mend. ``rssi_gate_time`` keeps a flag per lane (``drop_late``), set by an
overrun seen from five cycles after ``step_q`` on, that is after the pop of
the step in flight, or with no step in flight, and cleared at ``step_q``.
At a step, ``drop_late_step`` takes the flags of the enabled lanes, and a
step that counts a drop sets the wait to four steps when the flag is set
and three otherwise. Five flip-flops more.

The timestamp of a step (its first sample's timebase) still counts the drop
with the step that the gate counts it at. Only frames after the refill use
it, so no decided frame changes.

Test
----

The test case generator (``tests/gen_cases.py``) follows a timed stream
edge by edge (``Case.timed_stream``): lane ``L`` takes sample ``i`` at edge
``(i - start) * pace / 128 + L`` of the stream, a step pops seven edges after
the edge that completes it, and a sample that meets a full buffer before that
pop is dropped. Elsewhere it pops a step at the sample index that completes
it, as before. The model takes each drop's lead (``Drop.lead``: 8, or 6
when a pop was pending) to find the step that counts it. Every other case's
program and expected results came out byte for byte as before.

``refill_inflight`` runs seven epochs, each after a core reset. In each,
lanes 0 and 1 take 1400 samples (700 steps), lane 0 then fills its buffer
and drops five samples while lane 1 is stalled, lane 1 takes two samples,
the second at edge ``E`` (step 700), and lane 0 takes samples at the edges
that the table gives. Lane 1 then takes the samples that empty both
buffers, both lanes run 14 frames, and ``OVERRUN[0]`` reads 6. One context:
cell 0, 30 kHz, mask 0x0004, count 1.

.. list-table::
   :header-rows: 1

   * - lane 0's samples
     - expected
     - release 1.6's RTL
     - mended RTL
   * - ``E + 1`` (dropped, counted with step 700)
     - F = 5, frames 18 to 22
     - F = 5, pass
     - pass
   * - ``E + 2`` to ``E + 6``, one epoch each (dropped, counted with step 701)
     - F = 5
     - F = 4 in all five: ``result 1 beat 0: got last 0 data
       0000014000040100, expected last 0 data 0000014000050100`` and the
       same for results 2 to 5
     - pass
   * - ``E + 7`` and ``E + 8`` (taken, after the pop) and ``E + 9``
       (dropped, counted with step 701)
     - F = 4, frames 19 to 22
     - F = 4, pass
     - pass

The last epoch is the case where the flag is set within the step that
counts the drop: a wait of three steps there would let frame 18 in.

Other runs on the mended RTL: the extra bench's six other runs, the design
bench's twelve runs and the model's tests (46, one new: the step that
counts a drop by its lead) pass.

Not covered
-----------

- A drop between a step's issue and its pop at a frame's last step: the
  gate then decides that frame, whose samples were all taken before the
  drop, with its windows open, as the plan's sentence on discontinuities
  after a frame's last step says. No run places a drop there.
- ``OPEN_WINDOWS`` = 2 is not simulated.
