===============================================
Flat timing and the lane's row ends (L17, R14)
===============================================

After L16 and R13 two of the project's own checks missed. Flat timing read -4.6 ps of setup
at SS on 8 endpoints inside lanes 2, 4, 5 and 7, and the lane's VSS map read 0.550% against
its 0.5% share. The first was the timer's fault and the second a gap in the lane's grid.
The lane was laid out again with the grid mended (L17), and the top on it (R14).

Flat timing
-----------

The worst path, ``u_lane4/u_window.scan_seg[1]`` to ``u_lane4/u_credit.pick[0]``, read
+46.8 ps in lane 0 and in the lane alone. In lane 4 the router's timer, linked with the
hierarchy, gave ``_33951_`` (OA332x1) 60.3 ps from C2 to Y, against 36.3 ps in lane 0.
Load and input slew were the same, no input was held by a constant, and ``report_dcalc``
on the very arc in lane 4 gave 35.0 ps. The delay in the timing graph did not match the
delay calculation, and only four of the eight copies were affected.

We ran the same script in OpenSTA on the same netlists and the sign-off's extraction of
R13 and L16:

.. list-table::
   :header-rows: 1

   * - timer
     - ``_33951_`` C2 to Y, lanes 0 / 2 / 4
     - worst inside a lane
     - worst in the top
   * - router's timer, hierarchy linked
     - 36.3 / 60.3 / 60.3 ps
     - -4.6 ps (lanes 2, 4, 5, 7)
     - +10.8 ps
   * - OpenSTA
     - 36.3 / 36.3 / 36.3 ps
     - +40.6 ps
     - +11.4 ps

OpenSTA's figures are those of the sign-off at both levels (setup +40.6 ps in the lane on
d3b9709, +11.4 ps at the top). The flat view moved to OpenSTA first (commit 39f165f). On
L17 the router's timer then read the lane alone at +30.0 ps on the path where OpenSTA and
the lane's sign-off read +34.9 ps, so the lane alone and the top on the lane's views run in
OpenSTA too (commit ca12b06). A flat run takes about 16 minutes and 11 GB a corner, so the
two corners run one after the other. With the lane's clock held 150 ps late by the bad
case, the flat check on R14 and L17 read -40.0 ps of setup across lane 5's edge and
-100.8 ps of hold at a scan input into lane 5, and failed as it must.

The lane's row ends
-------------------

The lane's VSS map on L16 peaked at 3.85 mV on ``clkbuf_leaf_35_clk`` (BUFx12f, 33 uW in
the full-load workload, the lane's largest cell power) at (94.0, 35.4 um). The row there
ends at 94.6 um, 6 um short of the middle SRAM stack. Along the row the drop rose steadily
from 0.28 mV at 87 um, over the straps at 90.3 and 93.0 um (each with its full via stack),
to 3.85 mV at the row end::

    x um     86.0   88.5   90.4   91.7   93.0   94.0
    VSS mV   0.28   0.42   0.81   2.17   1.90   3.85

As we read the map, the last 1.6 um of the row was fed from one side only, and the two
clock buffers on the same rail (the other is ``clkbuf_4_4__f_clk`` at 91.7 um) drew their
current through the via stack at 93.0 um. Every row that ends at an SRAM keep-out or at the die edge has such a stub,
up to 2.4 um at the west ends (39.3 um). The grid now adds an M5 strap pair 0.3 um inside
each row end that lies more than 0.6 um from the regular pairs (commit 01b9b77), six pairs
in all.

A map of L17 with the L16 workload's power per instance (the 4,961 cells whose names
changed took the timer's estimate) read 2.28 mV, 0.326%, on both rails. The figures of
record come from the workload run on L17, below.

R14's first run
---------------

With the lane's new timing views the top's synthesis gave 55,851 cells (55,985 before),
and global routing stayed one vertical track over after nine rounds, at one gcell edge at
(957.0, 263.3 um). The cells there were the egress crossbar's OA332 and OA331 gates, packed
against the port column's west face. A trial at an egress region density of 0.27 cleared
the overflow in the second round, with setup +2.4 ps on global routes; a trial at 0.25
stayed one track over at (958.2, 248.5 um), so the margin is small either way. R14 runs at
0.27 (commit 89d6ead).

.. list-table::
   :header-rows: 1

   * - run
     - egress density
     - global route rounds (tracks)
     - setup on global routes
     - final setup / hold (flow)
   * - R14, first run
     - 0.30
     - 1 after repair, then 1 in each of nine rounds (stopped)
     - -25.9 ps
     - -
   * - trial
     - 0.25
     - 1 in each of nine rounds
     - -0.3 ps
     - -
   * - R14
     - 0.27
     - 1, then 0
     - +2.4 ps
     - +12.7 ps / +11.5 ps

L17 ended at +25.6 ps of setup at SS and +12.1 ps of hold at FF in the flow, with 40,445
placed cells (39,875 on L16) and no routing violation. R14 ended at 118,541 placed cells
and no routing violation.

Both levels' sign-off on 719a75f
--------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on 719a75f from 22:13 UTC, 12 jobs. The lane's run
passed in 1,362 s::

    PASS  mutants      2 of 2 items passed, 1159 s
    PASS  ir           2 of 2 items passed, 1362 s
    SIGNOFF PASS sre_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +34.9 ps (SS), hold +11.7 ps (FF), IR drop 0.177% (0.296% on L16), 44.20 mW, 26 of 30
and 17 of 20 mutants caught. Mutant 95, a survivor on L16, is caught in this run; 5, 18,
26, 31, 96, 104 and 109 survive.

The top's run passed in 17,013 s; its SDC audits took most of it::

    PASS  mutants      2 of 2 items passed, 1687 s
    PASS  slack        42 of 42 items passed, 2858 s
    PASS  drc          3 of 3 items passed, 4968 s
    PASS  sdc          21 of 21 items passed, 16367 s
    PASS  lvs          7 of 7 items passed, 17013 s
    SIGNOFF PASS larvikite_sre: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +10.3 ps (SS), hold +11.6 ps (FF), IR drop 0.97% VDD and 1.33% VSS, 404.79 mW, 27 of
30 and 17 of 20 mutants caught (survivors 4, 20, 28, 103, 104 and 108, as on 1030acd).

The own checks (``make -j2 check-own`` beside the top's run) passed:

.. list-table::
   :header-rows: 1

   * - check
     - L16 and R13 (d3b9709)
     - L17 and R14 (719a75f)
   * - flat setup at SS
     - -4.6 ps (router's timer)
     - +10.3 ps (OpenSTA)
   * - flat hold at FF
     - +5.2 ps
     - +9.4 ps
   * - lane's IR map at 1.25 times full load, VDD / VSS
     - 0.449% / 0.550%
     - 0.301% / 0.313%
   * - both levels' IR map, VDD / VSS
     - 1.340% / 1.557%
     - 1.166% / 1.370%
   * - idle / two lanes, of full load
     - 8.18% / 31.72%
     - 9.12% / 32.45%

In that run the lane alone and the top on the lane's views still ran in the router's
timer; they were run again in OpenSTA on the same build after commit ca12b06 (lane alone
+34.9 ps of setup and +11.7 ps of hold, the top on the views +10.9 ps and +11.6 ps). Flat timing inside the lanes then equals the
lane alone to the picosecond at both corners.

After the top's run, ``make check-handoff`` passed at both levels, every hand-off SDC
figure within 2 ps of the sign-off's, and ``make signoff`` exited 0 at 03:40 UTC.
