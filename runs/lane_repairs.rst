=================================================================
Lane repairs and the rebuild of both levels (L14/R7, L15/R8, R11)
=================================================================

Five lane faults and one constraint fault were shown on the RTL of 00a6eaf with input that
the interface specification allows. Four of the lane faults hang a lane or lose data. They
were mended together, each with a test that fails on 00a6eaf, and both levels were laid
out again from the mended RTL: first L14 and R7, whose lane outline had grown with the
lane's cells, then L15 and R8 with the outline frozen again.

Faults and repairs
------------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - repair
   * - The quiet window after ``rst_n`` or a flush held at the top's pins only to 29
       cycles on lanes 0, 1, 4 and 5 and to 27 on lanes 2, 3, 6 and 7, so a legal late
       flit put the lane in link error.
     - The lane counted its 32 cycles from its own credit output; the top's west-edge
       register and, on the far lanes, its repeater stage take a cycle each way.
     - ``QUIET_CYCLES`` 37 in ``sre_credit``: 36 cycles at the lane's ports, 32 at the far
       lanes' pins and 34 at the near lanes'.
   * - The only initial grant of a reused segment number could reach the neighbor inside
       the 24 cycles in which it ignores that number's grants, and was never sent again.
     - A reused number opened as soon as its entry was free.
     - ``sre_window`` opens a number again only 25 cycles after its previous neighbor
       stream's ``eos`` (a 2-bit count per number on a shared 11-cycle tick).
   * - A neighbor stream of 4,095 chunks could be granted to 4,095 and then 0, and lost its
       last chunk.
     - No ceiling on the grant limit.
     - Every place that raises the limit stops at 4,095, so no grant names a sequence
       above 4,094.
   * - A BIST start taken with a local first header, or one edge before it, ran with the
       segment open and overwrote the staged chunk.
     - The idle test did not see the local ingress register, and the links dropped chunks
       only from ``bist_busy``, a cycle after the start.
     - ``sre_lane``: the idle test sees a staging write in the start's cycle and a start
       already taken; both links drop from the start's cycle.
   * - An errored segment whose ``eos`` chunk arrived first freed its entry while earlier
       chunks were still coming; a late chunk was counted and the next use of the
       number hung.
     - The entry was freed at the ``eos`` once the merge had passed the segment.
     - ``sre_window`` keeps the chunks granted and not yet seen of an errored entry, and
       frees it only when that count is 0 and no chunk of it is under way at the
       ingress; ``sre_ingress`` reports the end of a kept chunk whose last flit is bad.
   * - The shift constraints timed ``scan_in[23]`` and ``scan_out[23]`` on ``clk``, so their
       hold checks in shift were empty.
     - Chain 23 holds the ``reg_clk`` flops, and both clocks' hold paths are false.
     - Both pins on ``reg_clk`` at 40% of its shift period.

The specification, the protocol findings and the review table (rows D4 and D6 to D10)
give the new rules. The credit-link model now lets a chunk overtake an older one of its
own segment; it passes with 4,140,464 states, and a run with the old release rule
(``credit_link_draineos``) fails its new assertion after 14,633 states.

Tests
-----

