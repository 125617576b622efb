Neighbor link and window tracker rules
======================================

The neighbor link carries chunks from the upstream lane and credit messages
back to it. A credit message names a segment number, its generation and the
highest sequence that the upstream lane may now send. The lane reserves one
chunk slot for each sequence it grants, so the upstream lane can never send a
chunk that has nowhere to go. This text gives the rules that the Murphi models
in model/ made us fix, the window tracker pipeline that the RTL is to follow,
and each counterexample as a bench case. The models and their limits are
described in Protocol models, sections Checks and Not modeled.

Credits in normal operation
---------------------------

These rules are checked together in ``credit_link.m`` with two segment
numbers, three segments, two credits per segment, three slots and streams of
up to three chunks.

1. A segment opens when its first local header reaches the tracker, and only
   then does the lane grant credits for it. If the local header names a
   segment number whose previous generation is still open, local ingress
   holds it until that segment closes. A later use of a number also waits
   until 25 cycles after the ``eos`` of the previous use's neighbor stream
   arrived, so that none of its grants reaches the upstream lane inside that
   lane's 24-cycle window after the ``eos`` (below). The models leave this wait
   out; the lane's unit test ``reuse_grant`` covers it.
2. Each grant reserves one free slot for one sequence and sends one credit
   message with the new highest sequence. A segment holds at most its
   configured number of credits (reserved or filled slots) at a time.
3. Every chunk needs a credit, the empty stream's single flit included. That
   flit is sequence 0. It fills no slot, and its reservation goes back to the
   pool when it arrives.
4. When the last flit of the neighbor stream (``eos``) arrives, the lane stops
   granting for that segment and returns the slots it reserved for higher
   sequences.
5. The upstream lane keeps one credit limit per segment number. It applies a
   credit message only if the message's generation is that of the next
   segment it will send on that number, and it raises the limit only upward.
   It clears the limit when it sends the stream's ``eos``. A message that is
   repeated, late or of the other generation therefore does no harm.
6. Credit messages can be repeated and reordered among themselves. A
   credit-reset is never overtaken, and it never overtakes an older message.
   The credit path is an in-order pipeline, so this holds with no extra logic.
7. A chunk is accepted only if its segment is open in the same generation,
   its sequence is the next one expected and a slot is reserved for it.

The one-bit generation is enough because the credit path has a fixed latency
of a few cycles. A stale credit would have to outlive two reuses of its
segment number, which takes at least 32 segments on 16 numbers. The model
reuses each number once and does not explore this case.

Errors
------

A chunk with a bad header, or with no credit, is dropped whole. If its segment
is open, the segment enters the error state:

1. Its unfilled reservations return to the pool at once. Its filled slots are
   released by the merge, which discards them in order.
2. Every later chunk of the segment is discarded on arrival and takes no slot.
3. The lane grants the segment one chunk further for the chunk that was
   dropped and for each one discarded later, using no slot. The upstream lane
   then always holds a credit for its next chunk, or will once the chunks it
   has sent have arrived, so it finishes the stream one chunk at a time.
   Grants made since the segment's last credit message leave in one message,
   and the stream's ``eos`` cancels a grant that has not left yet.
4. When the segment is the merge's oldest, the merge discards what is left of
   both streams and the packer sends it downstream with ``err`` set.
5. The tracker entry goes once the merge has closed the segment and a chunk
   of the stream with ``eos`` has arrived to its last flit, kept, dropped or
   discarded, whatever sequence its header reads. The upstream lane sent the
   ``eos`` under a grant and its limit only grows, so it holds grants for the
   rest of the stream. Chunks that the ``eos`` overtook can still arrive, so
   the number keeps a mark with the stream's generation, and such a chunk is
   discarded without a count. The first chunk of the number's next stream, of
   the other generation, clears the mark. A segment that opens on a marked
   number has its grant sent again every 11 cycles until its first chunk
   arrives, because the upstream lane ignores grants of the new generation
   while it still sends the old stream. No sequence in a failed chunk's
   header takes part, since it may itself be wrong. ``credit_link.m`` lets the
   upstream lane
   send a stream's chunks in any order and a bad header carry any sequence,
   and checks that a chunk of an errored stream that finds no entry finds the
   mark (assertion "late chunk of an errored stream counted"). The runs
   ``credit_link_nomark``, ``credit_link_noresend`` and ``credit_link_count``
   show that the mark, the repeated grant and the release at the ``eos`` are
   each needed. A next use with the same generation, after a first-hop use of
   the number at this lane, is left out of the models (see below).

