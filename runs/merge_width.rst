================================
Merge width from trial synthesis
================================

The lane was planned at 24,000 cells with ``MERGE_WIDTH`` = 4. Its first full synthesis
gave 42,439 cells, 23,000 of them in the merge datapath. After area work on the datapath
(merge input and output registers removed, compaction and repack merged into one
rotation), trial synthesis of the lane gave:

.. list-table::
   :header-rows: 1

   * - MERGE_WIDTH
     - lane cells
     - merge datapath cells
     - datapath rate (unit test)
   * - 4
     - 35,669
     - 17,462
     - 0.9934 of 4
   * - 2
     - 28,940
     - 10,995
     - 0.9968 of 2

Width 2 comes nearest the 24,000-cell estimate, so the lane is built at 2 and retires two
input pairs per cycle; two 64-pair chunks then merge in 64 cycles. Width 3 is rejected at
elaboration, because a three-pair step does not divide a four-pair flit. The egress FIFOs of
the top are sized from the same constant, since a lane at width 2 sends at most one result
flit every two cycles, which took the top from 74,197 to 51,862 cells together with the
removal of resets from payload registers.