Each test below was run on the RTL of 00a6eaf and failed, and passes on the mended RTL
(control unit suite and the bench through the sign-off's function checks, both run on the
merged tree at commit 6fec8d2's RTL)::

    reuse_grant     segment next use (number 0 gen 0) not complete after 3000 cycles: ...
                    highest grant 3 at edge 70, neighbor limit -1
    longest_stream  longest_stream 1 ... flit 65503: side 0380000, expected 1100000;
                    NBR_DROPS 1 ... SEG_ERRORS 1
    bist_header     STATUS pushed as 00000022: BIST runs with 1 segment open
    early_eos       segment B (number 5 gen 1) not complete after 3000 cycles;
                    NBR_DROPS 2 ... expected 1
    bench resets    lane 2: ... after rst_n, was counted or set link_error for
                    k = 28 29 30 31 32; the window must hold to k = 32 (16 such lines)
    bench regport_bist  lane 5, header presented 8 and taken 14 cycles after reg_req
                    rose: STATUS 00000022 while BIST runs, 1 segment open

``longest_stream`` runs the stream of 4,095 chunks twice: as soon as each chunk is granted,
which passes on 00a6eaf too because the grants stay just ahead of the chunks, and with the
last chunk held back until the rest are merged, which shows the wrap. The lane test's
neighbor now ignores grants for the specified 24 cycles after its ``eos`` (it was 8), the
tracker test no longer lets chunks after an early ``eos`` be counted, and the lane test
counts the quiet window to the lane's 37th cycle. For the constraints, ``make
check-scan-timing`` fails on the shift constraints of 00a6eaf (``scan_in[23]: no hold
check``, 2 of 48 scan pin checks on the routed top of R6) and passes on the new ones.

Rebuild
-------

The rebuild of 00a6eaf first gave DEFs byte-identical to R6 and L13 in 18 minutes. With
the mended RTL the layouts went through four top runs:

- With the lane of the quiet window repair alone (a trial), lane 5's egress repeater strip,
  set against the band's north edge right under lane 6's result pins, took lane 6's result
  wires where they turn east. Its west face stayed 3 to 4 tracks over through five rounds
  of rerouting and two spreads. The strips now stand 16 um back from the band's edge, and
  that trial's global route reached 0 in four rounds.
- L14 and R7 (commit 73b206f): with the final lane, repair at global route left 17 tracks
  over at the east port registers, and the rounds went 9, 6, 4, 4. A round that gains
  nothing now spreads the listed cells, one site wider at each spread, and the stage allows
  nine rounds: 4, 3, 2, 1, 0 after the first spread. But the lane's floorplan still sized
  the outline from the cell area at 53%, so the lane grew to 235.71 x 118.26 um and the top
  to 982.888 x 491.444 um. The lane's run on L14 ended SIGNOFF FAIL on its outline goal
  (``die_area_um2/max: 27875 (at most 27670)``) and on the record of the old figures.
- L15 and R8 (commit 4e089ad): the lane's outline is frozen at 234.576 x 117.72 um again,
  53.3% of it for cells, taps and SRAMs, and the top's die is 978.352 x 489.176 um. R8's
  global route had no overflow after repair. The flow ended at +8.4 ps (SS) and +12.6 ps
  (FF) at the top. The sign-off's slack and electrical checks alone on R8 (``signoff run
  signoff/larvikite_sre.toml --only slack,electrical``, own output folder) were stopped
  before their verdict, for the run of R9; the timing reports that they had written by
  then (func at SS, TT and FF, shift at SS) hold one failing path::

      func/SS setup  -1.2 ps  scan_in[6] -> u_lane3/scan_in[0]
                              (input delay 356 ps; three SLVT buffers, 209 ps; the lane's
                              view asks 22.5 ps of setup at its pin)
      func/FF setup +211.8 ps, func/FF hold +12.4 ps, func/SS hold +31.6 ps
      shift/SS setup +4,505 ps, shift/SS hold +31.6 ps

  The flow's own extraction read the same path at +8.4 ps, the design's worst; the ECO
  listed it, but every cell on it was SLVT already.
- R9 and R10 (not committed): setup repair at global route saw the core clock's test pins
  with 17 ps less outside budget, then the constraints read again. In R9 (inputs and
  outputs guarded) scan_in[6] came to +29.5 ps by the flow's extraction, but the outputs,
  rebuilt as inverter pairs, came out of detailed routing slower: scan_out[2] +4.9 ps. In
  R10 (inputs only) scan_out[6] came to +1.6 ps and hold at FF to +0.6 ps. Neither is kept:
  the flow stays at R8, and the miss stands in signoff/pending.

.. list-table::
   :header-rows: 1

   * - figure
     - L13 / R6 (00a6eaf)
     - L15 / R8 (4e089ad)
   * - lane cells, synthesis / placed
     - 29,192 / 38,059
     - 30,474 / 37,923
   * - lane SLVT share, clock-gated flops (own checks)
     - 12.33%, 94.54%
     - 10.90%, 93.87%
   * - lane slack at the flow's end, setup SS / hold FF
     - +30.7 / +12.1 ps
     - +35.9 / +11.9 ps
   * - top cells, synthesis / placed
     - 55,498 / 115,782
     - 55,315 / 118,219
   * - top SLVT share, clock-gated flops (own checks)
     - 16.24%, 92.79%
     - 15.79%, 92.79%
   * - top global route, overflow after repair and rounds
     - 5, 3, 3, 1, 1, spread, 0
     - 0
   * - top slack at the flow's end, setup SS / hold FF
     - +12.3 / +12.0 ps
     - +8.4 / +12.6 ps
   * - top slack in the sign-off's slack check, setup SS / hold FF
     - +3.5 / +11.3 ps
     - -1.2 / +12.4 ps
   * - router DRC markers, top / lane
     - 0 / 0
     - 0 / 0

The window tracker's repairs cost 1,282 cells in the lane's synthesis (30,474 against
29,192), about 400 of them because errored entries leave the slot pool on what was the
lane's worst path.

Own checks on the build of 4e089ad, run by hand (``make -k -j2`` of the checks below, the
power and IR checks stopped before their end by a rebuild): clock gating, SLVT share, scan
shift through every chain (0 of 6,144 bits wrong at the top, 0 of 1,024 in the lane), the
scan pin timing check (48 of 48 and 8 of 8 in both modes), the four-state reset check,
SRAM enables in netlist simulation and the lane outline (0 shapes past it) passed.

R11: repair after routing with a setup margin
---------------------------------------------

