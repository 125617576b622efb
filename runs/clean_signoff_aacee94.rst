===================================================
Sign-off from a clean clone on aacee94 (L13 and R6)
===================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit aacee94 with an
empty ``build/``, from 14:48 on 2026-12-24. That commit removed the five pending
rows of the run on d5b5314 (the top's SDC audit and its levels check), ran the lane's
sign-off with 12 jobs and the top's with 10, one after the other, and the own checks two
at a time. The rebuild took 19 minutes and again gave the layouts of R6 and L13.

Results
-------

The lane's run ended SIGNOFF PASS after 42 minutes (2,523 s), 28 checks passed, with the
same figures as the run on d5b5314: ``runs/signoff.csv`` did not change::

    PASS  slack        36 of 36 items passed, 260 s
    PASS  sdc          20 of 20 items passed, 1285 s
    PASS  drc          3 of 3 items passed, 1483 s
            note: the deck ran on 58 of the die's 288 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 2413 s
    PASS  mutants      2 of 2 items passed, 2450 s
    PASS  gatesim      24 of 24 items passed, 2523 s
    SIGNOFF PASS sre_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The hand-off set (24 files) took 53 minutes beside the lane's run, and ``make signoff``
on aacee94 started the top's run only after it, 20 minutes after the lane's run ended.
Commit 812d3cc builds the set beside both runs instead.

The top's run started at 16:05. At 20:20 it had not ended: the SDC audit of both modes was
in its second pass (func 3,800 and shift 2,960 of 7,099 ports). Every check that had ended
by then passed, 20 of them::

    PASS  mutants      2 of 2 items passed, 3244 s
    PASS  slack        42 of 42 items passed, 3778 s
    PASS  power        4 of 4 items passed, 4386 s
            note: each sre_lane counts with the 43.99 mW of its own run
    PASS  drc          3 of 3 items passed, 9573 s
            note: the deck ran on 961 of the die's 4802 windows; --seed draws others

The SDC audit ended in both modes at 22:29, inside the time-out of 360 minutes::

    PASS  exceptions   3 of 3 items passed, 23043 s
    PASS  clocks       16 of 16 items passed, 23047 s
    PASS  constrained  19 of 19 items passed, 23048 s
    PASS  sdc          21 of 21 items passed, 23063 s

The session closed at about 22:40 with the top's run still going: its ir, lvs and routing
checks were waiting for job slots (the second rail's IR solve had started at 22:03), and
its levels, goals and record checks and the verdict were never written.

The top's run again, on the same build
--------------------------------------

On 2026-12-24 at 22:56 the top's part of ``make signoff SIGNOFF_FLAGS=--record`` started
again, alone, on the same build of the same clone of aacee94 (its rebuild, hand-off set and
the lane's passing run of the afternoon), with 14 jobs. It was stopped by the kernel's
memory killer at 23:43, 46 minutes in, after its first 14 checks had passed (bench,
coverage, equiv, crossings, rtl, gatesim and mutants among them): the own checks ran beside
it, and a dry run of ``make signoff`` (``make -n``), which runs the recipe's sub-makes and so
started a second sign-off of the lane, took the rest. The top's run held 12 GB when it was
stopped and the machine had 4 GB left. It started once more at 00:05 on 2026-12-25 with 12
jobs and nothing beside it until its DRC check had ended. Commit 2a79aed makes ``make
signoff`` start the own checks only then, with the highest OOM score.

The top's run ended at 06:48 on 2026-12-25 after 6:43:28: SIGNOFF PASS larvikite_sre: 29
passed; not applicable: frozen, antenna, rebuilt, faults, record::

    PASS  gatesim      24 of 24 items passed, 1985 s
    PASS  mutants      2 of 2 items passed, 2388 s
    PASS  slack        42 of 42 items passed, 4659 s
    PASS  power        4 of 4 items passed, 5058 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: each sre_lane counts with the 43.99 mW of its own run
    PASS  drc          3 of 3 items passed, 8486 s
            note: the deck ran on 961 of the die's 4802 windows; --seed draws others
            note: 773854 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  exceptions   3 of 3 items passed, 20764 s
    PASS  clocks       16 of 16 items passed, 20767 s
    PASS  constrained  19 of 19 items passed, 20768 s
    PASS  sdc          21 of 21 items passed, 20779 s
    PASS  ir           2 of 2 items passed, 22541 s
    PASS  lvs          7 of 7 items passed, 23219 s
    PASS  routing      6 of 6 items passed, 24172 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       26 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS larvikite_sre: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures of the report: power 401.8 mW (each lane with the 43.99 mW of its own run), setup
slack +3.5 ps and hold slack +11.3 ps, IR drop 1.321%, 113324 timed endpoints, 26
exceptions and 468 excepted endpoints. ``--record`` wrote them to runs/signoff.csv.

``make -j2 check-own`` ran on this build after the top's DRC check, beside its SDC audit,
and ended with exit 0; ``make check-handoff`` runs after the top's run, since it compares
with the top's report.

::

    slvt_share: build/sre_lane/6_final.v: 4691 SLVT, 6812 LVT, 26556 RVT of 38059 cells, SLVT 12.33% (at most 35%)
    clock_gating: build/sre_lane/6_final.v: 7083 of 7492 flops behind a clock gate, 94.54% (at least 92%) PASS
    slvt_share: build/larvikite_sre/6_final.v: 18807 SLVT, 27976 LVT, 68999 RVT of 115782 cells, SLVT 16.24% (at m
    clock_gating: build/larvikite_sre/6_final.v: 21313 of 22968 flops behind a clock gate, 92.79% (at least 92%) P
    scan_chains: 7492 of 7492 scan flops on 4 chains
    reset_xcheck: larvikite_sre PASS
    reset_xcheck: sre_lane PASS
    reset_xcheck: larvikite_sre PASS
    scan_chains: 82900 of 82900 scan flops on 24 chains
    flat_timing: flat.slow setup worst 0.0026 ns from loc_in_side[150] to g_ingress[6].u_loc.places_q[2]$_DFFE_PP_
    flat_timing: flat.fast hold worst 0.0113 ns from g_ingress[4].u_nbr.in_flit_q[16]$_DFFE_PP_/QN to g_ingress[4]
    flat_timing: views.slow setup worst 0.0026 ns from loc_in_side[150] to g_ingress[6].u_loc.places_q[2]$_DFFE_PP
    flat_timing: views.fast hold worst 0.0113 ns from g_ingress[4].u_nbr.in_flit_q[16]$_DFFE_PP_/QN to g_ingress[4
    flat_timing: lane.slow setup worst 0.0365 ns from u_nbr_ingress.side[1]$_DFFE_PP_/QN to u_credit.pick[0]$_SDFF
    flat_timing: lane.fast hold worst 0.0115 ns from nbr_in_data[58] to u_nbr_ingress.s1_data[58]$_DFFE_PP_/D, 0 o
    sram_enable: PASS
    sram_enable: PASS
    sram_enable: PASS
    sram_enable: PASS
    sram_enable: PASS
    sram_enable: PASS
    ir_map: sre_lane load 35.85 mW over 38059 cells, 6 SRAMs, 0 lanes
    ir_map: sre_lane VDD worst drop 3.12 mV, 0.446% of 0.70 V (level's share 0.5%) PASS
    ir_map: sre_lane VSS worst drop 2.93 mV, 0.419% of 0.70 V (level's share 0.5%) PASS
    ir_map: sre_lane PASS
    ir_map: larvikite_sre load 355.27 mW over 115782 cells, 0 SRAMs, 8 lanes
    ir_map: larvikite_sre VDD worst drop 6.08 mV, 0.869% of 0.70 V (level's share 2.5%) PASS
    ir_map: VDD both levels 1.314% (at most 3%) PASS
    ir_map: larvikite_sre VSS worst drop 7.36 mV, 1.051% of 0.70 V (level's share 2.5%) PASS
    ir_map: VSS both levels 1.470% (at most 3%) PASS
    ir_map: larvikite_sre PASS
    lane_outline: 0 shapes past the outline

The hand-off check: ``make check-handoff`` ran on this build from 04:10, beside the top's
audit, and wrote its timing sessions (each hand-off SDC read in a fresh session with the
hand-off netlist, Liberty and SPEF); its comparison with the lane's report passed there,
and the top's had no report yet. After the top's run, scripts/check_handoff.py compared
the same logs with both reports and ended with exit 0 (hand-off / sign-off, in ps)::

      sre_lane func   slow  setup 36.91 / 36.91, hold 29.18 / 29.18
      sre_lane func   fast  setup 191.05 / 191.05, hold 11.55 / 11.55
      sre_lane shift  slow  setup 5339.99 / 5339.99, hold 29.18 / 29.18
      sre_lane shift  fast  setup 5500.39 / 5500.39, hold 11.55 / 11.55
    check_handoff: sre_lane passes, every figure within 2 ps
      larvikite_sre func   slow  setup 3.47 / 3.47, hold 29.49 / 29.49
      larvikite_sre func   fast  setup 209.59 / 209.59, hold 11.30 / 11.30
      larvikite_sre shift  slow  setup 4812.85 / 4812.85, hold 29.49 / 29.49
      larvikite_sre shift  fast  setup 5175.48 / 5175.48, hold 11.30 / 11.30
    check_handoff: larvikite_sre passes, every figure within 2 ps

Causes and findings
-------------------

The levels check found the lane's run on the same GDS, and the top's power check counted
each lane with the 43.99 mW of its own run ("each sre_lane counts with the 43.99 mW of its
own run"). That explains the top's power figure of the run on d5b5314, 49.9 mW: that run
found no lane report, so the lanes counted nothing, and the figure held only the top's own
cells. With the lanes it is 401.8 mW in the top's run of 2026-12-25 (49.9 + 8 x 43.99 = 401.8),
as R4's 405.8 mW was (49.9 + 8 x 44.5).

The SDC audit ran in each mode at SS, a single-threaded session that traces every port in
turn, before and after the SDC's exceptions (7,099 ports each pass, since no ports are
grouped as alike). In func it started 63 minutes into the run; in shift it waited for a
job slot until the top's DRC windows were done, 100 minutes in. Their pace was 37 to 97
ports a minute, slowest over the same stretch of ports in both passes (about ports 3,000
to 7,000), so that each pass took about two hours.

Own checks
----------

``make -j2 check-own`` ran on this build by hand beside the top's run, from 17:35 once the
top's sign-off parasitics were written, with the lowest claim on memory, and ended with exit
0 at 18:40; ``make signoff`` runs it again after the top's run. Figures, all as on d5b5314:
flat timing setup +2.6 ps at SS (``loc_in_side[150]``), hold +11.3 ps at FF, lane inside the
top +23.7 / +11.5 ps; clock gating lane 94.54%, top 92.79%; SLVT lane 12.33%, top 16.24%;
scan 4 x 1,873 lane flops and 82,900 flops on 24 top chains; reset X check, SRAM enable and
the lane outline (0 shapes past it) pass; IR map 1.314% VDD, 1.470% VSS.

Pictures
--------

The layout pictures drawn by ``scripts/layout_image.tcl`` from this build's final DEFs are
byte-identical to the committed ``doc/images/sre_lane.png`` and ``doc/images/larvikite_sre.png``
(R6 differs from R5 only in cell thresholds, which the picture does not show).
