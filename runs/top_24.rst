Run top_24: the top and the lane of the mended RTL, and the congestion gate at global route
============================================================================================

Both levels were built again from the mended RTL of run rtl_1_6 with the
flow of release 1.5.1 (``make handoff``, four threads). The lane's run is
lane_e, the top's top_24.

Lane (lane_e)
-------------

The lane's layout closed at the first pass. Sign-off's timing and power on
it (``--only parasitics,slack,clocks,electrical,power,goals``)::

    figures: power_mw=14.646 period_ns=8.51 setup_slack_ns=0.2535 hold_slack_ns=0.035818

Setup fell from +0.524 ns to +0.254 ns and hold rose from +0.029 ns to
+0.036 ns against release 1.5.1. The workload power fell from 14.699 mW to
14.646 mW, since the placement changed; the 11 new flip-flops follow the
steps and do not add measurably.

Top (top_24)
------------

Placement passed the congestion estimate with 465 tracks over the
router's reserves. Global route, after the flow's repairs, stopped at the
project's congestion gate::

    overflow: 2492 tracks (limit 2500), 0 edges short of tracks (limit 10), 0.2% of the die above capacity (limit 0.1%)
    tightest: Tightest area (3643.2, 1008.0) (3672.0, 1036.8) um: 125% of what detailed routing can fill; 0.2% of the die is above 100%.
    crossbar channel                    1015    1357  (unnamed) 14983, u_gate 1463, u_xbar 1037, u_bank7 642

The overflow lies in the crossbar channel over bank 5, between x = 3,480
and 3,670 um, and is horizontal. Of the cells placed there, 265 are setup
repair buffers (``rebuffer*``) of the clock tree stage, whose repair
inserted 2,287 buffers on this netlist against 973 on the netlist of
defect 1's mend alone, which ended global route with 1,201 tracks and no
share above capacity. The two netlists differ only in the register port
and the gate's refill count, and the overflowing edges carry mostly
unnamed top-level nets of the repair, not those units.

Detailed routing of that global route cleared every violation in 19
iterations (5,240 at the first, 0 at the last, 37 s). The routed ECO then
closed setup and the margin stage sized the resets of ``u_lane0`` and
``u_lane3`` (+0.599 and +0.519 ns before, +0.906 and +1.010 ns after) and
added hold buffers (19 ends under 0.1 ns, 10 cells added). On this
evidence the gate allows 0.2% of the die over capacity, as runs top_14 and
top_15 set the track limit. A rebuild with the changed gate gave the same
global route figures and the same ECO and margin results.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - note
   * - clock tree
     - +0.286
     - +0.215
     - flow's estimate
   * - global route
     - +0.066
     - +0.121
     - 2,492 tracks over the reserves, 0.2% over capacity
   * - routed ECO, after repair
     - +0.289
     - +0.234
     - 22 nets routed again
   * - margin stage
     - +0.289
     - +0.111
     - both corners on the extracted wires

Sign-off's checks on the layout (``--only parasitics, slack, clocks,
electrical, power, goals, crossings, sdc, constrained, exceptions,
corners``) passed but ``crossings`` and ``goals``, which lacked the
figures of the checks left out::

    figures: power_mw=13.914 period_ns=8.51 setup_slack_ns=0.37036 hold_slack_ns=0.093962 ... clock_register_power_mw=9.3175

``crossings`` found the core reset reaching the register port's new reset
synchronizer unlisted; with its entry it passes. With each lane at its own
14.646 mW, the mapper takes 72.498 mW against 72.8 mW.

``make boundary`` on the same layouts (the trial's netlists and
parasitics) gave a least margin of +0.105 ns, the pair updates' minimum at
``u_lane0/upd_power[33]`` at the fast corner, against the target of
+0.066 ns. ``make scan`` shifted both patterns through all 21 chains of
the new lengths, and both levels' placed netlists are equivalent to their
RTL.

Not done
--------

The edit lists of the metal-only ECO name cells of release 1.5.1's
netlist (``_30572_`` among them), which synthesis of the mended RTL
renamed, so ``make eco-metal-top`` stops at their first line on this
layout (``eco/inverter_pair.txt:16: _30572_ has no pin A2``). They were
not rewritten for this layout.
