===========================================================================
Errored entries and the sequences in failed chunks' headers (L16, R13)
===========================================================================

An errored segment keeps its tracker entry while its neighbor may still send the stream,
so that a late chunk is discarded without a count and the number's next use is granted
only once the neighbor can take the grant. On f62c567 the entry was held by a count of the
chunks still owed, and that count read the sequence in each failed chunk's header. A wrong
sequence in such a header put it off by one either way, and in every case the next use of
the number hung. The tracker was mended, the lane was laid out again (L16), the top on it
(R13), and both levels were signed off again.

Faults
------

Each case drives the lane's ports with a neighbor that keeps the credit rules exactly.
A is a segment on number 5 and B the next use of the number, with the other generation.

.. list-table::
   :header-rows: 1

   * - case
     - input
     - on f62c567
   * - ``seq_above_window``
     - 8 credits; chunks 0, 3, 4, 2, then chunk 1 with ``seq`` 100, then chunk 5 with ``eos``
     - 100 has the low bits of chunk 4, which A holds, so the count took it for a repeat
       and stayed at 1. A's entry was never freed, B was never granted, one segment stayed
       open. With ``seq`` 97 the case passed.
   * - ``copy_after_window``
     - 4 credits; chunk 0, a copy of chunk 0 once sequence 4 is granted, chunk 3 with
       ``eos``, chunk 1, chunk 2 150 cycles later
     - The copy found no held slot and counted as an arrival. The entry went after chunk 1,
       B's only grant reached the neighbor inside A's stream, chunk 2 was counted
       (``NBR_DROPS`` 2) and B hung.
   * - ``eos_wrong_seq``
     - 4 credits; chunk 2 with ``eos`` and ``seq`` 100 first, chunks 0 and 1 150 cycles
       later
     - The grants beyond sequence 101 were taken off the count as a 12-bit difference, which
       wrapped to zero. The entry went at once, B was granted while A's chunks were owed,
       ``NBR_DROPS`` 3, B hung.
   * - ``discard_wrong_seq``
     - A fails on chunk 0 (``pairs`` 5); a chunk that A discards then carries ``seq`` 100,
       ``seq`` 0, or repeats chunk 1
     - B hung in all three rounds, with one drop too many counted.

Two further cases, ``repeat_held`` (a true repeat of a held ``eos`` chunk) and
``eos_bad_pairs`` (an ``eos`` chunk that overtakes the others and fails on a bad flit),
carry their true sequences and pass on f62c567 as well.

Repair
------

The entry of an errored segment now goes once the merge has closed the segment and a
chunk of its stream with ``eos`` has arrived, whatever that chunk's sequence. The neighbor
sent the ``eos`` under a grant, so it already holds grants for the rest of its stream. On
release the number is marked with the stream's generation: a chunk of that number and
generation is then discarded without a count, until the first chunk of a segment open on
the number with the other generation arrives. A segment that opens on a marked number has
its grant sent again on every tick of the 11-cycle reuse prescaler until its first chunk
arrives, because the neighbor ignores it while it still sends the old stream.

A first version of the repair (commit a930f2c) dropped the count altogether. The unit case
``early_eos_same_gen`` then failed: with a first-hop use of number 5 between A and B, both
neighbor streams have generation 0, B opened as soon as A's entry went, took A's late chunk
1 as its own and stopped its repeated grants, and B and the next segment hung. f62c567
passes that case. The count is therefore kept, with a repeat excepted only inside the
granted window, but it now only holds back a next use with the mark's generation, and the
late chunks under the mark count it down (commit 33f657a). Where a header of the errored
stream was wrong, such a same-generation use can still wait until a flush, or open while a
late chunk is to come. The interface specification states this limit in Errors.

A unit case written for a mutant that the top bench left alive (the count of segment 14
one too high after a discarded chunk) found one more fault on 33f657a. The release term of
an entry stays true after the entry has gone, so the mark reloaded its count from the old
entry in every cycle, and a late chunk that arrived while the number was idle was never
counted off. The same-generation use then waited for good. The mark is now set only in the
cycle in which the entry goes (commit 448cd2e), and ``error_before_eos_same_gen`` covers
both timings on numbers 0, 9, 14 and 15.

