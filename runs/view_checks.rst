====================================================================
The top's whole sign-off on R11 and the lane view's check arcs (R12)
====================================================================

Both levels' whole sign-off ran on the layouts of the lane repairs, L15 and R11 (commit
5cc2f02, run record "Lane repairs and the rebuild of both levels (L14/R7, L15/R8, R11)"),
with the project's own checks beside the top's run. Flat timing across the hierarchy
missed setup by 4.8 ps; its cause was the lane's timing view, which was mended, and the
top was laid out again on the mended view (R12).

The lane's whole sign-off on 5cc2f02
------------------------------------

``signoff run signoff/sre_lane.toml --out build/signoff/sre_lane_s11 -j 8`` on the build of
5cc2f02 (L15, the layout of the lane's run of 2026-12-26 01:07), on 2026-12-26 from 06:11
to 06:45 UTC, beside the top's run. The record check compared its figures with those
written by the earlier run::

    PASS  mutants      2 of 2 items passed, 1994 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS sre_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +41.5 ps (SS), hold +11.3 ps (FF), IR drop 0.258%, 43.42 mW, mutants 26 of 30 and
17 of 20, lines 99.8% and branches 98.1%, the same figures as the earlier run.

The top's whole sign-off on R11
-------------------------------

``make signoff-top SIGNOFF_FLAGS=--record`` on the build of 5cc2f02 (R11), started on
2026-12-26 at 04:16 UTC with 12 jobs. Every check that had ended by 08:00 passed::

    PASS  bench        16 of 16 items passed, 168 s
    PASS  gatesim      24 of 24 items passed, 1245 s
    PASS  mutants      2 of 2 items passed, 1708 s
    PASS  power        4 of 4 items passed, 3064 s
            note: each sre_lane counts with the 43.42 mW of its own run
    PASS  slack        42 of 42 items passed, 3254 s
            note: timed by the project's Liberty views as given, not flat: sre_lane
    PASS  drc          3 of 3 items passed, 6349 s

The run did not end. The session that ran it stopped at about 09:20 UTC, five hours in,
while the SDC audit was still running, and its build folder was lost with it. By then the
checks lock, size, structure, design, bench, equiv, coverage, crossings, rtl, placement,
gatesim, mutants, grid, macros, power, parasitics, electrical, slack, corners and drc had
passed; sdc, ir, lvs, routing, levels, goals and record had not ended. The top's whole
sign-off on R11 has no verdict.

The mutants that survived are 4, 20 and 28 of the whole draw and 101, 102, 106 and 108 of
the control draw, the same as in the top's function checks on 485338f.

Own checks on L15 and R11
-------------------------

The recipe starts the hand-off set and the own checks once the top's DRC check has
ended. The hand-off set was built. ``make -j2 check-own`` stopped at flat timing; the
checks that had not run then (clock figures, power, IR map, lane outline) ran afterwards
with ``make -k -j2``. All passed except flat timing:

- clock gating 93.87% (lane) and 92.79% (top); SLVT 10.90% and 15.77%;
- scan shift through every chain, 0 bits wrong; scan pin timing 8 and 48 checks in both
  modes; four-state reset check on RTL and netlists; SRAM enables; lane outline;
- power at TT: lane idle 0.54% and two lanes 25.41% of its full load; top idle 9.73% and
  two lanes 32.86% (limits 15% and 40%);
- IR map at 1.25 times full load: lane 0.430% VDD and 0.426% VSS, top 0.880% and 0.991%,
  both levels 1.310% VDD and 1.417% VSS (limit 3%);
- clock figures at SS: lane skew 42.1 ps, port registers within 10.9 ps of the mean; top
  ``clk`` mean 619.5 ps, skew 45.5 ps, port registers within 26.5 ps of the mean;
- flat timing: setup -4.8 ps at SS, hold +11.3 ps at FF::

    flat_timing: flat.slow setup worst -0.0048 ns from scan_in[6] to u_lane3/u_window.ent_limit[3][9]$_DFFE_PP_/SI, 1 of 195244 endpoints failing
    flat_timing: flat.fast hold worst 0.0113 ns from u_lane5/u_out_pack.out_data[0]$_DFFE_PP_/QN to u_lane5/u_out_pack.out_data[1]$_DFFE_PP_/SI, 0 of 195124 endpoints failing

So ``make signoff-top`` fails on R11 whatever the top's own run ends with.

The flat miss and its cause
---------------------------

The failing path runs from ``scan_in[6]`` through three SLVT repeaters of the top into
lane 3, then through the lane's input buffer (``input7256``, BUFx2 driving 15 fF, 99 ps)
and two hold buffers (82 and 28 ps) to the first flop of the lane's chain 0. A probe timed
every test pin three ways on the sign-off's extraction of both levels: flat, on the lane's
view, and the lane alone on each extraction. The top's part of the path read the same in
flat and on the view (arrival at the lane pin 1.214 and 1.216 ns), and the lane alone
read its own extraction and the sign-off's within 4 ps. But on every lane's ``scan_in[0]``
the view read 23 ps better than the flat netlist (scan_in[6] +18.5 ps against -4.8 ps,
scan_in[0] +46.3 against +23.4), and on ``scan_in[2]`` about 15 ps better; the test
outputs read alike both ways.

The lane's view was written without the lane's derates, since the top applies its own to
the view's delay arcs. A setup or hold arc, though, folds the lane's data path from the pin
and its clock path into one figure, and no derate applies to a check arc at the top. Behind
``scan_in[0]`` the lane has about 210 ps of data path and 186 ps of clock path, and 5% of
both is the 20 ps that went missing. Writing the model with the lane's derates gave
``scan_in[0]`` a setup arc 18 ps larger and a hold arc 19 ps larger; its delay arcs, though,
then carry the lane's derate, which the top applies again.

The mend (commit ddeee69): both levels' views scripts write the model twice, without and
with the level's derates, and ``flow/lib/view_checks.py`` takes the setup, hold, recovery
and removal arcs from the derated model and every other group from the plain one. On the
lane 1,158 of 1,850 timing groups change; the plain model is byte for byte the earlier
view.

R12: the top on the mended view
-------------------------------

The top rebuilt from synthesis on the new view in a trial build (8 threads; lane L15 as
before): global route ended with no overflow after its second round, the router left no
DRC marker, flow setup +12.4 ps at SS and hold +11.5 ps at FF; 117,131 cells, 55,315 from
synthesis. The post-route ECO swapped 26 cells to SLVT (4 on one path under 12 ps, 22 on
the paths into the test outputs).

``signoff run signoff/larvikite_sre.toml --only slack,electrical`` with its own output
folder, 1,865 s::

    PASS  electrical   13 of 13 items passed, 1862 s
    PASS  slack        42 of 42 items passed, 1865 s
    figures: period_ns=0.889 setup_slack_ns=0.013595 hold_slack_ns=0.011114

Flat timing on that run's extraction of the top and the lane's sign-off extraction
(``scripts/flat_timing.tcl``, as ``make check-flat-timing`` runs it)::

    flat_timing: flat.slow setup worst 0.0102 ns from loc_in_valid[7] to g_ingress[7].u_loc.places_q[1]$_DFFE_PP_/D, 0 of 195244 endpoints failing
    flat_timing: flat.fast hold worst 0.0082 ns from loc_in_data[76] to g_ingress[0].u_loc.data_q[76]$_DFFE_PP_/D, 0 of 195124 endpoints failing

``scan_in[6]`` now reads +45.1 ps flat; the least slack on a test pin is +16.0 ps at
``scan_out[2]``. The top's views script on R12 writes its three corners with 9,184 of
14,268 groups from the derated model.

A clean clone of commit 3594bfa with an empty build folder (``make route-larvikite_sre
gds-larvikite_sre views-sre_lane``, 8 threads, 07:58 to 08:13 UTC) rebuilt the lane
byte for byte as L15 and the top byte for byte as the trial's R12 (DEF sha256 5fb98166...).

Own checks on R12 in that clone (``make -k -j2 check-own`` with the trial's sign-off
extraction of the top copied into the clone's build), read from its log:

- clock gating, SLVT share, scan shift, scan pin timing, four-state reset check, SRAM
  enables and flat timing passed;
- power at TT: top idle 8.67% and two lanes 32.04% (lane 0.54% and 25.41%);
- IR map at 1.25 times full load: lane 0.430% VDD and 0.426% VSS, top 0.887% and 1.067%,
  both levels 1.317% VDD and 1.493% VSS.

The clock figures and the lane outline of that run were not read before the session ended,
and its log was lost with the build folder. The top's whole sign-off was not run on R12 in
that session.

Both levels' whole sign-off on fb26b42
--------------------------------------

The build folder of the runs above was lost with their session, so
``make signoff SIGNOFF_FLAGS=--record`` started on commit fb26b42 with an empty build
folder on 2026-12-26 at 09:41 UTC and ended with exit 0 at 13:50. The rebuilt layouts
were byte for byte L15 and R12 (top DEF sha256 5fb98166...).

The lane's run, 981 s::

    PASS  ir           2 of 2 items passed, 981 s
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sre_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures were those already in ``runs/signoff.csv``. The top's run, from 09:57 UTC with
12 jobs, 12,739 s::

    PASS  slack        42 of 42 items passed, 1886 s
    PASS  drc          3 of 3 items passed, 3749 s
            note: the deck ran on 961 of the die's 4802 windows; --seed draws others
    PASS  sdc          21 of 21 items passed, 10524 s
    PASS  ir           2 of 2 items passed, 11250 s
    PASS  lvs          7 of 7 items passed, 11556 s
    PASS  routing      6 of 6 items passed, 12739 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       26 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS larvikite_sre: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures of the top's report: setup +13.6 ps at SS and hold +11.1 ps at FF, power 396.8 mW
(each lane with the 43.42 mW of its own run), IR drop 1.304% (limit 2.0%), 55,307 cells
from synthesis and 117,131 placed, 464 excepted endpoints. The mutants that survived are 4,
20 and 28 of the whole draw and 101, 102, 106 and 108 of the control draw. The SDC audit
took under three hours this time, against about five and a half on aacee94.

The own checks ran beside the top's run once its DRC check had ended, and all passed.
Their figures are those of the R12 clone above, and they are now in the README and the
integration notes. The clock figures: lane skew 42.1 ps and port registers within 10.9 ps
of the mean; the top's ``clk`` mean 614.9 ps at SS, skew 37.5 ps, port registers within
17.1 ps. ``make check-handoff`` then passed at both levels, every figure within 2 ps of the
sign-off's.
