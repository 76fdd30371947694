Top run top_13_signoff1: whole sign-off of the routed top on the fixed RTL
==========================================================================

``flock /tmp/signoff.lock signoff run signoff/rssi_mapper.toml -j 4 --record``
on the layout of run top_13 (``build/rssi_mapper/6_final.def`` and
``6_final.gds``), with the lane's routed GDS and views rebuilt from the fixed
RTL. The configuration now sets ``[decks] extra_rules = false``: the top holds
over 10,000 cells and is checked as at a release, since the kit's extra rules
take hours on a die of 5,926.56 x 1,568.70 um; the lane's runs keep them.

Earlier whole runs
------------------

The whole run on the layout of run top_12 reported before it was stopped.
Every check that reported passed except slack: one setup endpoint at the slow
corner in the functional mode, ``u_bank1.rd_data_valid_q`` to
``u_readout.capture_data_q[62]``, missed by 0.614 ns (1 of 15,042
endpoints). Run top_13 repaired it.

The first whole run on the layout of run top_13 was stopped after 1,547 s,
once rtl had failed on a pending row that no longer applied
(``rssi_mapper:rtl:registers``, from run top_8_signoff1: the current netlist
leaves no register of ``u_readout`` undecided). The row was removed and the
run started again.

Results of the first run on this layout
---------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure
     - pass
   * - antenna, placement, grid, macros, routing
     - pass; the router's checker found no violation
   * - crossings, equiv
     - pass
   * - bench, coverage, gatesim
     - pass; 16, 3 and 24 items
   * - slack, corners, parasitics, electrical, clocks, constrained, exceptions, sdc
     - pass
   * - power, ir
     - pass; each lane counted with the 14.75 mW of its own run, supplies fed over
       their pin shapes on TopMetal2
   * - rtl
     - failed only on the stale pending row; its 7 other items passed, 31 of 24,170
       compare points resting on 20,000 random cycles
   * - drc, lvs, mutants
     - had not reported when the run was stopped

Sign-off slack of this layout, from ``--only timing`` on the same files:
setup +0.056 ns (slow), +2.295 ns (typical), +2.915 ns (fast) in the
functional mode, +2.776 ns at the slow corner in shift mode; hold +0.056 ns
at the fast corner in both modes.

Second run on this layout
-------------------------

The run started again at 19:08 (run top_13_signoff2, log
``build/rssi_mapper/signoff_whole_4.log``). By 19:45 these had reported, all
passing: lock, design, size, structure, antenna, placement, crossings, grid,
bench, equiv, parasitics, electrical, slack (45 of 45), power, corners,
coverage, clocks, exceptions, constrained, sdc, routing, ir, macros, gatesim
(24 of 24) and rtl (7 of 7). Of drc, the front- and back-end rules had ended
with no marker (``drc/front.lyrdb`` and ``back.lyrdb``) and the well rules
were running; lvs had begun its extraction; mutants had not reported. The
three stand in ``signoff/pending`` as not finished, and the run was left
going.
