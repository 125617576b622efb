=======================================
Release 1.0: the release run on d2fb91f
=======================================

The release candidate is commit d2fb91f, the last commit of the sign-off on aacee94: it
holds ``runs/signoff.csv`` with both levels' figures of that sign-off, against which a
release run compares its own. Between aacee94 and d2fb91f only the Makefile's ``make
signoff`` recipe (the order of the two levels' runs), CI, run records and the README
changed; no RTL, constraint, flow script or sign-off configuration did.

The release run is ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of d2fb91f
with an empty ``build/``: ``make signoff-lane`` (the rebuild of both levels and the lane's
run) and then ``make signoff-top`` on the same build. Measured on aacee94, the two take
about 7 h 45 min together (rebuild about 17 minutes, lane about 43 minutes, top about 6 h
45 min), more than one working session, so they run in two sessions on one build.

The lane's part, 2026-12-25
---------------------------

A fresh clone of d2fb91f in its own folder, ``build/`` a link to an empty folder;
``make signoff-lane SIGNOFF_FLAGS=--release`` from 07:08 to 08:07 UTC (58 min 50 s by
``/usr/bin/time``, peak 6.7 GB resident, exit 0).

- The rebuild took about 16 minutes. Its final DEFs are byte-identical to those of the
  build of aacee94 (sha256 ``2b363609...`` top, ``a889f14e...`` lane), so the layouts are
  still R6 and L13. The GDS files differ from that build's only in the time stamps of
  their library and structure headers (compared with those stamps zeroed, by the hash of
  ``scripts/drc_draw_windows.py``).
- The lane's release run, ``signoff run signoff/sre_lane.toml --out
  build/signoff/sre_lane -j 12 --release``, 2,561 s (report excerpt)::

    PASS  slack        36 of 36 items passed, 280 s
    PASS  lvs          7 of 7 items passed, 356 s
    PASS  routing      6 of 6 items passed, 648 s
    PASS  sdc          20 of 20 items passed, 1424 s
    PASS  drc          3 of 3 items passed, 1829 s
            note: the deck ran on 58 of the die's 288 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2151 s
    PASS  gatesim      24 of 24 items passed, 2192 s
    PASS  power        3 of 3 items passed, 2415 s
    PASS  ir           2 of 2 items passed, 2561 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS sre_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  ``report.json`` holds ``"release": true`` and ``"verdict": "PASS"``. The record check,
  which a release adds, compared 26 figures with ``runs/signoff.csv`` and passed; the
  figures are those of the sign-off on aacee94 (setup +36.9 ps at SS, hold +11.6 ps at FF,
  43.99 mW, IR drop 0.256%, 86.7% of mutants and 90.0% of control mutants caught, lines
  99.9%, branches 98.8%). No pending row exists at either level.

Further DRC draws on the release build
--------------------------------------

The sign-off's DRC check runs the kit's deck on a draw of one window of 10 um in five,
favouring windows that hold more wires; ``--seed`` draws others. Beside and after the
lane's part, further draws ran as runs of their own, two or three side by side, each
``signoff run signoff/NAME.toml --only drc --seed N --out FOLDER`` with its own output
folder, on the layouts of the release (the top's seed 1 in the clone of aacee94, whose GDS
differs from the release build's only in its time stamps; every other draw in the release
clone). ``scripts/drc_draw_windows.py`` counts the distinct windows over the draws. Every
draw passed: 0 violations in its windows.

.. list-table::
   :header-rows: 1

   * - level
     - seed
     - jobs
     - time
     - windows
     - not in the draws before it
   * - ``larvikite_sre``
     - 0 (the sign-off's own draw; the run on aacee94 of 2026-12-25)
     - 12
     - 8,486 s
     - 961
     - 961
   * - ``larvikite_sre``
     - 1
     - 6
     - 10,173 s
     - 961
     - 544
   * - ``larvikite_sre``
     - 2
     - 8
     - 9,671 s
     - 961
     - 426
   * - ``larvikite_sre``
     - 3
     - 7
     - 9,724 s
     - 961
     - 339
   * - ``larvikite_sre``
     - 4
     - 8
     - 7,663 s
     - 961
     - 285
   * - ``sre_lane``
     - 0 (the lane's release run)
     - 12
     - 1,829 s
     - 58
     - 58
   * - ``sre_lane``
     - 1
     - 2
     - 1,901 s
     - 58
     - 38
   * - ``sre_lane``
     - 2
     - 3
     - 1,649 s
     - 58
     - 19
   * - ``sre_lane``
     - 3
     - 3
     - 1,448 s
     - 58
     - 15
   * - ``sre_lane``
     - 4
     - 3
     - 1,538 s
     - 58
     - 8
   * - ``sre_lane``
     - 5
     - 3
     - 1,593 s
     - 58
     - 5
   * - ``sre_lane``
     - 6
     - 3
     - 1,670 s
     - 58
     - 7

Checked over the draws: 2,555 of the top's 4,802 windows (53.2%) and 150 of the lane's 288
(52.1%); the rest are unchecked. The lane's draws gain little after the fourth: the draw
weighs each window by the wires it holds, so windows with few wires are seldom picked, and
which windows those are was not mapped. Each draw also notes markers in the rules that the
kit's own blocks break (37,431 to 40,058 in the lane's draws, 763,312 to 777,324 in the
top's), which the check does not judge.

The top's part
--------------

Not run yet. ``make signoff-top SIGNOFF_FLAGS=--release`` on the same build follows in a
session of its own, started at the session's start: the top's run alone took 6 h 43 min on
aacee94.