For example, with two credits a segment of five chunks has sequences 0 and 1
granted, chunk 0 is merged and sequence 2 granted for its slot, and chunk 1
arrives with a bad header. The segment fails and the lane grants sequence 3.
Chunks 2 and 3 are discarded and raise the grant to 4 and 5. Chunk 4 carries
``eos``, so the grant it would earn is never sent, and the entry is freed.

Stopping the credits instead leaves the upstream lane holding chunks that it
may not send, and nothing tells it to abandon them (case A below). Granting
only for the discarded chunks fails the same way when the chunk that failed
used the upstream lane's last credit (case F below).

A chunk whose segment number is not open, or is open in the other generation,
is dropped and no segment changes state. In correct operation this happens
only to chunks of a segment already in error, or before the quiet window
below has ended. The model treats any other uncredited chunk as a protocol
violation.

A header whose segment can't be read puts the lane in the link-error state.
The lane then discards every neighbor flit and grants nothing until software
flushes it. The flush does to the link what ``rst_n`` does, so both are
described once below.

Reset and flush
---------------

After ``rst_n`` or a flush every tracker entry and slot is free, and the
segments that were open are lost. The lane then:

1. sends a credit-reset as its first credit message. The upstream lane drops
   every credit and any partial chunk, and stops sending until new credit
   arrives.
2. discards every neighbor flit and grants no credit for a quiet window of W
   cycles after the credit-reset leaves the lane. After the window the first
   flit taken is one with ``sop``.

Software restarts the lost segments from the oldest one that had not closed,
with the same numbers and generations. The model shows that without the
quiet window a chunk sent before the reset can reach the tracker after the
restart (case C below). The window must cover the credit-reset's trip to the
upstream pins (at most 6 cycles), the time R that the upstream lane takes to
put its last flit on the link after the credit-reset reaches its pins, and
that flit's trip to the tracker (about 6 cycles through the west-edge
register, the repeater stage and ingress). So W = 12 + R. R must be bounded
by the interface specification, including flits already in the sender's
egress FIFO. The minimum length of ``rst_n`` does not cover this, because
``nbr_in_ready`` is low during reset and holds the upstream lane's flits back
until it ends.

Window tracker pipeline
-----------------------

The RTL follows this pipeline. It was checked cycle by cycle in
``window_pipe.m`` with two numbers, four segments, two credits and three
slots. Each tracker entry holds the state (idle, open, error), generation,
next sequence expected on the link, next sequence to merge, highest sequence
granted, the ``eos`` flag with the stream length, and one reservation way per
credit. Way ``seq mod credits`` holds the slot reserved for that sequence.

Ingress presents at most one tracker request per cycle: a header, or a
stream end, or both on a one-flit chunk.

==========  ==============  ===========================================================
cycle       unit            work
==========  ==============  ===========================================================
t           stage 1         read the entry of the request's segment, through the
                            bypass below. Check state open, generation, sequence equal
                            to the expected one and not above the granted one, and a
                            valid reservation way. Register the entry number, sequence,
                            ``eos``, empty flag, result and slot, and give the slot
                            to the reorder window for the data writes.
t+1         stage 2         write the entry. On a good chunk advance the expected
                            sequence and mark the slot filled (or free it for an empty
                            stream). On ``eos`` set the flag and length and free the
                            unfilled reservations. On a failed check of an open
                            segment enter the error state and free the unfilled
                            reservations.
r           merge           last read of a slot. The release (entry, slot, sequence)
                            is registered.
r+1         credit unit     clear the reservation way and advance the merged sequence.
                            Give the slot to its own segment if that segment still
                            takes credit, else to the oldest open segment that does,
                            else to the free list. Load the credit message into the
                            output register.
r+2         lane output     the credit message is at the lane's ``nbr_credit`` register
==========  ==============  ===========================================================

The bypasses and priorities are these:

1. Stage 1 takes the state, expected sequence, ``eos`` flag and reservation
   ways from stage 2 when stage 2 holds a request for the same entry. Well
   formed traffic puts the headers of one segment at least 16 cycles apart,
   so only a short chunk exercises the bypass. Without it a repeated header
   would be accepted and written over the slot that stage 2 is filling.
2. Stage 1 needs no bypass from the credit unit. A chunk can use a credit
   only after its message has left the lane, so its header reaches stage 1
   after the credit unit's write has landed. The way that the credit unit
   writes belongs to a sequence not yet granted, which no header in stage 1
   reads.
3. The credit unit reads the entry through stage 2's write of the same cycle.
   It must see a new ``eos`` or error state, or it grants a slot that is never
   used (case E below).
4. A released slot's credit has priority over every other grant. At most one
   credit message leaves per cycle. Grants from the free list (a newly opened
   segment, or slots freed by ``eos``) and the grants of an errored segment
   wait for a cycle with no release.
