=====================================
Lane placement timing, first six runs
=====================================

The first full lane (runs L1 and L2) placed at -107.7 ps with -60.8 ns of total negative
slack, and placement repair only brought it to -93.9 ps. The paths were logic depth, not
wire: the window tracker's free-slot pool into the credit unit's pick (17 to 20 gates,
830 to 848 ps of cell delay), the FP32 adder's exponent and normalization stage (28 to 30
gates, 865 to 903 ps) and the staging header pointer into the tracker's limits (19 gates,
about 806 ps).

Allowing SLVT (run L3) gained 26 ps. The lane RTL then moved to ``MERGE_WIDTH`` = 2 (see
"Merge width from trial synthesis"), which removed the widest merge paths but left the tracker and the
adder (run L4, -61.6 ps). Synthesis at high effort (run L5) met the clock by 22.6 ps. Run
L6 is the lane after the payload resets came out: -18.9 ps and -63 ps of total slack, with
the tracker's pool into the credit pick again the worst path.

.. list-table::
   :header-rows: 1

   * - run
     - WNS ps
     - TNS ns
     - worst path
   * - L1
     - -107.7
     - -60.8
     - ``u_credit.nbr_credit_seq``, tracker pool
   * - L5
     - +22.6
     - 0
     - FP32 adder stage 1 to 2
   * - L6
     - -18.9
     - -0.063
     - ``u_window.pool[0]`` to ``u_credit.pick``

No exception or budget change was used. The SLVT share of L6 is 12.3% of cells, within the
35% limit, and 94.7% of flops are behind clock gates. The remaining miss goes to the RTL:
a register between the tracker's pool and the credit pick would remove it.
