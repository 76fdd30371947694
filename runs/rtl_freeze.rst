RTL freeze
==========

The RTL is frozen at commit 5734d9b ("Fix the four faults the testbench found
at the top"). At that commit the twelve runs of the top-level testbench pass,
coverage reaches 98.5% of lines and 97.0% of branches at the top, and the
mutant draws are caught at both levels. The runs that followed on that RTL
called for no RTL change:

* run lane_c took the lane to a signed-off layout (SIGNOFF PASS);
* runs top_11 to top_13 routed the top; their one timing miss, a weak driver
  on the path from bank 1's read-valid flag to the readout, was mended by
  sizing in the layout (run top_13), not in the RTL;
* the flat timing of both levels with extracted parasitics found no negative
  slack in either mode at the slow or fast corner;
* the accumulate-latency test passes on the routed netlists.

From here an RTL change needs a reason from a report, a review or a failing
test. The outline that 54% utilization gives each level at this RTL is the
lane's 1,449.6 x 805.14 um (run lane_c) and the top's 5,926.56 x 1,568.70 um
(run top_12, kept by run top_13).

Changes after the freeze
------------------------

Release 1.1 changes one unit of the RTL, in two steps, each for the reason
given with it.

``rssi_csr``, register port request flag
  Reason: the reset bench (``make resets``, case ``csr``) failed on the RTL
  and on the routed netlists of release 1.0. A request held high through a
  ``rst_csr_n`` pulse was executed twice, where "Interface of the RSSI/RSRQ
  interference mapper", section Register port, asks for exactly once. The
  port cleared its request flag on its own reset, the core then saw the
  request fall, dropped its acknowledge, and took the still-high request
  as a new one.

  Change: the request flag is the state that survives the port's reset, on
  the ``clk_csr`` side. It has no reset and clears at any ``clk_csr`` edge
  at which ``csr_req`` is low, in reset or not. The core's acknowledge no
  longer falls when the core sees the port in reset; it falls only when
  the request does. No request is accepted while the port is in reset,
  since the accept condition's synchronized terms are held at 0 then.

  Effects: the interface reference and the specification state the flag's
  power-up and reset behaviour. The four-state check passes on the RTL.
  The lanes are unchanged.

``rssi_csr``, register port acknowledge
  Reason: the reset bench's case ``csr-held-lowered`` failed on the first
  change. A request held through a ``rst_csr_n`` pulse and then lowered by
  the host, which had seen ``csr_ack`` high for it before the reset, was
  acknowledged again at the edge at which the port first sampled
  ``csr_req`` low; the host took that acknowledge for its next request.

  Change: ``csr_ack`` rises only at an edge at which ``csr_req`` is high.
  All eleven cases of the reset bench and both drain cases then pass on
  the RTL.

Release 1.2 changes the top's units for workload power, with the power
analysis of release 1.1 (run power_1_1) as the reason. The lanes are
unchanged.

Clock gates at the top
  Reason: the top had no clock gate, so its 7,016 flip-flops took every
  clock edge, although they load a new value in 3.6% of the workload's
  cycles on average (run power_1_1). The top's flip-flops and clock tree
  were 49.2 mW of the mapper's 112.5 mW.

  Change: 120 instances of ``rssi_clock_gate``, with their test enable on
  ``scan_en`` as in the lanes, clock the register groups that hold in most
  cycles. Each group loads exactly when it loaded before. The gate's enable
  is the group's old load condition, and the ``always_ff`` keeps only the
  select between its sources. Groups that loaded every cycle whatever their
  valid (the crossbar's receive registers, the gate's phase pipeline, the
  banks' read data and write-back address, the readout's data stages, the
  context and coefficient read data and the coefficient broadcast) now load
  only with a valid entry, which every reader qualifies. Two registers that
  loaded every cycle from a rarely changing source (``clear_busy_q`` and
  ``cell_hold`` in the gate's decision unit) load only when the source
  differs. The gate's 64 cell states share one gate, and the done queue
  has one. A first version gave each cell state a gate of its own and the
  queue one for every eight entries (190 gates). Each cell's registers are
  spread over the decision tables' bit slices in the crossbar channel, so
  those 72 gated nets each spanned the channel, and their trees took the
  channel's routing tracks (run top_17). A gate whose registers
  have an asynchronous reset is also open while the reset is asserted, so
  that a reset held from power-up reaches them in simulation, where the
  clock edge is what runs the reset branch. Four enable flops were added in
  the context and coefficient stores (a read in the last cycle, and its two
  delayed copies for the broadcast stages). They have no reset, so that a
  read just before a core reset still reaches the broadcast registers as
  before.

  Effects: every run of the top-level testbench, the four-state check, the
  drain and reset benches and the control unit bench pass on the RTL with
  the same results as before. The control unit bench and the accumulate
  path unit bench connect ``scan_en`` low and take the clock gate's model.
  The scan chains keep every flip-flop but the synchronizers' first
  stages. ``make power-intent`` holds each gate's enabled share of the
  workload's cycles to the budget in ``tests/power/gate_budget.txt``.