5. The free list is registered. A slot that stage 2 frees is granted from the
   next cycle on, so the credit unit and stage 2 never hand out one slot
   twice.
6. The merge keeps its own read sequence for the oldest open segment. The
   tracker's merged sequence follows one cycle later in the credit unit.
7. A segment closes in a cycle with no release pending and no request for
   it in stage 2, once ``eos`` is seen, every chunk is merged and it holds no
   slot. A segment opens only on an idle entry, so the open and close of one
   number never fall in the same cycle.

A released slot's credit is in the output register two cycles after the
slot's last read (cycles r and r+1). With the repeater stage and the
west-edge output register it reaches the pins within the six-cycle bound.

Where the RTL differs from the models
-------------------------------------

The lane RTL settled five points differently from the models as they were
first written, and the interface specification follows the RTL. The first
is now in both models and the second in the message model. The others were
not model-checked and are covered by the lane's unit tests
(``tests/unit/control``) and the top bench only.

1. An errored segment is granted one chunk further for each dropped or
   discarded chunk, instead of a single grant of sequence 4095 (section Errors
   above), and its entry goes as item 5 of Errors says. Both models follow the
   RTL here. The message model also checks that the upstream lane can always
   go on with an errored stream. ``make model`` with four threads gave:

   ===========================  =====================================  =========  =======
   run                          rule                                   states     seconds
   ===========================  =====================================  =========  =======
   credit_link                  per-chunk grants, entry freed at the   4,795,785  174.8
                                ``eos``, mark and repeated grant
   credit_link_nofailgrant      no grant for the chunk that failed     277        0.0
   credit_link_nomark           no mark on the number                  10,379     0.4
   credit_link_noresend         no repeated grant                      502,369    40.3
   credit_link_count            entry kept by the count of chunks      12,978     0.4
                                owed, no mark, no repeated grant
   credit_link_countmark        the count with mark and repeated       3,282      0.2
                                grant
   credit_link_countsent        the count, with no wrong sequence      488,872    18.3
   window_pipe                  per-chunk grants in the credit unit    42,464     7.9
   ===========================  =====================================  =========  =======

   ``credit_link``, ``credit_link_countsent`` and ``window_pipe`` found no
   error. ``credit_link_nofailgrant`` gives case F below,
   ``credit_link_nomark`` and ``credit_link_count`` a late chunk that finds
   neither entry nor mark, ``credit_link_noresend`` a next use that hangs
   because its grants reached the upstream lane inside the old stream, and
   ``credit_link_countmark`` an entry that never goes because the ``eos``
   header read a wrong sequence. In the RTL, the tracker counts a dropped or
   discarded chunk while its entry is open in the chunk's generation and
   before the stream's ``eos``, and a header that cuts a kept chunk of the
   same segment counts twice in one cycle, once for each chunk. The stream's
   ``eos`` clears a pending grant when its flit arrives.
2. Chunks of one segment are accepted in any order within the granted window,
   since each reservation way is indexed by sequence. The message model's
   upstream lane sends them in any order that its limit allows, the pipeline
   model's in order.
3. The tracker reads, checks and writes an entry in one cycle after the
   ingress register, so back-to-back headers of one segment (case D) need no
   bypass. The credit unit still reads through that write.
4. The quiet window runs from the end of the reset or flush, and the ingress
   discards what it takes up to 37 edges after the credit reset leaves the
   lane: 36 cycles at the lane's ports, 32 at the top's pins on lanes 2, 3, 6
   and 7 and 34 on the others, since the top's west-edge register and repeater
   stage each take a cycle each way. A flit without ``sop`` after the window
   puts the lane in link error.
5. A next use of a marked number with the mark's generation, which follows a
   first-hop use of the number at this lane, opens only once the errored
   entry's count of expected chunks has run out, since its chunks can't be
   told from late ones. The count rests on the headers of the errored stream
   (interface specification, Errors). The models never reuse a number with
   the same generation. The lane's unit cases ``early_eos_same_gen`` and
   ``error_before_eos_same_gen`` cover it with true headers.

The tracker's unit test also found a case that the models leave out: when a
use of a segment number in between is a first-hop segment at this lane, the
neighbor sees two consecutive streams on that number with the same generation,
and a grant sent before the lane saw the first stream's ``eos`` can reach the
neighbor after it and be applied to the next stream. The interface
specification therefore has the neighbor ignore grants for a number during 24
cycles after it sends that number's ``eos``.

Bench cases from the counterexamples
------------------------------------

Each case below is a counterexample that a model found with the rule
switched off. The bench runs it against the RTL with the rule in place.

