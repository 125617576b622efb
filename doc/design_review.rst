=============
Design review
=============

The plan and the requirements were reviewed before design work by reviewers who had no
part in the plan, and a second set of cases came from a later reading of both. Each row
gives the failing case, its severity, the fix or the reason for none, and the bench run
(``+test=NAME`` of the top bench), model or flow run that covers it. Where that run does
not pass yet, the row says so and the miss is listed in ``tb/pending`` or
``signoff/pending``.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A separate header flit per 16 data flits makes a 64-pair chunk 17 link cycles. With
       disjoint keys or a first-hop segment the lane is held to 64/17 = 3.76 pairs per
       cycle, 0.941 of 4, below the 0.97 goal.
     - high
     - The header rides on the sideband of a chunk's first flit; a chunk is at most 16 flits.
     - ``workload`` (disjoint keys and first-hop segments, grant held high) prints
       ``lane_pairs_per_cycle``; the goal is checked by the sign-off's goals.
   * - R2
     - An output header carrying the pair count and last flag needs the whole chunk merged
       first, so a whole-chunk buffer (about 8,000 cells).
     - medium
     - Pair count and end of stream ride on the last flit (``pairs``, ``eop``, ``eos``); the
       packer needs one flit of lookahead.
     - ``streams``: tails with 10 and 40 matches, sideband checked, no gap in ``egr_valid``
       inside a chunk.
   * - R3
     - Credits outlive their segment: when a segment number is reused the neighbor holds
       stale credits, chunks are dropped and the merge waits forever.
     - high
     - Credit messages are absolute (segment, generation, highest sequence); the
       generation toggles on reuse; no grants after the last flit; unused slots return.
     - Credit-link model (two numbers, two credits, three-chunk streams, reuse, with and
       without the generation bit); ``streams`` wraps segment numbers past 16.
   * - R4
     - An empty stream can't be encoded, so an empty local contribution never opens its
       segment and an empty neighbor stream never closes it.
     - high
     - One stream per segment per hop; an empty stream is one flit with ``sop``, ``eop``,
       ``eos`` and ``pairs`` = 0 and takes no slot; both inputs empty give an empty output.
     - ``streams``: empty local stream on one segment, empty neighbor stream on another.
   * - R5
     - A dropped chunk leaves the merge waiting for a sequence that never comes; a core
       reset alone leaves the neighbor holding old credits.
     - high
     - Segment error state; link-error state cleared by a flush; credit reset after
       ``rst_n``; segments open at the reset are lost.
     - ``errors`` (corrupt chunk 3 of 6, then two good segments); ``resets`` (``rst_n`` in
       mid-chunk with credits held); both as actions in the credit-link model.
   * - R6
     - A lane stopped while its egress credits are out loses the returned credits; a
       first flit to a sleeping lane reaches its pins before its clock restarts.
     - high
     - Stop only when quiet; returning credits wake the lane; the top sends into a lane
       only while its running bit is set.
     - ``power``: grant held low for twice the idle time, then a second segment; single
       flits to sleeping lanes 0 and 3.
   * - R7
     - The top's registers come to 20,000 to 29,000 flops, well over the 20,000-cell
       estimate, and a four-deep egress FIFO on a ten-cycle loop runs far lanes at 0.4.
     - high
     - One register per lane port; credit-counted ``loc_in_ready``; egress FIFOs as deep as
       their loop; stages load only on valid; the first synthesis corrects the estimate.
     - Cell count of the top's first synthesis in the run table; ``workload`` measures lane
       0's egress rate with the grant held high.
   * - R8
     - The IR limit applied at the workload's own power misses the required load, every
       bank accessed each cycle (96 mW of SRAM against about 35 mW).
     - medium
     - Full load counts every SRAM at 2.0 mW; sign-off adds 2.0 mW per SRAM; the project's
       IR map builds the exact 1.25 times load; 2.0% top and 0.4% lane.
     - IR runs of the lane and the top before detailed routing; the IR map script.
   * - R9
     - A write buffer that drains in order locks into step with the merge's reads and
       stalls the link on about 43% of cycles.
     - medium
     - Drain every entry whose bank is free this cycle.
     - Reorder unit test with a read every other cycle while a chunk arrives at full rate.
   * - R10
     - ``rst_n`` falling mid-cycle leaves ``nbr_in_ready`` high until the next edge, so a
       flit transfers into logic that is resetting.
     - medium
     - Handshake outputs are forced low by the raw reset as well as cleared. Across a
       977 um die the raw reset reaches the west, south and east pins in up to about
       790 ps, so the constraints bound that path to one clock period: a reset that falls
       just before an edge can still let the transfer at the next edge through. This
       part stays open.
     - ``resets``: each reset asserted mid-cycle with valid high; no transfer in that
       cycle (RTL, zero delay). The placed top meets the one-period bound with 101 ps to
       spare.
   * - R11
     - Polling lane status over the register port wakes every lane about every 280
       cycles, so no lane clock stops while idle.
     - medium
     - Lane status and counters are mirrored in the top; reads never wake a lane.
     - ``idle``: every status register polled, lane clocks stopped, idle power ratio.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A one-flit segment followed by silence: the segment closes while its result is
       still in the adder and packer, every quiet condition holds, the clock stops and the
       result never leaves.
     - high
     - The lane's ``pwr_busy`` covers ingress, tracker, prefetch, merge, adder, packer,
       pending credit messages, status pushes and write acknowledges; the top stops a
       lane only while it is low.
     - ``power``: single short segments followed by silence.
   * - S2
     - An errored segment whose credits stop blocks the upstream lane, which still holds
       chunks of that segment and works in order, so it never reaches the next segment.
     - high
     - An errored segment keeps being granted one chunk further per discarded chunk, its
       chunks are discarded on arrival without a slot, and its entry stays until its
       neighbor ``eos`` arrives.
     - Credit-link model, both rules; ``errors``: a long segment damaged early keeps
       sending to its end.
   * - S3
     - Nothing makes the egress obey the next hop's credits: a switch that grants whenever
       its output is free sends an uncredited chunk.
     - high
     - The interface specification makes the switch grant a ``sop`` flit only when the
       next hop's credits cover it; the engine's egress offers its header on
       ``egr_side`` before the grant, so the switch can check it.
     - The bench's egress model enforces next-hop credits in every run.
   * - S4
     - Port budgets leave out the clock insertion delay, which the clock plan makes large.
     - medium
     - Budgets count from the mean clock arrival at the block's registers; the block's
       timing views carry the insertion delay, which the chip's clock tree absorbs; port
       registers sit within 30 ps of the mean at every corner.
     - Sign-off timing (``sdc``, ``clocks`` and ``slack`` at both corners) of the routed top.

