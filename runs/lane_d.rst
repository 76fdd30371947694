Lane run lane_d: the lane closed against budgets from the top's floorplan
==========================================================================

Change
------

The lane's port budgets (``constraints/rssi_lane.sdc``, and the same values
in ``signoff/rssi_lane.toml``) are derived from the top's floorplan, as
"Integration notes", section Lane port budgets, gives them. Against release
1.0 (run lane_c):

.. list-table::
   :header-rows: 1

   * - ports
     - lane_c
     - lane_d
   * - ``in_sync``
     - 3.8 ns, minimum 0
     - 4.9 ns, minimum 0
   * - ``in_iq``, ``in_valid``
     - 3.8 ns, minimum 0
     - 4.4 ns, minimum -0.3 ns
   * - ``coef_*``, ``cfg_*``
     - 2.5 ns, minimum 0
     - 2.5 ns, minimum -0.3 ns
   * - ``rst_n``
     - 4.255 ns
     - 5.755 ns
   * - ``scan_in``, ``scan_out``
     - 3.404 ns (16 ns in ``shift``)
     - 6.804 ns (19.4 ns in ``shift``)
   * - ``scan_en``, ``test_mode``
     - 3.404 ns (16 ns in ``shift``)
     - unchanged

The lane's outline is held at the 1,449.6 x 805.14 um of RTL freeze (the
floorplan script takes the die width and checks the utilization bound), and
its pins at the positions of the release 1.0 abstract
(``flow/rssi_lane/pins_frozen.tcl``). The RTL of the lane is unchanged.

Trials
------

Three lane builds led to this one; each was judged by the top built on it.

* Budgets as above but scan, scan enable and test mode all at 0.4 of the
  period plus 3.4 ns: the flow's mode, which leaves ``scan_en`` free, then
  timed ``scan_en`` to the clock gates against the wide budget and spent its
  repairs there (-0.187 ns). ``scan_en`` and ``test_mode`` went back to 0.4
  of the period.
* Pins placed anew by the flow: 127 of the 138 signal pins moved, by up to
  141 um, and the top's placement on that lane overflowed at global route
  (5,010 tracks over the reserves with the core reset synchronizer held in
  a region at the strip's centre, 3,087 without it, against 239 for the
  same top on the release 1.0 lane). The pins are now fixed where release
  1.0 had them, and the synchronizer is free again (run top_15).
* Lane outputs held 0.15 ns past the mean clock arrival (a minimum output
  delay of -0.15 ns) for the top's status registers: the lane gained 18 hold
  buffers and the top built on it overflowed at global route (3,175 tracks).
  The top holds those outputs with a delay cell beside each pin instead, and
  the lane keeps a minimum of 0 on its outputs.

Result
------

The flow closed with +0.528 ns of setup slack at its last report, no
violation after detailed routing, and 10 tracks of global-route overflow
(none short). Sign-off's timing of this layout with the new budgets
(``signoff run signoff/rssi_lane.toml --only timing,sdc``): setup +0.532 ns
(func, slow corner), hold +0.043 ns (fast corner), every check of the two
groups passed. The whole sign-off of this layout is part of the release run
(run release_1_1): SIGNOFF PASS, 29 checks.

Worst paths before and after: the lane's worst setup slack at the slow
corner went from +1.156 ns (run lane_c) to +0.532 ns, since the wider input
budgets leave less of the period inside the lane; the worst path through an
input port is now from ``rst_n`` (+0.694 ns). The worst hold slack at the
fast corner went from +0.047 ns to +0.043 ns, from ``rst_n`` to
``phase_upper[14]``. The layout picture is ``doc/images/rssi_lane.png``.