A. Errored segment with its credits stopped (``credit_link_stop``).
   Inputs: a segment whose neighbor stream has six chunks, credits per
   segment 2, the header of chunk 3 corrupted, then two good segments.
   With credits stopped the upstream lane sends its last credited chunk,
   waits for credit for the next sequence forever and never reaches the next
   segment. Expected: after the drop the lane grants the segment one
   sequence further for chunk 3 and one more for chunk 4, using no slot. It
   discards chunks 4 and 5 without counting them or using a slot, closes the
   segment downstream with ``err``, frees its entry once chunk 5's ``eos``
   has arrived, and merges both later segments normally. The same case with
   ``eos`` on the corrupted chunk itself must also close. The model's trace
   is the two-chunk stream of case F, since the stopped credits and the
   missing grant fail at the same point.

B. Credit outliving its segment (``credit_link_nogen``, Larvikite-SRE design
   review, R3). Inputs: more than 16 segments so that numbers wrap. One use
   of a number (5, say) is an empty stream, and the lane grants sequences 0
   and 1 for it before the empty flit arrives. The bench's neighbor model
   holds the credit message for sequence 1 back until the next use of
   number 5 has started on the neighbor side. Without the generation the
   neighbor applies it to the new segment and sends chunks that have no slot.
   Expected: every credit message carries the generation of the segment that
   it was granted for, the neighbor model ignores the late one, the lane drops
   nothing and every segment closes.

C. Chunk from before a reset (``credit_link_noquiet``). Inputs: the neighbor
   model has sent a chunk (an empty stream in the model's trace) that is
   still on the link when ``rst_n`` is asserted for its minimum length, and
   software restarts the same segment with the same number and generation as
   soon as reset ends. Without the quiet window that chunk reaches the
   tracker and is taken as the restarted segment's data, or puts it in error.
   Expected: the credit-reset is the first credit message after reset, no
   flit that arrives within W cycles of it is written into the window, and
   the restarted segment merges only the data sent after the credit-reset.

D. Back-to-back requests to one entry (``window_pipe_noheaderbypass``).
   Inputs: two one-flit chunks of one segment (sequence 0 then 1, both
   credited) whose headers reach the tracker in consecutive cycles, and in a
   second run a one-flit chunk followed in the next cycle by a header that
   repeats its sequence. Without the bypass stage 1 reads the old expected
   sequence, so it rejects the second chunk and errors a good segment, and
   it accepts the repeated header into the slot just filled. Expected: the
   second chunk is accepted into its own slot, and the repeated header is
   dropped and puts the segment in error. The first run is the model's
   trace; the second follows from the same stale read.

E. Release meeting ``eos`` (``window_pipe_nocreditbypass``). Inputs: a
   segment whose neighbor stream has two chunks, with the merge's last read
   of chunk 0 in the same cycle as chunk 1's ``eos`` request enters stage 1.
   Without the bypass the credit unit reads the entry before ``eos`` is
   written, grants the released slot for sequence 2, and that reservation is
   never filled or freed, so the segment never closes. The same happens with
   a bad header in place of ``eos``. Expected: no credit message names the
   segment after its ``eos`` reaches stage 2, and all 16 slots are free once
   the segment closes. The bench sweeps the gap between the last read and the
   ``eos`` request over 0 to 3 cycles, with and without a bad header.

F. Failed chunk that used the last credit (``credit_link_nofailgrant``).
   Inputs: ``CONFIG.credits`` = 1, a segment whose neighbor stream has two
   chunks, then a later use of the same segment number. Chunk 0's first flit
   fails a check (``pairs`` = 5, say), so the chunk is dropped. The bench's
   neighbor model sends chunk 0 in the cycle after the grant of sequence 0
   reaches it and chunk 1 in the cycle after the grant of sequence 1 does.
   If the lane grants only for discarded chunks, the neighbor model holds
   chunk 1 with no credit and nothing arrives to earn one. Expected:
   ``NBR_DROPS`` rises by one, the lane's next credit message for the segment
   names sequence 1 and no slot is taken for it, chunk 1 is discarded without
   a count, the segment leaves downstream as a stream with ``err``, and the
   later use of the number opens and merges normally once chunk 1's ``eos``
   has arrived. All 16 slots are free at the end. A second run uses two
   credits, a three-chunk stream and a bad chunk 1. The segment is not the
   merge's oldest, and the local stream of the segment ahead of it is held
   back, so chunk 0's slot is not freed before chunk 1 arrives. It must end
   the same way, with the grant naming sequence 2. The interface specification bounds no errored grant's
   latency, so the bench checks only that the grant comes.
