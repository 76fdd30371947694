Run top_22: capacitance round in the routed ECO
=================================================

Cause
-----

Release 1.5's top failed one electrical item at sign-off: ``rebuffer17175``,
a ``sg13g2_buf_1`` that the routed ECO's setup repair adds across the
receive channel, drove 300.3 fF against its 300 fF limit at the slow
corner. The repair sized it on the global route's estimate, and the flow's
own extraction of the routed wire read it under the limit.

Change
------

``flow/rssi_mapper/eco_timing.tcl`` ends with a capacitance round. It
extracts the routed wires, reads them at ``ECO_CAP_SCALE`` (1.02) times the
extracted capacitance for the difference to sign-off's extraction, and
lists the drivers over their limit from the timer's maximum-capacitance
report, stopping when the listed pins and the timer's own count of
violations differ. Each listed driver takes the next stronger size of its
cell; the nets on the cells that the size change moved are routed again,
and the round repeats, at most twice, then stops the stage if a driver
still exceeds its limit or has no stronger size.

What was run
------------

``make eco-top final-top gds-top views-top`` on the routed top of the
rebuild of release 1.5 (run rebuild_1_5), then ``signoff run
signoff/rssi_mapper.toml --only parasitics,slack,clocks,electrical,power,goals``
with its own output folder.

Result
------

* The first round listed one driver, ``rebuffer17175``, sized from
  ``sg13g2_buf_1`` to ``sg13g2_buf_2``; 2 nets were routed again. The
  second round listed none.
* The flow's routed timing: setup +0.264 ns at the slow corner (+0.263 ns
  before the round), hold +0.038 ns at the fast corner.
* Sign-off: ``parasitics``, ``slack`` (42 of 42), ``clocks`` (16 of 16)
  and ``power`` (4 of 4) pass. ``electrical`` passed 19 of 20 items; the
  one failure is the pending row for the load itself, which now has
  nothing to cover, and is removed with this change. ``goals`` erred on
  the three figures that only the bench and the layout checks measure,
  which this partial run left out; its three power goals passed. Setup
  +0.350 ns, hold +0.033 ns, the top's clock and register power 9.441 mW.

Not run
-------

The whole sign-off, ``make checks`` and the release run were not run on
this layout. The check's own path was seen to list a violation (the first
round above); it was not run on a layout whose report it cannot parse.
