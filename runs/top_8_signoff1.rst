Top run top_8_signoff1: first whole sign-off of the routed top
==============================================================

``flock /tmp/signoff.lock signoff run signoff/rssi_mapper.toml -j 4 --record``
on the layout of run top_8 (``build/rssi_mapper/6_final.def`` and
``6_final.gds``, with the lane's routed GDS and views). The run read the RTL
and the netlist from before the RTL fixes that run top_9 takes up.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - timing (slack, clocks, electrical, sdc, constrained, exceptions, corners, parasitics)
     - pass; setup slack +0.083 ns, hold slack +0.060 ns over both modes and three corners
   * - placement, grid, antenna, routing, macros
     - pass (the router's checker found no violation)
   * - lvs
     - pass, lanes and memories as black boxes
   * - power
     - pass
   * - crossings, size, lock
     - pass
   * - equiv
     - failed on the lanes' scan inputs, which the RTL ties low and the layout wires
       to ports 0 to 15; with ``u_lane*/scan_in*`` held at 0 under ``[[inserted]]``,
       ``--only equiv`` passes (6 of 6)
   * - structure
     - failed on ``csr_addr[1:0]``, which the register port ignores by design; listed
       under ``[[allow]]``, ``--only structure`` passes (7 of 7)
   * - design
     - failed: the design description lists no ``rssi_lane`` among its macros
   * - rtl
     - failed: the lanes' scan inputs as for equiv, and 48 registers of ``u_readout``
       undecided
   * - bench, coverage
     - failed: four runs of the top's bench, on the RTL faults fixed after the run
       read the RTL

DRC, IR drop, gate simulation and mutants had not reported when this record
was written. Of the DRC decks, the well rules and the five groups of extra
rules had finished with no marker; the front- and back-end rules were still
running. The run's log is ``build/rssi_mapper/signoff_whole.log``.
