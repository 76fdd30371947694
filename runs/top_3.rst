Top run top_3: padding for the gate's decision tables
=====================================================

Change
------

From run top_2: no region for the gate; the ``u_gate.u_decide`` registers and
the cells up to six levels ahead of them get two sites of padding on each
side in global placement (``flow/rssi_mapper/place_padding.tcl``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run top_1
     - run top_3
   * - setup WNS and TNS before repair
     - -6.810 ns, -6,561.7 ns
     - -1.155 ns, -14.8 ns
   * - setup WNS after repair
     - no repair
     - +0.631 ns
   * - overflow
     - 7,056 tracks
     - 3,999 tracks
   * - crossbar channel, south row, receive channel
     - 4,608, 1,438, 741
     - 661, 1,695, 1,586

Diagnosis
---------

The crossbar channel cleared. Overflow moved to the receive channel and over
the south bank row, on ``u_bank5``, ``u_bank7`` and ``u_bank3`` nets
(``rdata_q``, ``power_q``, ``pin_addr_q``): the padded cells took room in the
channel, and the banks' own registers spilled into the receive channel below
their memories, whose pins face north, so their nets crossed the row.

Fix
---

Run top_4 caps the receive channel under the south row at 35% cell density.
