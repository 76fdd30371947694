Choice of OPEN_WINDOWS
======================

``OPEN_WINDOWS`` (W) sets the slots per carrier, the crossbar's tag bundle
and the bank queues. It is accepted from 2 to 6, and the sustained workload
needs 4. The cells were counted at the first synthesis of each level at
W = 4, before scan, with the lanes as black boxes at the top.

.. list-table::
   :header-rows: 1

   * - level
     - cells, first synthesis
     - cells, frozen RTL (run lane_c and top_12)
   * - lane
     - 19,541
     - 20,317
   * - top
     - 33,949
     - 34,729
   * - four lanes and the top
     - 112,113
     - 115,997

Four lanes and the top already exceed the estimate of 83,000 at W = 4, and
each step of W adds slots, tags and queue entries, so the value nearest
83,000 within the accepted range is W = 4. W = 5 and 6 would also miss the
transform's 600-cycle budget: the lane unit testbench measures the last pair
of a frame at 618 and 681 cycles after its last step. The top is built with
W = 4.

The top is larger than its estimate mainly because of the gate (about 13,600
cells, with the per-cell symbol positions computed each frame and the
64-entry done queue), the crossbar (about 4,200) and the readout (about
4,500). In the lane, a synthesis that kept the hierarchy gave about 8,000
cells to the transform and 6,000 to the filter.