A reading of the change against the specification, with a short simulation of each
suspect, found two more points. An errored entry waits for a chunk of its segment that is
under way, and a discarded chunk cut by the header of a chunk that names no open segment
stayed under way, so the entry was held until the next chunk of an open segment ended. Any
neighbor header now ends the chunk under way (commit b77e7f4). A chunk that arrives for an
open first-hop segment, which expects none, also cleared the number's mark, although it
shows nothing of the neighbor's progress. Only a segment with a neighbor stream clears it
now (commit 7407552). A late chunk that arrives while BIST runs is not counted, as Errors
says, and the BIST section now says so too.

Tests
-----

The lane's unit cases (``tests/unit/control``, ``tb_lane_cases``), run with Verilator:

.. list-table::
   :header-rows: 1

   * - case
     - f62c567
     - a930f2c
     - 33f657a
   * - ``early_eos``, ``reuse_grant``, ``longest_stream``, ``bist_header``
     - pass
     - pass
     - pass
   * - ``seq_above_window``
     - fail (``seq`` 100)
     - pass
     - pass
   * - ``copy_after_window``, ``eos_wrong_seq``, ``discard_wrong_seq``
     - fail
     - pass
     - pass
   * - ``repeat_held``, ``eos_bad_pairs``
     - pass
     - pass
     - pass
   * - ``early_eos_same_gen``
     - pass
     - fail
     - pass
   * - ``error_before_eos_same_gen`` (four numbers, late chunk before and after the
       first-hop use)
     - pass
     - fail (late chunk after the first-hop use opened, all four numbers)
     - fail (late chunk while the number is idle, all four numbers)

The other control benches and the lane's function checks (``signoff run
signoff/sre_lane.toml --only lock,design,bench,coverage,mutants``) passed on a930f2c.

``make model`` with four threads on the credit-link model as it now stands: ``credit_link``
passes with 4,795,785 states in 174.8 s, and the runs without the mark, without the
repeated grant and with the old count each fail as expected (protocol findings, Where the
RTL differs from the models). The same-generation reuse is not in the model.

Layouts
-------

The lane was laid out again from the RTL of 7407552 (L16). Its flow ended at +28.4 ps of
setup (SS) and +12.0 ps of hold (FF) with no routing violation, 39,875 placed cells and
30,795 from synthesis, 57.2% of the frozen outline.

The top's first run on L16 stopped at global route with one track over. Port 0's register
box, stacked with the other ports' boxes over 80% of the egress pins' span, stood 20 um
north of the port's pins, so the whole bus ran south along the port column to reach them.
The rounds that spread cells at the hot gcell went 1, 11, 30 and 1 tracks, and setup on
global routes fell to -74.9 ps. Five more rounds in a trial (a copy of the stage with 14
rounds) ended at 4 tracks. With the boxes over 90% of the span (commit 4d77f64) the route
reached zero in the fourth round, and R13 ended at +12.5 ps of setup and +10.7 ps of hold at FF
in the flow, with no routing violation and 118,084 placed cells.

.. list-table::
   :header-rows: 1

   * - run
     - port boxes
     - global route rounds (tracks)
     - setup on global routes
     - final setup / hold (flow)
   * - R13, first run
     - 80% of the pins' span
     - 8 after repair, then 4, 3, 2, 1, 1, 1, 11, 30, 1 (stopped)
     - -74.9 ps
     - -
   * - R13
     - 90%
     - 2 after repair, then 2, 3, 2, 0
     - -13.1 ps
     - +12.5 ps / +10.7 ps

The top's first sign-off on R13
-------------------------------

``make signoff-top SIGNOFF_FLAGS=--record`` on 4d77f64, from 16:27 UTC with 12 jobs, was
stopped at 17:10 after two checks had failed::

    FAIL  mutants      1 of 2 items passed, 1621 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    FAIL  electrical   11 of 13 items passed, 2182 s
            fail slew/func/SS: 1 pins over; worst load_slew68272/A 0.3277 ns (at most 0.32)
    PASS  slack        42 of 42 items passed, 2189 s

Every other check that had ended by then passed (lock, size, structure, design, bench,
coverage, equiv, placement, crossings, rtl, gatesim, power, parasitics, slack, corners and
grid). Three of the surviving mutants of the whole draw sat in the tracker's new mark logic
(the mark's count read from the wrong number, the mark never cleared by the next stream, an
entry's count not cleared at its open), and one of the control draw (a segment's grant
repeated for good). The top bench had no case of an errored stream whose late chunks arrive
after its entry has gone. The bench gained one, ``late_reuse``, run on every lane. As a run
of its own it made 13 bench runs, and ``make signoff`` on e99ae97 stopped after the lane's
part had failed its design check (``fail bench/runs: 13 runs (at most 12)``). In that run
the lane's mutant check still left the survivor in the errored count of number 14, which
``late_reuse`` catches by hand; the report does not show which runs it used. The test now
runs at the
end of ``hop_error``, with its counts taken from where that run leaves them. On copies of the RTL with each mutation made by hand (in every
lane) it failed as follows, and it passes on the RTL with seeds 1 to 16:

.. list-table::
   :header-rows: 1

   * - mutation
     - first failing line of ``late_reuse``
   * - the mark's count read from the number next to it
     - the use with the mark's generation never completed after the late chunk
   * - the mark never cleared by the next stream
     - ``NBR_DROPS`` 3 after a chunk of the failed stream once the mark had cleared,
       expected 4
   * - the entry's count not cleared at its open
     - a use of the other generation granted up to sequence 14, expected 15
   * - a segment's ``ent_heard`` held clear
     - the grant repeated 11 times after the first chunk arrived
   * - the errored count of number 14 one too high after a discard (the lane's survivor)
     - the use with the mark's generation never completed after the late chunk

The slew miss lies on the scan enable's tree: ``rebuffer37353``, a BUFx2, drives a 156 um M6
net to ``load_slew68272``. The flow's timer, under the case analysis that holds the scan
enable at 0, gave that net no slew at all (0 ps at the driver), so no stage had repaired it.
With the case analysis lifted it read 309.9 ps, and the sign-off's 327.7 ps. The top's ECO
stage now lifts the case analysis, lists the pins over 290 ps at SS and gives their drivers
the SLVT twin in place (commit f0e365c). Two buffers changed, and the pin then read 232.8 ps
on the flow's extraction in OpenSTA.

Both levels' sign-off on d3b9709
--------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on d3b9709 from 18:08 UTC, 12 jobs. The lane's run
passed in 1,466 s::

    PASS  mutants      2 of 2 items passed, 1273 s
    PASS  ir           2 of 2 items passed, 1466 s
    SIGNOFF PASS sre_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +40.6 ps (SS), hold +11.4 ps (FF), IR drop 0.296%, 44.45 mW, 26 of 30 and 16 of 20
mutants caught, lines 99.8% and branches 98.1%. The lane's survivors are 5, 18, 26 and 31 of
the whole draw and 95, 96, 104 and 109 of the control draw. 95 leaves the errored count of
number 14 one too high after a discard. As we read the mutated netlist, the changed term is
also the one that raises that segment's grant by two, so the count comes out right again at
the ``eos``; the hand-made mutant of the count alone is caught by ``late_reuse``.

The top's run failed its mutant check again::

    FAIL  mutants      1 of 2 items passed, 1719 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)

The survivors were the same. ``mutants/runs/29.log`` showed why: each of the tracker's
mutants sits in one unrolled copy of the mark logic, that is one segment number of one lane,
and ``late_reuse`` used four numbers. It now runs every number of every lane in pairs (commit
1030acd). On the sign-off's own mutated netlist, rebuilt with that bench, ``hop_error``
catches survivors 29, 32 and 92 and still passes 28 (an entry's count not cleared at its
open). ``hop_error`` then takes 6.2 s of wall time and 39 us simulated.

After the mutant check, the top's run on d3b9709 passed its slack (setup +11.4 ps at SS, hold
+7.7 ps at FF), electrical (the slew swaps held), power, grid and DRC (961 of 4,802 windows)
checks. Its SDC audit, IR, LVS and routing checks had not ended when this record was
written.

``signoff run signoff/larvikite_sre.toml --only bench,mutants --out build/signoff/s13_top_mut``
on 1030acd, 6 jobs, with the same layout::

    PASS  bench        16 of 16 items passed, 144 s
    PASS  mutants      2 of 2 items passed, 1282 s

Survivors 4, 20 and 28 of the whole draw and 103, 104 and 108 of the control draw (27 of 30
and 17 of 20 caught).

CI on a clean clone of 82aa159 printed ``4 passed, 0 failed`` and exited 0 although its top
step had failed: the signoff/pending row for the top's mutants, written after the run on
d3b9709, was rejected because nothing failed under it any more. The CI summary took a PASS
line from the failed step's log tail for the step's verdict. It now reads the first line of
each step's report (commit 684a46b), and the row is gone (commit 72e98a9).
