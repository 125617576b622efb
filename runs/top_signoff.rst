======================================
Top whole sign-off and lane assertions
======================================

The whole sign-off of the top was first run on commit 68b0694, on the routed top of run R3
and the lane of run L12. It passed every check that ended, but gate-level simulation failed:
all 24 runs from the random start states seed2 and seed3 (synthesized and final netlists)
stopped at time 0 on a lane assertion. Runs from seed1 and from all ones passed.

::

    [0] %Error: sre_out_pack.sv:150: Assertion failed in larvikite_sre_tb.dut.u_u_lane0.u_out_pack.credit_in_hand

Cause. The gate-level runs use the lane's RTL as its model, assertions included. The lane's
``rst_n`` comes from the top's reset synchronizer, which starts at a random value, so at
the first clock edge the lane can see ``rst_n`` high and a random state. The reset pin is
low from time 0 and clears the synchronizer at once, but the edge at time 0 is evaluated
with the start values. The assertions were disabled only while ``rst_n`` is low.

Fix. Three guards were tried, and the sign-off's design check refused the first two:

.. list-table::
   :header-rows: 1

   * - commit
     - guard
     - design check
   * - 24f4128
     - a simulation-only ``rst_seen`` flag under ```ifndef SYNTHESIS``
     - fails rtl/tool_switches: code other than assertions under a tool switch
   * - 110608f
     - the assertions moved into a checker that the benches bind into the lane modules
     - fails bench/inside: the bench reaches inside the design
   * - 5d861ae
     - the assertions leave out time 0 (``disable iff ($time == 0 || ...)``)
     - passes

Every failing log had stopped at time 0, so leaving out that instant is enough, and the
assertions still fire afterwards. In a scratch copy with the credit hold tied low, the
lane unit test stops on ``tb_lane.dut.u_out_pack.credit_in_hand`` at 9,303 ns. Both
synthesized netlists are byte-identical to those of 68b0694, so the layouts of R3 and
L12 stand as they were.

Runs on commit 5d861ae:

- The lane's whole run ended SIGNOFF PASS (27 passed), with the same figures as on
  68b0694: setup +34.5 ps at SS, hold +11.4 ps at FF, mutants 26 of 30 and 15 of 20.
- The top's whole run of 12:37 passed gatesim on 24 of 24 runs. It was stopped at 13:30,
  because its only gatesim miss was the open-list row for the old failure, and the
  verdict would have failed on that row. The run was started again at 13:30 (commit
  a78406e, the row removed).

The second whole run (13:30 to 17:11, four jobs) ended SIGNOFF FAIL with 28 checks passed
and one failed, DRC::

    PASS  gatesim      24 of 24 items passed, 2019 s
    PASS  slack        42 of 42 items passed, 2129 s
    PASS  mutants      2 of 2 items passed, 8778 s
    PASS  clocks       16 of 16 items passed, 9110 s
    PASS  ir           2 of 2 items passed, 9708 s
    PASS  lvs          7 of 7 items passed, 10264 s
    PASS  routing      6 of 6 items passed, 11593 s
    FAIL  drc          3 of 4 items passed, 13129 s
            fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (549.31, 366.37)
            note: the deck ran on 961 of the die's 4802 windows; --seed draws others

.. list-table::
   :header-rows: 1

   * - figure
     - first run (68b0694)
     - second run (a78406e)
   * - gatesim
     - 24 runs fail at time 0 (seed2 and seed3)
     - 24 of 24 items pass
   * - setup at SS, function mode
     - slack check passed
     - +6.6 ps
   * - hold at FF
     - slack check passed
     - +14.6 ps
   * - mutants, all and control
     - 28 of 30, 15 of 20 (function run)
     - 28 of 30, 15 of 20
   * - DRC
     - not ended after 2.5 hours
     - one M3.S.6 marker in 961 of 4,802 windows

The marker lies at y 366.37 um, 20 nm below the south edge of lane 6 (row MX at y 366.390
um), where the top's wires meet the lane's pins. Which two shapes meet there was not read
this session. It needs a scripted ECO on the routed top and a new whole run, and the
windows that the deck did not draw stay unchecked. The top is not signed off.