Found during design
===================

These cases came up in unit tests and the bench after the reviews, and changed the
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - A segment number whose use in between was a first-hop segment at this lane reaches
       the neighbor twice in a row with the same generation; a grant sent before the lane
       saw the first stream's ``eos`` is applied to the second stream and a good segment
       is put in error.
     - high
     - The neighbor ignores grants for a number during 24 cycles after it sends that
       number's ``eos``; the bench's neighbor model does so.
     - Tracker unit test (``tests/unit/control``, reuse across a first-hop use); bench
       ``streams``.
   * - D2
     - A flush while a result chunk is under way leaves the switch port that carries it
       locked, waiting for an ``eop`` that never comes.
     - high
     - The packer ends that chunk with one flit carrying ``eop``, ``eos`` and ``err``.
     - Merge path unit test, flush mode.
   * - D3
     - The egress FIFOs, sized for a four-edge loop, held a lane to three flits in seven
       cycles, 0.86 of its rate.
     - medium
     - The loop counts the lane's credit input register, its packer's hold and the
       east-edge arrival flag (seven and nine edges).
     - ``workload``: ``lane_pairs_per_cycle`` 1.998 at merge width 2.
   * - D4
     - A stream of 4,096 chunks: the grant of sequence 4,095 wraps the tracker's 12-bit
       grant limit to 0, and every later chunk of a good segment is refused and the
       segment put in error.
     - low
     - The interface specification bounds every stream to 4,095 chunks, and so a
       segment's keys over the ring to 262,080. Even then the grants ran ahead of a
       4,095-chunk stream to 4,095 and 0, and its last chunk was dropped: the tracker's
       limit now stops at 4,095, so no grant names a sequence above 4,094.
     - Lane unit test ``longest_stream`` (4,095 chunks at 16 credits, once with the last
       chunk held back until the rest are merged).
   * - D5
     - In the top's egress, one register chose each port's lane for all 281 flit bits, and
       the mux gates it drove spread over the port's pins; the placed top missed the
       clock by 136 ps on that path.
     - medium
     - Each 36-bit slice of a port's flit mux has its own copy of the pick registers.
     - Top bench (all runs) for function; the top's layout runs for timing.
   * - D6
     - After ``rst_n`` or a flush the lane counted its quiet window from its own credit
       output, and the top's west-edge register and repeater stage took up to four of
       its cycles, so a legal late flit at the pins put a far lane in link error.
     - medium
     - The lane's window is 36 cycles at its ports, 32 at the pins of the far lanes.
     - Top bench ``resets``: one stray flit per lane 20 to 32 cycles after the credit
       reset, after ``rst_n`` and after a flush.
   * - D7
     - A reused segment number opened at once, and its only initial grant could reach
       the neighbor inside the 24 cycles in which it ignores that number's grants; the
       lane then waited forever.
     - high
     - A number is opened again only 25 cycles after its previous stream's ``eos``.
     - Lane unit test ``reuse_grant``.
   * - D8
     - A BIST start taken with a local first header in the ingress register ran with the
       segment open and wrote over the staged chunk.
     - high
     - The idle test sees the ingress register, and both links drop chunks from the
       cycle in which the start is taken.
     - Lane unit test ``bist_header``; top bench ``regport_bist`` (header 3 to 10 cycles
       after ``reg_req``).
   * - D9
     - An errored segment's entry must not go for good while its neighbor may still send
       the stream. Freed at an ``eos`` that overtook earlier chunks, it let a late chunk be
       counted, and the next use of the number hung because its only grant reached the
       neighbor while the neighbor still sent the old stream. A count of the chunks owed,
       checked against the sequences in failed chunks' headers, kept the entry for good when
       a wrong sequence looked like a held chunk, and freed it early after a copy of a
       merged chunk or an ``eos`` with a wrong sequence.
     - high
     - The entry goes at the stream's ``eos`` once the merge has closed the segment. A mark
       on the number discards the stream's late chunks without a count until the neighbor's
       next stream of the number arrives, and a segment that opens on a marked number has
       its grant repeated until its first chunk arrives. Only a next use with the same
       generation (a first-hop use in between) waits for the count of expected chunks,
       which still rests on the headers.
     - Lane unit tests ``early_eos``, ``early_eos_same_gen``,
       ``error_before_eos_same_gen``, ``seq_above_window``, ``copy_after_window``,
       ``eos_wrong_seq``, ``repeat_held``, ``eos_bad_pairs``, ``discard_wrong_seq`` and
       ``cut_discard``; ``late_reuse`` (every lane, errored streams whose late chunks arrive
       after the entry has gone, with reuse in both generations); the credit-link model with
       chunks sent in any order and wrong sequences (runs ``credit_link``,
       ``credit_link_nomark`` and ``credit_link_noresend``).
   * - D10
     - The shift constraints timed chain 23's scan pins on ``clk``, so with the false hold
       paths between the clocks their hold checks in shift were empty.
     - medium
     - Both pins on ``reg_clk`` in shift, as in function.
     - ``make check-scan-timing`` (every scan pin has a hold path on its chain's clock).
