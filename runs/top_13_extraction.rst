Run top_13_extraction: the flow's routed timing against sign-off's
===================================================================

Cause
-----

On the layout of run top_13 the flow's routed timing read +0.586 ns of setup
slack at the slow corner (+0.308 ns with the capacitance raised by 1.12),
where the whole sign-off read +0.056 ns (run top_13_signoff2). The worst path,
``u_bank1.rd_data_valid_q`` to ``u_readout.capture_data_q[62]``, was compared
stage by stage. Every stage was slower in sign-off, most on weak drivers of
long wires. The inverter ``rebuffer9646`` (``sg13g2_inv_1``, 193 fF of load)
took 1.523 ns in the flow and 1.773 ns in sign-off.

The same timing script gave +0.057 ns on that path when it read sign-off's
SPEF in place of its own extraction, so the difference lies in the
extraction alone. There were two causes:

* The platform's RC script sets every via layer to a tenth of the kit's cut
  resistance (2 ohm a cut for Via1 to Via4 where the technology LEF gives
  20), and the value is kept in the database. Sign-off extracts with the
  kit's values. The sum of all resistors of the SPEF was 2.76 Mohm in the
  flow and 9.54 Mohm in sign-off, and 9.50 Mohm in the flow once the kit's
  values were put back.
* Sign-off scales the capacitance by 1.12 at the slow corner and by 0.88 at
  the fast one (the unit lines of its SPEF), and the flow's reports read it
  at nominal.

Fix
---

``flow/common/extraction.tcl`` reads the cut resistances from the
technology LEF and sets them before every extraction and estimate, and
writes the extracted SPEF with the corner's capacitance scale. The routed
reports, the lane's timing views and the ECO stage use it, and the top's
clock-tree and global-route repairs time vias at the kit's values.

Figures
-------

Layout of run top_13, slow corner, functional mode:

.. list-table::
   :header-rows: 1

   * - timing
     - worst setup slack
     - the bank-to-readout path
     - worst hold slack
   * - flow, before
     - +0.586 ns
     - +0.927 ns
     -
   * - flow, with sign-off's SPEF
     -
     - +0.057 ns
     -
   * - flow, after the fix
     - +0.015 ns
     - +0.015 ns
     - +0.160 ns
   * - sign-off (run top_13_signoff2)
     - +0.056 ns
     - +0.056 ns
     - +0.165 ns

The remaining difference is 0.041 ns on the worst path, with the flow on the
pessimistic side: its clock tree reads about 0.07 ns later at the launch and
0.05 ns later at the capture. The ECO stage's setup margin is set to 0.05 ns
from this. The fast corner was not compared in this run.
