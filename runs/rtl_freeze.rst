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