The top's route stage repairs setup and hold on its own extraction after detailed routing
and routes again what it changes, but it ran only where setup missed or hold was short of
its margin, and aimed at 0 ps of setup. It now runs whenever a path has less than 12 ps of
setup slack and aims at that margin, which stands for the sign-off's slower reading of long
nets (commit 9c831ce). R11 (lane L15): flow +13.2 ps setup at SS and +12.6 ps hold at FF,
no router DRC marker, 118,224 cells. The sign-off's slack and electrical checks on R11
(``signoff run signoff/larvikite_sre.toml --only slack,electrical`` with its own output
folder, 1,608 s)::

    PASS  electrical   13 of 13 items passed, 1605 s
    FAIL  slack        42 of 43 items passed, 1608 s
            fail pending/setup/func/SS: nothing fails under the pending row larvikite_sre:slack:setup/func/SS: remove the row
    figures: period_ns=0.889 setup_slack_ns=0.015531 hold_slack_ns=0.012303

Every slack item passed; the one failure is R8's pending row, which was then removed. By
mode and corner: func setup +15.5 ps (SS), +142.9 (TT), +211.0 (FF); func hold +32.6 (SS),
+23.3 (TT), +12.3 ps (FF); shift setup over 4.5 ns at every corner, shift hold +12.3 ps at
FF. Own checks on the build of 9c831ce: clock gating 92.79% at the top, SLVT 15.77%, scan
shift 0 bits wrong, scan pin timing 48 of 48 in both modes, four-state reset check and the
lane outline pass.

Further checks of the top's sign-off on R11, run alone with their own output folder
(``--only power,ir,grid,routing,lvs,placement,macros``, 4 jobs), all passed as far as they
had ended when the session closed; the routing check had not ended::

    PASS  placement    4 of 4 items passed, 262 s
    PASS  grid         7 of 7 items passed, 1527 s
    PASS  power        4 of 4 items passed, 1532 s
            note: each sre_lane counts with the 43.42 mW of its own run
    PASS  macros       7 of 7 items passed, 1750 s
    PASS  ir           2 of 2 items passed, 4090 s
    PASS  lvs          7 of 7 items passed, 4649 s

The lane's whole sign-off
-------------------------

``signoff run signoff/sre_lane.toml --out build/signoff/sre_lane -j 10 --record`` on the
build of 4e089ad (L15) with the RTL and bench of 554c045, on 2026-12-26 from 01:07 to 01:40
UTC (32 min 28 s, beside the top's rebuild)::

    PASS  slack        36 of 36 items passed, 325 s
    PASS  lvs          7 of 7 items passed, 381 s
    PASS  routing      6 of 6 items passed, 789 s
    PASS  bench        15 of 15 items passed, 1041 s
    PASS  rtl          7 of 7 items passed, 1373 s
    PASS  sdc          20 of 20 items passed, 1488 s
    PASS  drc          3 of 3 items passed, 1673 s
    PASS  mutants      2 of 2 items passed, 1879 s
    PASS  ir           2 of 2 items passed, 1936 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sre_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures: setup +41.5 ps (SS), hold +11.3 ps (FF), clock skew 22.6 ps, port registers
within 11.8 ps, IR drop 0.258%, 43.42 mW, 30,468 cells from synthesis and 37,923 placed,
lines 99.8% and branches 98.1%. The first run on L14 (same RTL, bench of 6fec8d2) had
failed its outline goal and the record, and passed every other check.

Mutants. The lane's survivors are 5, 18, 25 and 29 of the whole draw and 95, 103 and 108
of the control draw (26 of 30 and 17 of 20 caught). 5, 18, 25, 29 and 95 are the earlier
survivors 5, 18, 24, 28 and 94 under new numbers, with the reasons of "Bench mutants and
coverage". 103 and 108 hold parts of the entry release term ``ent_passed & (ent_eos |
ent_first)`` at 1. As we read the RTL, the release also needs the merge to have closed the
segment, which a good segment reaches only after its stream has passed, and an errored
entry only once ``settled`` holds, which needs its ``eos``; so both look equivalent. This
was not proved.

The top's function checks with mutants (``--only lock,design,bench,coverage,mutants``)
first failed on the repaired RTL: 13 of 20 control mutants caught (65%, at least 70%).
Three of the survivors sat in the repaired logic: a grant scan that grants past
``CONFIG.credits`` (96), the two grants of an errored segment in one cycle (98) and the
errored entry's release (109). The bench now checks at every grant that a segment is not
granted past the chunks its neighbor has sent plus the credits in force, writes
``CONFIG`` under open segments, cuts a kept chunk with its own segment's header on every
lane and runs the early ``eos`` case on every lane and number. On 485338f the top catches
27 of 30 and 16 of 20; its survivors are 4, 20, 28, 101, 102, 106 and 108, each reachable
only through throughput, power or lane clock behaviour that the bench does not bound, or,
for 28 and 102, by no sequence that the specification allows, as far as we found.

Not run on L15 and R11: the top's whole sign-off, the own checks of power, IR map, clock
figures and flat timing, the hand-off set and its check, and further DRC draws.
