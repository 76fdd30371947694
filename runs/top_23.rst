Run top_23: margin repairs of the routed top (lane reset, hold)
================================================================

Cause
-----

Two targets of release 1.5 stayed open at the top, each read off the
layout of commit c2e52b2 (the routed ECO with its capacitance round, run
top_22):

* Hold at the fast corner, +0.033 ns against +0.056 ns:
  ``u_bank4.rdata_q[31]`` into its memory's ``A_DIN[31]``. The flow
  repairs hold to 0.15 ns on estimated and global-route wires; on the
  routed wires, extracted, four ends were under 0.1 ns (``A_DIN[31]`` of
  bank 4 at +0.04 ns, ``A_DIN[0]`` of bank 3 and ``A_DIN[59]`` of bank 7
  at +0.09 ns, ``u_bank2.pin_zero_q``'s scan input at +0.10 ns).
* The least lane budget margin, +0.042 ns against +0.066 ns (``make
  boundary``): the synchronized reset into ``u_lane0`` at the slow corner.
  Its path, read with the timer on the extracted wires, runs from
  ``u_reset_core.sync`` through eleven ``sg13g2_buf_16`` cells and then a
  chain of ``sg13g2_inv_1`` cells (``rebuffer19134``, ``rebuffer19138``,
  ``rebuffer19147``, ``rebuffer19148``) that each drive 33 to 92 fF with
  output slews of 0.2 to 0.56 ns and take 0.31 to 0.69 ns each. The top's
  own check on that pin, the lane view's recovery time, kept +0.665 ns,
  so the setup repair never reached these cells.

Change
------

A stage after the routed ECO's setup and capacitance rounds,
``flow/rssi_mapper/eco_margins.tcl``, in a session with both corners on
one extraction of the routed wires (slow capacitance 1.12 times, fast 0.88
times):

* each lane's ``rst_n`` whose slack is under ``ECO_RESET_SLACK`` (0.8 ns)
  gets a maximum delay shorter than its worst arrival by the difference;
  setup repair then only sizes cells (no cell moves, the clock tree stays)
  until the maximum delay is met, and the maximum delay is removed again.
  The stage stops if a pin is still short;
* hold repair to ``ECO_HOLD_MARGIN`` (0.1 ns), with the setup slack kept
  at ``ECO_SETUP_MARGIN`` (0.25 ns), buffering only the ends under the
  margin;
* the nets of changed, moved or added cells are routed again, and the
  stage stops if a driver ends over its capacitance limit at 1.02 times
  the slow corner's extracted capacitance.

What was run
------------

On the routed top of commit c2e52b2, built from an empty build folder:

1. The hold repair alone, with the router's default of padding ends that
   meet the margin: 518 cells added and 109 resized, 1,106 nets routed
   again; trial sign-off hold +0.139 ns, power unchanged to the third
   decimal. Kept out of the flow for the number of cells it changes.
2. The hold repair buffering only the ends under the margin: 5 cells
   added, 11 nets routed again; flow hold +0.102 ns. Trial sign-off
   (``--only parasitics,slack,clocks,electrical,power,goals`` with its own
   output folder): hold +0.0859 ns, setup +0.350 ns, top power 13.974 mW,
   clock and registers 9.441 mW. ``make flat-timing`` on that run's
   netlist and parasitics with the lane's from the same build: func hold
   +0.086 ns (fast), setup +0.350 ns (slow); shift hold +0.086 ns.
   ``make boundary``: least margin +0.042 ns, the reset into ``u_lane0``.
3. The whole stage, reset sizing and hold: ``u_lane0/rst_n`` from
   +0.665 ns to +0.922 ns (0.079 ns beyond the maximum delay set),
   ``u_lane1`` 1.843 to 1.827 ns, ``u_lane2`` and ``u_lane3`` unchanged,
   by one cell, ``rebuffer19138`` from ``sg13g2_inv_1`` to
   ``sg13g2_inv_2``; the hold repair added ``hold26106`` to ``hold26110``
   (four ``sg13g2_buf_1`` and one ``sg13g2_dlygate4sd1_1``) and took
   ``hold22809`` from ``sg13g2_dlygate4sd2_1`` to ``sg13g2_dlygate4sd3_1``,
   moving it; 13 nets routed again (components of the final DEF compared
   with commit c2e52b2's), no driver over its capacitance
   limit, detailed routing with no violation. Flow timing: setup
   +0.264 ns (slow), hold +0.102 ns (fast). Trial sign-off as in 2: all
   five checks pass (``electrical`` 19 of 19, ``slack`` 42 of 42,
   ``clocks`` 16 of 16, ``power`` 4 of 4); hold +0.0859 ns, setup
   +0.350 ns, top power 13.974 mW, clock and registers 9.441 mW.
   ``make boundary``: every lane port within its budget; the least margin
   is now +0.077 ns (``u_lane0/upd_power[31]``, hold side, fast corner);
   the reset's is +0.243 ns (``u_lane3``, slow corner).
4. The stage's own stop, seen once: with ``ECO_RESET_SLACK`` at 3.0 ns it
   asked ``u_lane0/rst_n`` for 2.335 ns less delay, sizing left it
   0.228 ns short, and the stage ended with exit status 1 ("the sizing
   left u_lane0/rst_n -0.228 ns short").

Not run
-------

The whole sign-off and ``make checks`` were not run on this trial's
layout; the release run from the commit that adds the stage does both.
