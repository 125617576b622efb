==========================
Bench mutants and coverage
==========================

The third pass of the bench aimed the ``control`` and ``resets`` runs at the survivors of both
levels' mutant checks. The run list keeps its twelve entries. All figures come from function
runs of the sign-off (``--only lock,design,bench,coverage,mutants -j 4``) on the RTL of commit
f6bcd8c. The lane RTL is the same as at d565852, so the lane's draw did not move. The top's
draw, run fresh on f6bcd8c, gave the same thirty and twenty mutants as the run on d565852.

Figures
-------

.. list-table::
   :header-rows: 1

   * - level
     - check
     - before
     - after
   * - sre_lane
     - mutants, all
     - 24 of 30 (80.0%)
     - 26 of 30 (86.7%)
   * - sre_lane
     - mutants, control
     - 14 of 20 (70%)
     - 15 of 20 (75%)
   * - sre_lane
     - lines, branches
     - 99.77%, 98.66%
     - 99.77%, 98.67% (1319 of 1322, 594 of 602)
   * - larvikite_sre
     - mutants, all
     - 23 of 30 (76.7%)
     - 28 of 30 (93.3%)
   * - larvikite_sre
     - mutants, control
     - 10 of 20 (50%)
     - 15 of 20 (75%)
   * - larvikite_sre
     - lines, branches
     - 99.56%, 98.44%
     - 99.56%, 98.56% (1803 of 1811, 819 of 831)
   * - larvikite_sre
     - mutant check time
     - 1907 s
     - 1437 s

The bars are 85% of all mutants and 70% of the control draw, so both levels now pass their
mutant checks, and the three mutant rows of signoff/pending match no failure any more.
"Before" is the lane run on d565852 (``sre_lane_d565852``) and the fresh top run ``tb_top0``;
"after" is ``tb_lane2`` and ``tb_top2``, all under build/signoff. The twelve runs take 12.9 s
(lane run) and 16.5 s (top run, on a busier machine) of simulation together, against 15.3 s in
``tb_top0``. Most of the top's mutant check time goes to the proofs of its survivors and
equivalent mutants, about a minute each.

Finding the survivors
---------------------

Most survivors sit in per-segment or per-slot logic of one lane, so a test only reaches them
with the right lane and the right segment number or slot. The survivor's text does not always
give that index, and where it does, the index of an unpacked array counts from the other end:
``ev_abort[15]`` of mutant 16 at the lane is segment 0, as the mutated netlist
(``mutants/mutated.v``) shows. We rebuilt the bench over each level's mutated netlist under
``build/tbwork`` and ran single mutants with ``+signoff_mutant=N`` until each new check was seen
to fail on its mutant and pass without one.

What the bench gained
---------------------

The ``control`` run keeps its first part and gains four more, each on all eight lanes:

* Every segment number errors twice with one credit, once by a chunk that goes bad after its
  header and once by a bad header, so the neighbor finishes each stream only on the grants
  that the dropped and discarded chunks give back. Between them clean segments run one at a
  time in falling number order, while the error state of lower numbers is still in the table,
  and twelve streams abandoned upstream arrive faster than the egress grants (a quarter of
  the time), so their err closes meet a held merge pipeline.
* An idle lane with 16 credits must grant all 16 chunks to a new segment, so no errored
  segment may leave a reservation behind.
* A head segment that streams short chunks with eight credits keeps exactly eight slots, so a
  segment that opens behind it must get the other eight.
* For k from 1 to 16, a stream of k four-flit chunks arrives while the egress is held, so slot
  k-1 takes the last chunk written with no write after it, and that chunk must still be read.

In the first part, the stream that ends early in the grant checks of lanes 0 and 5 is now
segment 0 and the third segment is segment 1, and the aborted chunk of lane 2 is on segment 0.

The ``resets`` run ends with a core reset in function mode and one with ``test_mode`` high,
where the interface specification bypasses the reset synchronizers. Ready must come back in
fewer cycles in test mode (3 against 4 in Verilator, 3 against 5 in the four-state simulator).

The bench also has a directed test ``+test=late_chunk``, which is not in the run list because
it fails on the present RTL (see below).

