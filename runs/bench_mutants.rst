==========================
Bench mutants and coverage
==========================

The second pass of the bench aimed new runs at the surviving mutants of both levels. The
figures come from whole function runs of the sign-off (``--only bench,coverage,mutants``) on
the RTL of commit 16b2880 and the bench of the commit that added the ``control`` run, with
``+test=streams +seed=17`` in place of ``+test=hop_error``, since the mutant check needs every
run to pass and ``hop_error`` fails on that RTL.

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
     - 19 of 30 (63.3%); 17 of 30 in sre_lane_full
     - 24 of 30 (80.0%), bar 85%
   * - sre_lane
     - mutants, control
     - 12 of 20 (60%); 11 of 20 in sre_lane_full
     - 14 of 20 (70%), bar 70%, passes
   * - sre_lane
     - branches
     - 97.65%; 86.0% in sre_lane_full
     - 98.66% (588 of 596)
   * - sre_lane
     - lines
     - 98.85%; 90.5% in sre_lane_full
     - 99.77% (1299 of 1302)
   * - larvikite_sre
     - mutants, all
     - 22 of 30 (73.3%)
     - 24 of 30 (80.0%), bar 85%
   * - larvikite_sre
     - mutants, control
     - 10 of 20 (50%)
     - 10 of 20 (50%), bar 70%
   * - larvikite_sre
     - branches
     - 97.68% (800 of 819)
     - 98.41% (806 of 819)
   * - larvikite_sre
     - lines
     - 98.88% (1758 of 1778)
     - 99.55% (1770 of 1778)

"Before" is the bench with its first eleven runs; "after" is the twelve-run list above. The
lane's first whole sign-off run (run L8) judged the bench with the workload run alone, which is
where its 86.0% of branches and 17 of 30 mutants came from; with all eleven runs the lane's
coverage already passed.

Lane survivors after this pass, with reasons
--------------------------------------------

Observable, but only as timing that the specification leaves free:

- 5, sre_staging.sv:179, address compare of ``flit_held`` stuck at 1. A local read waits one cycle
  whenever buffer entry 0 holds any flit of the same bank; the entry drains in that cycle, so only
  the local read timing changes. The workload's throughput goal (now a failing check, 0.97 of the
  merge width) is not touched because the staging buffer is rarely full in that run.
- 27, sre_lane_csr.sv:163, one bit of the wrap-around pick of the push arbiter. When the only
  marked word is below the turn, the arbiter pushes the next word up first and the marked one a
  cycle later. The mirror still gets correct words within the 16 cycles that the specification
  allows.

Not observable under the specification:

- 17, staging ``place_count`` reset address bit 1. The reset loop writes every place, so a permuted
  constant address still clears all eight.
- 23, sre_lane_csr.sv:100, ``config_credits > 16`` becomes ``> 20``. A segment's window is also bounded
  by the 16 slots (grants are only made against free slots, and a regrant only replaces a freed slot),
  so credits of 17 to 20 grant exactly what 16 grants. The control run writes 18 and checks the
  grants of a 20-chunk stream; it passes with the mutant, as expected.
- 94, sre_merge_add.sv:166, flush clear of ``dly_err``. ``dly_err[k]`` is read only together with
  ``dly_valid[k]``, which the flush does clear, and every valid entry carries its own error bit from
  stage 0.
- 111, sre_bist.sv:100, reset condition of ``bist_read`` stuck true. BIST then writes but never reads
  back, so it can never find a fault. That shows only with a failing SRAM, and no input makes one
  fail: the SRAM model has no faults and the bench may not reach inside the design.
- 98, sre_bist.sv:40, ``element == LAST_ELEMENT`` in ``element_single``. The last March element (up
  r0) gains a write of 0 after each read, into words that already hold 0. BIST takes 64 cycles longer
  and reports the same result; the specification gives no BIST duration.

Not yet answered (tests exist but do not reach them):

- 15, sre_window.sv:342, ``ev_abort[15]`` in ``abort_inc``. The control run aborts a chunk of segment
  15 on lane 2 with one credit, which should leave the neighbor without a grant for its next chunk
  under this mutant, but the trace shows the same grants with and without it (seq 2 granted 7
  cycles after the bad flit); the extra grant comes from a path not identified yet.
- 18, sre_window.sv:338, ``!err_next`` in ``shrink``. The early-eos case of the control run (lane 0 and
  5, credits 12, ``eos`` chunk first) was written for it, yet the later segments still get twelve and
  one grants with the mutant.
- 101, sre_window.sv:424, ``hdr_limit_two``. Needs a header error and an abort of the same segment in
  one cycle, which happens only for a chunk cut by the next ``sop``; the specification does not define
  that case, so the bench does not send it.
- 102 and 108, reorder buffer entry 1 (reset value of ``buf_bank``, bank compare of entry 1's drain).
  Entry 1 is now reached (one- and two-flit chunks; sre_reorder.sv:169 and :176 are covered) but the
  mutants still pass.

Top survivors
-------------

Top mutants sit in one lane instance each (u_laneN), so a check on lane 0 does not cover lane 5.
The control run therefore runs the grant checks on lanes 0 and 5, aborts a chunk on lanes 2, 3, 4,
6 and 7, runs BIST on lanes 3, 4, 6 and 7 with BIST_FAIL compared, and refuses BIST on each of them
while a segment is open. Of the survivors of b2_top_mut this killed 15 (inverted BIST compare of
lane 6 bank 1, now a wrong BIST_FAIL) and 20 (``lane_idle`` of lane 4, now a BIST that is not
refused). Left in b2_top_final:

- 19, clock gate test pin of lane 3, and 21, ``test_mode`` of the core reset synchronizer. Both act
  only with ``test_mode`` high, which the function holds at 0. With 19 the lane's clock never stops,
  which only power shows (POWER_STATUS reports the controller's running bit).
- 4 (lane 5 staging drain) and 99 (lane 0 reorder ``rd_ready``): a buffered write or a read waits a
  cycle longer; timing only, as lane survivor 5.
- 96 (lane 7 ``abort_seg`` compare), 100 (lane 2 slot release on an abort), 110 (lane 4 error state
  not held), and lane survivor 15: every lane now sees an aborted chunk and checks its counters and
  result, and these still pass. An abort evidently also reaches the merge and the slot table by a
  second path (the chunk's slot is never marked complete, and later chunks are discarded on their
  headers), so one broken path alone does not change the pins. Not analysed further in this pass.
- 23, 24, 97 (lane 5 window: scan block, reservation at open, regrant with an accept in the same
  cycle), 98 (lane 0 ``hdr_inc`` of a first-hop segment), 25, 105, 109 (slot write tags and pending
  bits of lanes 6, 3 and 2), 101 (lane 4 merge error stage under hold) and 103 (lane 1 SRAM enable
  in BIST, power only). 98 needs a neighbor chunk for an open first-hop segment, which is exactly
  the ``hop_error`` run; it cannot count while that run fails on the present RTL.

Both top bars are still missed (all 80% against 85%, control 50% against 70%).

Coverage
--------

No [[coverage.exclude]] is needed at either level. The lane's remaining branches are listed in
the coverage check's list of uncovered points (8 items: counter saturation at 16 in both
ingress paths, local ``body_bad``, CSR push wrap and ack saturation, the BIST_FAIL word's case, the
merge's clamp of ``pairs`` above 4, and a header error with an abort in one cycle).

