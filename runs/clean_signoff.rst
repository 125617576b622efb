=====================================================
Sign-off from a clean clone on d5b5314 (L13 and R6)
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit d5b5314 with an
empty ``build/``, from 06:43 to 12:40 on 2026-12-24. The rebuild from the committed files
took 17 minutes and gave the same layouts as the project's build of R6 and L13: the final
DEF of both levels and the lane's Liberty views are byte-identical (the GDS files differ
only in their time stamps). That commit ran the lane's and the top's sign-off side by side.

Results
-------

The lane's run ended SIGNOFF PASS, 28 checks passed and six not applicable, with the
figures of the run on 761136e::

    PASS  slack        36 of 36 items passed, 1526 s
    PASS  mutants      2 of 2 items passed, 6399 s
    PASS  ir           2 of 2 items passed, 4598 s
    PASS  drc          3 of 3 items passed, 4584 s
    SIGNOFF PASS sre_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's run ended SIGNOFF FAIL, 24 checks passed. Every check that ended on its own
passed, slack in both modes at every corner among them::

    PASS  slack        42 of 42 items passed, 3753 s
    PASS  mutants      2 of 2 items passed, 6149 s
    PASS  drc          3 of 3 items passed, 11360 s
            note: the deck ran on 961 of the die's 4802 windows; --seed draws others
    ERROR sdc          0 of 1 items passed, 15762 s
            error run: openroad had not finished after 180 minutes (patience = 3 triples every time-out)
    PASS  ir           2 of 2 items passed, 18553 s
    PASS  lvs          7 of 7 items passed, 19087 s
    PASS  routing      6 of 6 items passed, 19802 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail sre_lane: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL larvikite_sre (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions, levels

Causes
------

The checks clocks, sdc, constrained and exceptions share one SDC audit per mode at SS, a
single-threaded session of the timer over the flat top. Both sessions ran into the
time-out of 180 minutes. The audit lists every port twice, before and after the SDC's
exceptions; when it was stopped it had written the second pass for 4,461 (func) and 4,796
(shift) of the 7,099 ports. The run on 761136e showed the same pace (2,789 ports at 2 h 13
min, under a heavier load). ``patience`` of the top is now 6.

The levels check looks for a whole run of the lane on the same GDS. The lane's run on that
GDS passed (its report names the GDS with the same SHA-256), but the top's run started
while the lane's run had just emptied its folder, and it looked for the lane's report at
that time. ``make signoff`` again runs the lane's sign-off first and the top's after it,
as it did before d5b5314.

Neither fix has had a run. Both stand in signoff/pending, with these figures.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - lane (L13)
     - top (R6)
   * - setup at SS / hold at FF
     - +36.9 ps / +11.6 ps
     - +3.5 ps / +11.3 ps
   * - mutants, all and control
     - 26 of 30, 18 of 20
     - 29 of 30, 15 of 20
   * - lines and branches
     - 99.9%, 98.8%
     - 99.7%, 98.7%
   * - IR drop
     - 0.256%
     - 0.748%
   * - cells placed
     - 38,059
     - 115,782
   * - wire length
     - 0.403 m
     - 3.776 m

The run's figures went into runs/signoff.csv by ``--record``. The top's audit figures
(timed and excepted endpoints, exceptions, max delays) were not measured and are not in it.
The sign-off's power figure of the top is 49.9 mW against 405.8 mW recorded for R4;
this run's note says that the lane's power counts only as far as its Liberty view states it.
Why the R4 figure was eight times larger was not read.

The project's own checks were run a second time beside the end of the run, with their
output in another folder. Flat timing passed: setup +2.6 ps at SS (``loc_in_side[150]``),
hold +11.3 ps at FF, lane inside the top +36.5 / +11.5 ps. Clock gating, the reset X check,
SRAM enable and scan shift passed, and the whole ``make check-own`` ended with exit 0 (IR
map 1.314% VDD, 1.470% VSS). The hand-off set of 24 files was built, and
``make check-handoff`` passed at both levels, every slack within 2 ps of the sign-off's.