The mutants that these parts catch, all in the runs ``control`` (seed 1) and ``resets``
(seed 11):

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - caught by
   * - sre_lane
     - 16 (grant for an abort, segment 0), 19 (shrink at an early eos, segment 0)
     - the renumbered abort and grant checks
   * - sre_lane
     - 102 (control, entry release)
     - the error sweep
   * - larvikite_sre
     - 23 (lane 5 scan, segment 1)
     - the renumbered grant checks, by an over-grant after the early eos
   * - larvikite_sre
     - 24 (lane 5, segment 3 reservation kept), 25 (lane 2, merge reads segment 1's error for 3)
     - the idle-lane check and the clean segments of the sweep
   * - larvikite_sre
     - 26 (lane 6, slot 12 tag)
     - the window fill, at 13 chunks
   * - larvikite_sre
     - 97, 99, 111 (control, abort and discard grants and error state on lanes 7, 0, 4)
     - the error sweep, by a stream that never finishes or a wrong result
   * - larvikite_sre
     - 98 (control, lane 5, reservation on a regrant with an accept)
     - the segment behind a streaming head
   * - larvikite_sre
     - 102 (control, lane 4, merge err bit under hold)
     - the abandoned streams of the sweep
   * - larvikite_sre
     - 21 (test mode of the core reset synchronizer)
     - the test-mode reset in ``resets``

Lane survivors
--------------

Timing that the specification leaves free:

- 5, sre_staging.sv:179, ``flit_held`` with the address compare stuck at 1. A local read waits
  a cycle whenever staging buffer entry 0 holds a flit of the same bank.
- 28, sre_lane_csr.sv:163, bit 0 of the wrap-around pick of the push arbiter. With word 4 the
  only marked word and the turn at 5, word 5 is pushed first and word 4 a cycle later, well
  inside the 16 cycles that the mirror allows.

No effect at the ports:

- 18, the staging ``place_count`` reset address. The reset loop writes every place anyway.
- 24, sre_lane_csr.sv:100, ``config_credits > 16`` becomes ``> 20``. Grants are only made
  against free slots, of which there are 16, so 17 to 20 credits grant what 16 grant.
- 94 (control), flush clear of ``dly_err``. It is read only with ``dly_valid``, which the
  flush clears.
- 100 (control), sre_bist.sv:40. The last March element gains writes of 0 into words that
  hold 0; BIST takes longer and reports the same, and no BIST duration is specified.
- 105 (control), reset value of ``buf_bank`` in the reorder write buffer. The field is read only
  with ``buf_valid``, which the reset clears.
- 107 (control), ``ent_passed`` stuck at 1 in ``release_entry``. The merge reports a close
  only after the sequencer has passed the neighbor stream, so the term is always 1 then.

Not specified:

- 104 (control), sre_window.sv:447, ``hdr_limit_two``. It needs a header error and an abort
  of the same segment in one cycle, which only a chunk cut by the next ``sop`` before its
  ``eop`` makes, and the specification gives no outcome for such a chunk.

Top survivors
-------------

- 4, lane 5, sre_staging.sv:236, ``drain`` with the bank compare stuck at 1. A buffered staging
  write waits a cycle longer; timing only.
- 19, the test pin of lane 3's clock gate inverted. In function the lane clock never stops,
  which only power shows (``POWER_STATUS`` reports the controller's running bit). With
  ``test_mode`` high the gate follows its enable, but a stopped lane is quiet and nothing is
  sent into it, so no port changes either.
- 100 (control), lane 0, sre_reorder.sv:88, ``rd_ready`` low whenever buffer entry 0 is valid.
  Reads wait longer; timing only.
- 101 (control), lane 2, release of slot 12 on an abort. The release of every slot of an
  aborted segment frees the same slot in the same cycle.
- 104 (control), lane 1, the enable of reorder bank 3 on for the whole BIST. Power only.
- 106 (control, lane 3, slot 9's pending bit never set) and 110 (control, lane 2, slot 5's
  pending bit cleared in the cycle after each write). The bit keeps the sequencer off a chunk
  whose last write still waits in the reorder write buffer. A write waits only while a read
  takes its bank, that is while the sequencer reads another chunk, and since reads rotate
  over the banks the write drains in the next cycle, before the sequencer can start on the new
  chunk. We found no input for which the read overtakes the write, and the proof did not finish.

Control seeds 3, 7, 12, 19 and 21
---------------------------------

These seeds fail on ``NBR_DROPS`` one above the bench's figure on lane 3 or 6. The RTL is wrong
here, not the bench. In each of them the neighbor sends the errored segment's ``eos`` chunk
ahead of earlier chunks, which the specification allows within the granted window (Links,
Neighbor and local ingress). In seed 3, lane 3, segment 1 gen 0 takes chunks 0 and 3 (``eos``),
then chunk 1, whose second flit is short without ``eos``, and then chunk 2 (seq 2, granted up to
seq 3) at 2754.6 ns, while the segment is open and its first result flit is still waiting at
egress port 3. The lane discards chunk 2 and counts it. The interface specification (Lane
operation, Errors) says that chunks an errored segment discards on arrival are not counted.

The cause is ``chk_granted`` in sre_window.sv, which is 0 once ``ent_passed`` and ``ent_eos`` are
both set. For an errored segment ``ent_passed`` is set as soon as its err flit goes to the merge,
so after an early ``eos`` every later chunk counts as ungranted (``hdr_counted`` in
sre_ingress.sv). ``+test=late_chunk`` makes the case on lane 0 in 230 cycles: at 204 ns the
header of chunk 2 (side 0x1000083) meets ``u_lane0.u_nbr_ingress.hdr_discard`` 1,
``chk_granted`` 0 and ``g_neighbor.hdr_counted`` 1, with ``u_lane0.u_window.ent_valid[1]``,
``ent_err[1]``, ``ent_eos[1]`` and ``ent_passed[1]`` all 1, ``ent_merged[1]`` 0, and
``STATUS`` showing one open segment. ``NBR_DROPS`` ends at 2 where the specification gives 1,
in Verilator and in the four-state simulator alike. The run list keeps seed 1 of ``control``.

Coverage and what was not run
-----------------------------

No ``[[coverage.exclude]]`` and no ``[[mutants.keep]]`` is used. Every run of the list passes in
Verilator and in the four-state simulator. Seeds 1 to 30 of ``control`` pass in Verilator except
the five above, and seeds 1 to 6 of ``resets`` pass. Gate-level simulation was not run in this
pass.

Fourth pass: a cut chunk and short chunks
-----------------------------------------

Commit ed417ef changes only the bench, aimed at the survivors that the whole sign-off runs
of 5d861ae (lane) and a78406e (top) left. The run list and the draw are unchanged.

- ``hop_error`` gains a segment whose kept chunk 0 is cut after two flits by the header of
  chunk 1. The grant must reach exactly seq 3, one chunk further for each dropped or
  discarded chunk (interface specification, section Errors), while the neighbor holds
  chunk 2 back. The segment then closes with ``err`` and ``NBR_DROPS`` rises by one.
- ``control`` gains a step on all eight lanes with chunks of one to three flits and 16
  credits. The egress is held for 300 cycles and then released, once with the local keys
  first and once with the neighbor keys first.
- The grant bound (sequence at most chunks taken plus credits minus one) now holds for
  errored segments too.

.. list-table::
   :header-rows: 1

   * - level
     - check
     - before
     - after
   * - sre_lane
     - mutants, all
     - 26 of 30
     - 26 of 30
   * - sre_lane
     - mutants, control
     - 15 of 20
     - 17 of 20 (104 and 105 caught)
   * - sre_lane
     - lines, branches
     - 99.77%, 98.67%
     - 99.92%, 98.84%
   * - larvikite_sre
     - mutants, all
     - 28 of 30
     - 29 of 30 (4 caught)
   * - larvikite_sre
     - mutants, control
     - 15 of 20
     - 15 of 20
   * - larvikite_sre
     - lines, branches
     - 99.56%, 98.56%
     - 99.67%, 98.68%

The lane's "after" is its whole sign-off run on ed417ef (SIGNOFF PASS, 27 passed). The
top's is its function run on ed417ef (lock, design, bench, coverage, mutants and gatesim, all
passed, gatesim 24 of 24). The top's whole sign-off ran on ee50968, with the bench before this
pass.

The survivors left, as we read the RTL and the specification. None of these was proved,
so each stays a weakness of the bench:

- Lane 5 (``flit_held``) and top 100 (``rd_ready``) delay a read by a cycle with data and
  order unchanged. At a merge width of 2 the read ports have twice the bandwidth that the
  merge uses, and the workload figure stays at 1.9983 pairs per cycle with either mutant.
- Lane 18 loses the reset of ``place_count[5]``, which is read only after its chunk's first
  flit has written it.
- Lane 24 clamps the credits at 20 in place of 16. The window never holds more than 16
  grants ahead, so any value of 16 or more grants the same.
- Lane 28 (``pick`` bit 0) pushes ``BIST_FAIL`` with its unchanged value one cycle ahead of
  ``SEG_DONE``, well within the specification's 16-cycle bound for a push.
- Lane 94 keeps ``dly_err`` through a flush. The error bits are read only with
  ``dly_valid``, which is cleared.
- Lane 100 turns the BIST's last element from r0 into r0,w0. The memories still end at 0
  and no fail bit changes. Only the BIST takes 704 accesses in place of 640, and the
  specification gives no bound on its length.
- Lane 107 (``ent_passed`` stuck at 1). An entry is released only on the merge's close,
  which comes after both streams' last flits, so the window has passed the segment by then.
- Top 19 keeps lane 3's clock running while ``POWER_STATUS`` shows it stopped. A stopped
  lane is quiet, so only power changes, and the bench cannot see a lane's clock in the
  flattened netlists.
- Top 101 (``abort_slot`` term lost). The slot of an aborted chunk is freed by the other
  term in the same cycle.
- Top 104 adds SRAM reads during BIST whose data is not used. They show only at the SRAM
  pins, which the bench cannot reach in the flattened netlists. The project's own SRAM
  enable check (``make check-sram-enable``) watches those pins, but not on mutants.
- Top 106 and 110 (``slot_pend``). A chunk's first read comes at least three cycles after
  its last write, and the reorder buffer stores a flit within two.

Fifth pass: BIST length, status pushes and the lane clock
---------------------------------------------------------

This pass took three survivors whose behaviour the interface specification could state:
lane 100 (the BIST's last element gains writes), lane 28 (bit 0 of the push arbiter's
wrap-around pick) and top 19 (the test pin of lane 3's clock gate inverted). The RTL and the
draw are unchanged. The figures come from reading the RTL and from a scratch build of the
unmutated design (RTL of a100f46, which 3e59704 leaves as it is).

The specification gained these statements:

* Lane operation, BIST. The March C- elements in order (rising w0; rising r0,w1; rising
  r1,w0; falling r0,w1; falling r1,w0; rising r0), 10 accesses a word and 640 in all, one per
  cycle. ``STATUS.bist_busy`` is set two cycles after the edge at which the lane takes the
  write and cleared, with ``bist_done`` set, exactly 646 cycles after it. The section also
  gives the bounds that follow at the top's pins.
* Registers. A read returns the register's value at an edge of ``clk`` between the rise of
  ``reg_req`` and the rise of ``reg_ack``. The bounds above rest on this.
* Lane ports. ``POWER_STATUS`` bit ``l`` is the running bit, and in function lane ``l``'s
  clock has an edge at exactly the edges where that bit is 1. Status words are pushed on
  ``csr_st_*`` one a cycle, in round-robin order of index from the word after the last one
  pushed, never unmarked, and a write's acknowledge goes ahead of words marked after it.

In a probe build (scratch only, with hierarchical prints), lane 0 took the write at
18006.251 ns, showed ``bist_busy`` from the edge at 18008.029 ns and ``bist_done`` from
18580.545 ns, which is 646.0 periods of 0.889 ns after the write. The write's ``reg_req``
rose 18.6 cycles before the lane took it, and its ``reg_ack`` about 17 cycles after.

What the bench gained
~~~~~~~~~~~~~~~~~~~~~

``regport_bist`` now ends with a timed BIST on every lane, in two runs. The first reads each
lane's ``STATUS`` 662 cycles (646 plus the 16 of a push) after its write's ``reg_ack`` and
wants ``bist_done`` alone. The second reads it 40 ns before 646 cycles after the write's
``reg_req`` and wants ``bist_busy`` alone. A read that is not acknowledged before that bound is
a failure too, so the lower bound can never pass unchecked. The register port records the
times of each access's request and acknowledge for this. The twelve runs pass in Verilator.
``regport_bist`` now ends at 23 us of its 40 us watchdog, against 21 us before, and took
0.76 s of wall time against 0.54 s.

Each mutant was applied by hand to a scratch copy of the RTL under
/var/cache/larvikite/scratch/bench and built with the bench as the sign-off builds it
(Verilator ``--binary --timing``). A hand-made mutant changes the module in every lane, where
the lane's sign-off mutates only the bench's instance of the lane, ``u_lane0``. The short
BIST is not a drawn mutant but a bad case for the lower bound.

.. list-table::
   :header-rows: 1

   * - RTL
     - change
     - run
     - result
   * - unmutated
     - none
     - all twelve, Verilator
     - all BENCH PASS
   * - unmutated
     - none
     - ``regport_bist``, four-state simulator
     - BENCH PASS
   * - lane 100
     - sre_bist.sv:40, ``element_single`` without the last element
     - ``regport_bist``, both simulators
     - BENCH FAIL on every lane, lane 0 first
   * - BIST 64 cycles short
     - sre_bist.sv:77, the march ends after element 5 of 6
     - ``regport_bist``, Verilator
     - BENCH FAIL on every lane (lower bound)
   * - lane 28
     - sre_lane_csr.sv:163, the wrap-around pick of word 4 gives 5
     - all twelve, Verilator, with a push probe
     - all BENCH PASS, 24 pushes out of order
   * - top 19
     - sre_power_ctrl.sv:148, ``test_en`` of lane 3 inverted
     - all twelve, Verilator
     - all BENCH PASS, logs identical to the unmutated ones

The failing lines::

  BENCH FAIL 21377414 cycle 24047: lane 0: STATUS reads 00000002 662 cycles after the BIST write was acknowledged, expected 00000004
  BENCH FAIL 22485414 cycle 25293: lane 0: STATUS reads 00000004 14.6 ns before BIST can end, expected 00000002

With lane 100 the BIST takes 704 accesses, so ``bist_done`` comes 64 cycles later, and the
read at 662 cycles after the acknowledge still sees ``bist_busy``. From the probe's times
the margin is about 30 cycles on either side: the unmutated lane's ``bist_done`` reaches the
mirror about 30 cycles before that read, and the mutant's would reach it about 30 after.

The lane's mutant check, run alone on the working tree of 3e59704 with this pass's bench::

  signoff run signoff/sre_lane.toml --only mutants -j 4 --out /var/cache/larvikite/scratch/bench/mut_lane

took 430 s and passed both items::

  PASS  mutants      2 of 2 items passed, 430 s
  100,control,caught,"test=regport_bist,seed=2","rtl/sre_bist.sv:40: 'element == LAST_ELEMENT' stuck at 0 ..."

.. list-table::
   :header-rows: 1

   * - level
     - check
     - before (ed417ef)
     - after
   * - sre_lane
     - mutants, all
     - 26 of 30
     - 26 of 30 (86.7%)
   * - sre_lane
     - mutants, control
     - 17 of 20
     - 18 of 20 (90%), 100 caught

The lane's survivors are now 5, 18, 24 and 28 of the whole draw and 94 and 107 of the
control draw, with the reasons that the fourth pass gives.

The top's mutant check, run the same way (``signoff run signoff/larvikite_sre.toml --only
mutants -j 4 --out /var/cache/larvikite/scratch/bench/mut_top``), took 1582 s and passed
with 29 of 30 (96.7%) and 15 of 20 (75%), as in the fourth pass. Its survivors are 19 of the
whole draw and 100, 101, 104, 106 and 110 of the control draw, so the new check caught none
of the top's. Top 104 (the enable of a reorder bank held on for the whole BIST) does not
change the BIST's length.

Survivors that stay
~~~~~~~~~~~~~~~~~~~

- Lane 28. The sign-off lists it as bit 0 of the value after ``pick = 3'(w);`` stuck at 1
  (sre_lane_csr.sv:163). The mutated pick sends ``BIST_FAIL``, unmarked and unchanged, when
  ``SEG_DONE`` is the only marked word and the turn is at 5, and ``SEG_DONE`` follows a cycle
  later. This breaks the push order now given under Lane ports. A scratch probe bound into
  sre_lane_csr checked every push of every lane against that order over the twelve runs. It
  found no push out of order on the unmutated RTL, and 24 with the mutant applied as above
  (in both ``crossbar`` runs and in ``streams``), while every run still passed. But
  ``csr_st_*`` lies inside the top, and the bench does not reach inside the design (a rule of
  the sign-off's bench). At the top's pins the only change is that one mirror word is
  written a cycle later, behind the asynchronous register port and inside the 16-cycle push
  bound, so no read can tell the two apart. A bench of the lane alone could check the order.
- Top 19. In function lane 3's clock keeps running while ``POWER_STATUS`` bit 3 reads 0. A
  stopped lane is quiet, with no open segment, empty pipelines, no push or acknowledge owed
  and nothing sent into it, so as we read the RTL its registers hold their values with or
  without clock edges. This was not proved. With the mutant, all twelve runs gave logs identical to the unmutated ones, and a pin
  trace (``+trace``) of ``power``, which stops and wakes lane 3 several times, was identical
  too. The gated clock is seen at no pin, and an assertion on it would have to reach inside
  the design, which the sign-off's bench rules forbid. With ``scan_en`` high the mutated
  gate follows its enable, but the lanes' scan outputs are 0 in the RTL, so that shows in
  the netlists alone, which the mutant check does not simulate. Only power shows this
  mutant.

Note that the specification gives ``test_mode`` as the input that makes every clock gate
transparent, while the lane clock gates of the RTL take ``scan_en`` on their test pin. In
scan capture (``test_mode`` high, ``scan_en`` low), a stopped lane therefore stays stopped.
This pass left both as they are.

Control seeds 1 to 30 on 3e59704
--------------------------------

Commit 84fb873 changed ``chk_granted`` in sre_window.sv so that an errored segment keeps
every sequence below its limit granted. We ran ``+test=control`` seeds 1 to 30 again on the
present RTL, which is the same at a100f46 and 3e59704, on 2026-12-24, once with the bench of
a100f46 and once with this pass's bench. Both were built with Verilator as the sign-off
builds the bench (``--binary --timing``, warnings not fatal), and run two or three at a
time::

  verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module larvikite_sre_tb -Mdir obj tb/models/fakeram7_64x256.sv \
    tb/models/ICGx1_ASAP7_75t_R.sv tb/models/DFFASRHQNx1_ASAP7_75t_R.sv \
    <the files and then the bench files of designs/larvikite_sre.json>
  obj/Vlarvikite_sre_tb +test=control +seed=N +period_ns=0.889

Every seed passes, so seeds 3, 7, 12, 19 and 21 no longer fail, and ``test_late_chunk``,
the last step of ``control``, passes in each. Each run ends at 20 or 21 us.

====  ======  =============
seed  result  failing check
====  ======  =============
1     pass    none
2     pass    none
3     pass    none
4     pass    none
5     pass    none
6     pass    none
7     pass    none
8     pass    none
9     pass    none
10    pass    none
11    pass    none
12    pass    none
13    pass    none
14    pass    none
15    pass    none
16    pass    none
17    pass    none
18    pass    none
19    pass    none
20    pass    none
21    pass    none
22    pass    none
23    pass    none
24    pass    none
25    pass    none
26    pass    none
27    pass    none
28    pass    none
29    pass    none
30    pass    none
====  ======  =============

No seed fails, so nothing goes to a pending list. The bench keeps none of its own
(``tb/pending``), and ``control`` seed 1 is the only control seed that the sign-off runs. The
four-state simulator was not run on these seeds.
