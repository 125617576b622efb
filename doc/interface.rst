=====================================
Larvikite-SRE interface specification
=====================================

Larvikite-SRE reduces sparse vectors around a ring. Each of its eight lanes takes the
neighbor's partial sum of one ring segment and the local contribution to the same
segment, both as key-sorted streams of (key, value) pairs, merges them, adds the values
of equal keys in FP32 and sends the sorted result to the next hop through the egress
crossbar. This document gives what is seen at the ports and registers of the top level
``larvikite_sre`` and of the lane partition ``sre_lane``, fully enough to verify from.
The plan (Larvikite-SRE design plan) gives the structure, floorplan and clocking.

Conventions
===========

Every port is synchronous to ``clk`` unless its table says otherwise. A transfer on a
valid/ready link happens at a rising edge of ``clk`` where both are high. Buses that carry
one field per lane or per switch port are packed with lane (or port) 0 in the lowest bits:
lane ``l`` of ``nbr_in_data`` is ``nbr_in_data[256*l+255:256*l]``.

Flits
=====

A flit is 256 bits of payload and a 25-bit sideband. The payload holds four pairs. Pair
``i`` is ``data[64*i+63:64*i]``, with its key in the low 32 bits (unsigned) and its value,
an IEEE 754 binary32 number, in the high 32 bits. Pair 0 comes first in key order.

.. list-table:: Sideband (``side``)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - ``sop``
     - first flit of a chunk; ``seg``, ``gen``, ``seq``, ``first_hop`` are valid only here
   * - 4:1
     - ``seg``
     - segment number, 0 to 15
   * - 5
     - ``gen``
     - generation of the segment number, toggled by the sender each time the number is reused
   * - 17:6
     - ``seq``
     - chunk sequence within the segment's stream, from 0
   * - 18
     - ``first_hop``
     - the segment has no neighbor stream (local header only)
   * - 19
     - ``err``
     - the segment was abandoned upstream; valid on the stream's last flit
   * - 20
     - ``eop``
     - last flit of the chunk
   * - 21
     - ``eos``
     - last flit of the segment's stream (``eop`` is then set too)
   * - 24:22
     - ``pairs``
     - valid pairs in this flit, 0 to 4, always the low pairs; below 4 only on the stream's last flit

A chunk is 1 to 16 flits, at most 64 pairs, and carries its header on the sideband of its
first flit. Keys rise strictly within a stream, across chunk boundaries too. Every hop
sends exactly one stream per segment. An empty stream is one flit with ``sop``, ``eop`` and
``eos`` set and ``pairs`` = 0. Pairs beyond ``pairs`` carry no meaning and are not checked.

A stream is at most 4,095 chunks (``seq`` 0 to 4,094), and no grant names a sequence
above 4,094, so a stream of 4,095 chunks merges whole. Each hop's stream holds the union of the keys that have reached
it, so software must keep the keys of a segment, over the whole ring, within 262,080
(4,095 chunks of 64 pairs).

Example: a stream of 70 pairs is two chunks. Chunk 0 (``seq`` = 0) is 16 full flits with
``eop`` on the last. Chunk 1 (``seq`` = 1) is two flits: the first with ``sop`` and
``pairs`` = 4, the second with ``eop``, ``eos`` and ``pairs`` = 2.

Top-level ports
===============

.. list-table:: Clocks, resets and test (north edge)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.125 GHz (0.889 ns)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``reg_clk``
     - in
     - 1
     - register port clock, up to 250 MHz, asynchronous to ``clk``; it may stop while no
       access is in flight, and runs for the four cycles of each ``reg_rst_n``
   * - ``reg_rst_n``
     - in
     - 1
     - register port reset, active low, asynchronous assertion
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in function
   * - ``test_mode``
     - in
     - 1
     - 1 in scan test: the reset synchronizers are bypassed. The clock gates take ``scan_en``
       on their test pin, so they are transparent while ``scan_en`` is 1 and follow their
       enables in capture
   * - ``scan_in``
     - in
     - 24
     - scan chain inputs
   * - ``scan_out``
     - out
     - 24
     - scan chain outputs; 0 while ``scan_en`` is 0 is not promised

.. list-table:: Neighbor ingress and credit return, per lane (west edge)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``nbr_in_valid``
     - in
     - 8
     - a neighbor flit for lane ``l``
   * - ``nbr_in_data``
     - in
     - 8 x 256
     - its payload
   * - ``nbr_in_side``
     - in
     - 8 x 25
     - its sideband
   * - ``nbr_in_ready``
     - out
     - 8
     - lane ``l`` takes a flit at this edge; driven from a register, low in reset
   * - ``nbr_credit_valid``
     - out
     - 8
     - a credit message for the neighbor of lane ``l``; the neighbor always takes it
   * - ``nbr_credit_reset``
     - out
     - 8
     - the message is a credit reset; the fields below are then 0
   * - ``nbr_credit_seg``
     - out
     - 8 x 4
     - segment of a grant
   * - ``nbr_credit_gen``
     - out
     - 8
     - its generation
   * - ``nbr_credit_seq``
     - out
     - 8 x 12
     - highest chunk sequence that the neighbor may now send for that segment

.. list-table:: Local ingress, per lane (south edge)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``loc_in_valid``
     - in
     - 8
     - a local flit for lane ``l``
   * - ``loc_in_data``
     - in
     - 8 x 256
     - its payload
   * - ``loc_in_side``
     - in
     - 8 x 25
     - its sideband
   * - ``loc_in_ready``
     - out
     - 8
     - lane ``l`` takes a flit at this edge; driven from a register, low in reset

.. list-table:: Switch egress, per switch port (east edge)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``egr_valid``
     - out
     - 8
     - port ``p`` offers a result flit; from a register
   * - ``egr_data``
     - out
     - 8 x 256
     - its payload; from a register
   * - ``egr_side``
     - out
     - 8 x 25
     - its sideband; from a register
   * - ``egr_lane``
     - out
     - 8 x 3
     - the lane that made the flit; from a register
   * - ``egr_grant``
     - in
     - 8
     - the switch takes port ``p``'s flit at this edge; the port register then loads its next flit

.. list-table:: Register port (north edge), synchronous to ``reg_clk``
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``reg_req``
     - in
     - 1
     - request, held until ``reg_ack`` is seen high
   * - ``reg_we``
     - in
     - 1
     - 1 for a write; held with ``reg_req``
   * - ``reg_addr``
     - in
     - 12
     - word address; held with ``reg_req``
   * - ``reg_wdata``
     - in
     - 32
     - write data; held with ``reg_req``
   * - ``reg_ack``
     - out
     - 1
     - acknowledge; from a register, low in reset
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is high; from a register

Links
=====

Neighbor and local ingress
--------------------------

Both are valid/ready links of flits. ``nbr_in_ready`` and ``loc_in_ready`` come from
registers, so a sender sees ready one cycle after the engine decides it. The local link
carries the lane's own contribution, one stream per segment, segments in the order the
lane will merge them. The neighbor link carries the previous hop's result streams
in the order in which this lane merges the segments. The reorder window holds a segment's
chunks that arrive out of order and the chunks of the next segments that run ahead within
their credits. Within the granted window the chunks of one segment may arrive in any
order, and the flits of one chunk are contiguous.

Credit messages
---------------

A grant names a segment, its generation and the highest sequence that the neighbor may
now send. It is absolute, so a repeated or late grant does no harm: the neighbor keeps
for each segment the highest limit received for the current generation and ignores a
grant for the other generation. It also ignores every grant for a segment number during
24 cycles after it sends the ``eos`` of a stream of that number, because grants that the
lane sent before it saw that ``eos`` may still be on their way. This matters when the
number's next stream on the link has the same generation, which happens when a use of
the number in between was a first-hop segment at this lane. A credit reset ends every
such window, since it cancels every grant sent before it. The 24 cycles cover the
engine's own credit path (six cycles), the ``eos`` flit's trip to the tracker and up to
eight cycles of link delay each way. The neighbor sends a chunk of segment ``s`` with
sequence ``q`` only while its limit for ``s`` is at least ``q``.

A credit reset tells the neighbor to drop every credit of this lane and to abandon any
chunk that it has started toward it. Each lane sends one after ``rst_n`` ends and after a
flush, before any new grant. A grant that the lane chose in the cycle in which it takes
the flush write can still leave ahead of the credit reset, up to two cycles after that
edge. The credit reset cancels it. The neighbor must put no flit toward the lane on the link later
than 16 cycles after the credit reset reaches its pins. With eight cycles of link delay
each way, the last such flit is at the engine's pins 32 cycles after the credit reset was
on them. From the end of the reset or the flush the lane discards every neighbor flit,
counting nothing and entering no error state, and grants nothing, up to and including a
flit presented at the pins 32 cycles after the cycle in which the credit reset is on
``nbr_credit_*`` (34 cycles on lanes 0, 1, 4 and 5). The tail of a chunk cut by the reset,
or a chunk sent before it, can therefore never be taken for one of a restarted segment.
After that window the first flit it takes must have ``sop``. While the window runs after a
flush, neighbor flits are discarded without a count even if a BIST started by the same
write is running.

Egress
------

``egr_valid[p]``, ``egr_data``, ``egr_side`` and ``egr_lane`` come from the port's output
register. At an edge where ``egr_valid[p]`` and ``egr_grant[p]`` are both high the flit
leaves, and the register loads the port's next flit or goes invalid. ``egr_grant`` with
``egr_valid`` low does nothing. The switch may hold the grant low for any time. It grants
a flit with ``sop`` set only when the next hop's credits cover that chunk's segment,
generation and sequence, since the engine has no view of the next hop's credits.

Each lane's result flits go to the switch port named by its next-hop register. Chunks
are atomic on a port: once a port has sent a chunk's first flit, it sends only that
chunk's flits until its ``eop``. Between chunks a port serves the lanes that point at it
in round-robin order. The order of chunks from different lanes on one port is free;
the chunks of one lane leave in order. A port carries one chunk at a time at the rate at
which its lane makes it (about one flit every two cycles at ``MERGE_WIDTH`` 2), so lanes
that share a port share that rate. A write of ``NEXT_HOP`` applies from each lane's first
chunk that no port has begun or picked, so chunks stay whole and each lane's chunks leave
in order.

Lane operation
==============

Segments
--------

A lane merges one segment at a time, in the order of first headers on its local link.
A segment opens when its first local header (``seq`` = 0) reaches the lane, and closes
when both streams' last flits have been merged. At most 16 segments are open. A local
first header for a 17th segment, or for a segment number whose previous use is still
open, waits at the lane (the local link then stalls through its credits) until a segment
closes. A header whose number carries the mark of an errored stream with the same
generation can wait longer (Errors). A header for a number whose previous use had a neighbor stream also waits until
25 cycles after that stream's ``eos`` flit was taken at the lane's ports, and the segment
opens 25 to 35 cycles after it. Its grants therefore reach the neighbor after the
neighbor's 24 cycles of Credit messages, at any link delay. A local first header that has ``first_hop`` set opens a segment with no neighbor
stream: the lane grants nothing for it and merges the local stream alone.

Credits and slots
-----------------

The reorder window has 16 chunk slots. When a segment opens, the lane grants its
neighbor up to ``CONFIG.credits`` chunks ahead of the next one to merge, each backed by a
free slot. Every chunk
needs a credit, the single flit of an empty stream included (it is sequence 0); that
flit fills no slot and its reservation returns to the pool when it arrives. Each time a
slot of the segment is read out by the merge for the last time, the slot is freed and
the lane grants one chunk further. The grant for a freed slot leaves on
``nbr_credit_*`` at most six cycles after the slot's last read. The lane stops granting
for a segment once its neighbor stream's last flit (``eos``) has arrived, and unused
reserved slots of that segment return to the pool. A write of ``CONFIG`` applies at once:
an open segment is granted up to the new number of chunks ahead, and one that holds more
gets no grant until it holds fewer.

Output
------

The lane cuts its result stream into chunks of 64 pairs (16 flits) with its own header:
the segment's ``seg`` and ``gen``, ``seq`` from 0, ``first_hop`` 0. The last flit carries
``eop``, ``eos`` and its ``pairs``. When both input streams are empty the lane sends an
empty stream. Equal keys, one from each stream, leave as one pair whose value is the FP32
sum, rounded to nearest even, subnormals kept (no flush to zero). A sum with a NaN
input gives the quiet NaN 0x7FC00000; infinities follow IEEE 754 (+inf plus -inf gives
0x7FC00000), and x plus -x gives +0. A pair whose key is in only one stream leaves with
its value unchanged, bit for bit, a NaN included.

Errors
------

A neighbor chunk is dropped whole, and counted in ``NBR_DROPS``, when its first flit:

* names a segment that is not open, or is open with the other generation;
* has a sequence below the next one to merge, above the highest granted, or that has already arrived;
* has ``pairs`` above 4, or a short flit of the chunk lacks ``eos``;
* belongs to a chunk longer than 16 flits.

If the segment is open with that generation, it enters the error state. The lane then
frees its unfilled slots (the merge discards the filled ones), discards on arrival every
later chunk of it without using a slot, and grants one chunk further for each dropped or
discarded chunk so that the neighbor can always finish its stream. A chunk whose segment
is not open, or is open with the other generation, changes no segment. Chunks that an
errored segment discards on arrival are not counted, unless their sequence is above the
highest granted.

The merge discards what is left of the segment's two streams, and the lane closes it
downstream: if a result chunk of the segment is under way it ends with a flit with
``eop``, ``eos``, ``err`` and ``pairs`` = 0, otherwise the lane sends a one-flit stream
with ``sop``, ``eop``, ``eos``, ``err`` and ``pairs`` = 0.
Later segments go on. A stream that arrives with ``err`` on its last flit (a segment
abandoned upstream) is closed downstream the same way.

An errored segment's entry goes once the merge has closed the segment and the last flit of
a chunk of its neighbor stream with ``eos`` has arrived, kept, dropped or discarded. The
sequence in that chunk's header plays no part, since a failed chunk's header may itself be
wrong. The neighbor sent the ``eos`` under a grant, so it holds grants for the rest of the
stream, but chunks that the ``eos`` overtook may still arrive after the entry has gone.
The lane therefore marks the number with the stream's generation, and discards a chunk of
that number and generation without a count while the mark holds. The mark holds until the
first chunk of a segment that is open on the number with the other generation and has a
neighbor stream arrives, until a segment opens on the number with the same generation, or
until a flush. After that such a chunk is counted as above. A segment that opens on a marked number has its grant
sent again every 11 cycles until its first chunk arrives, because the neighbor ignores
grants of the new generation while it still sends the old stream. An errored segment
whose neighbor stream never ends holds its entry until a flush.

For example, with four credits, segment A on number 5 fails when a copy of its chunk 0
arrives after the merge has read chunk 0. Chunk 3 with ``eos`` arrives next, and once the
merge has closed A its entry goes. The next use of number 5 (B, generation 1) opens and is
granted, and the grant is repeated. A's chunks 1 and 2 arrive later and are discarded
without a count. Once the neighbor has sent them it takes B's grant, and B's first chunk
ends the repeats and the mark. ``NBR_DROPS`` counts the copy alone.

If the next neighbor stream of a marked number has the same generation, which happens when
a first-hop use of the number came in between, its chunks can't be told from late ones. A
segment with the mark's generation therefore opens only once the errored entry's count of
expected chunks has run out. The count adds each grant of the errored segment and takes off
each of its arriving chunks, except a repeat of a chunk held in the granted window, the
sequence of its ``eos`` chunk bounds it, and late chunks under the mark count it down. It
rests on the sequences in the stream's headers, so where one of them was wrong such a
segment can wait until a flush, or open while a late chunk is still to come and take that
chunk as one of its own.

A neighbor flit without ``sop`` outside a chunk cannot be attributed to a segment. The
lane counts it once in ``NBR_DROPS`` and enters the link-error state: it drops every
neighbor flit and grants nothing until software writes ``COMMAND.flush``. In that state
each dropped chunk (each flit with ``sop``) is counted in ``NBR_DROPS`` too.

A local chunk whose first flit has a sequence other than the next one of its segment,
or ``pairs`` above 4, is dropped and counted in ``LOC_DROPS``. The lane stages a local
chunk flit by flit, so a chunk that goes bad after its first flit (at a 16th flit without
``eop``, a later flit with ``pairs`` above 4, or a short flit without ``eos``) keeps the
flits before the bad one. The result before the ``err`` flit is a prefix of the merge that
may end before the last pairs of those flits, and the chunk is counted in ``LOC_DROPS``.
Either way the segment enters the error state and closes downstream with
``err``. A failed chunk 0 still opens its segment, which then closes with ``err``. Each
later chunk of that local stream is dropped and counted in ``LOC_DROPS``. A local flit
without ``sop`` outside a chunk is dropped and counted.

A chunk cut by a flit with ``sop`` before its ``eop`` is dropped and counted, and its
segment enters the error state, except a chunk that an errored segment discards, which is
not counted. On the local link the chunk that cuts it is dropped and
counted too. On the neighbor link that chunk is checked like any other.

Flush
-----

``COMMAND.flush`` abandons every open segment, frees every slot, empties
the staging memory (returning its places to the local link), clears the link-error state
and sends a credit reset to the neighbor. Configuration and counters are kept. The only
output that a flush makes is the end of a result chunk under way, which leaves as one
flit with ``eop``, ``eos``, ``err`` and ``pairs`` = 0, so that the switch port that
carries it is not held; a flush between chunks sends nothing.

A local chunk whose first flit the lane takes no later than one cycle after it takes the
flush write is flushed with the rest, and a later one opens its segment. At the top's pins
the outcome for a header that arrives between the rise of ``reg_req`` and the rise of
``reg_ack`` of that write is free. The rest of a local chunk under way at the flush is
dropped without a count, and each later chunk of the flushed stream is dropped and
counted in ``LOC_DROPS``. A flush while BIST runs lets the BIST finish.

BIST
----

``COMMAND.bist_start`` runs March C- on the lane's six SRAMs in parallel, if the lane is
idle: no open segment, the staging memory empty and no BIST running. Otherwise it is
refused and ``STATUS.bist_refused`` is set. A start written together with a flush is
judged on the lane as it was before the flush. While BIST runs, the lane grants no credit, arriving
neighbor and local chunks are dropped and counted (a late chunk under a number's mark is
not counted, as in Errors), and ``STATUS.bist_busy`` is 1. At the
end ``STATUS.bist_done`` is set, with ``STATUS.bist_fail`` and ``BIST_FAIL`` giving the
failing banks. The SRAM contents are lost.

The lane judges the start at the edge after it takes the write, and drops arriving chunks
from that edge on. At the lane's ports, a local first header that the lane takes at the
write's edge or earlier therefore has the start refused, and one that it takes later is
dropped and counted. At the top's pins the outcome for a local header that arrives between
the rise of ``reg_req`` and the rise of ``reg_ack`` of the write is free, one of these two.

The march walks the 64 words of each SRAM in six elements, with words of all zeros (0) and
all ones (1):

.. list-table:: March C- elements
   :header-rows: 1

   * - element
     - address order
     - accesses to each word
   * - 1
     - rising
     - write 0
   * - 2
     - rising
     - read 0, write 1
   * - 3
     - rising
     - read 1, write 0
   * - 4
     - falling
     - read 0, write 1
   * - 5
     - falling
     - read 1, write 0
   * - 6
     - rising
     - read 0

That is 10 accesses a word and 640 in all, one per cycle, with the same access in every SRAM
at once. Counted from the edge at which the lane takes the write (``csr_wr_valid`` high at
its ports), ``STATUS.bist_busy`` is set two cycles later, and exactly 646 cycles later it is
cleared and ``bist_done`` is set: 640 cycles of accesses follow the start, and four more let
the last compare come back. At the top's pins the lane takes the write between the rise of
``reg_req`` and the rise of ``reg_ack``, and the mirror follows within the 16 cycles that a
push may take (Registers). For example, a read of ``STATUS`` that starts at least 18 cycles
after the write's ``reg_ack`` rose, and is acknowledged less than 646 cycles after the
write's ``reg_req`` rose, shows ``bist_busy``. A read whose ``reg_req`` rises at least 662
cycles after the write's ``reg_ack`` rose shows ``bist_done``.

Registers
=========

The register port uses a four-phase handshake on ``reg_clk``. The host raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and holds them until it
sees ``reg_ack`` high. The engine raises ``reg_ack`` once the access is done, with read
data on ``reg_rdata``. The host then drops ``reg_req``, and the engine drops ``reg_ack``. A
new request may start once ``reg_ack`` is low. Accesses take effect in the order they are
acknowledged. A read returns the value that the top holds for the register (for a lane
register, the mirror's) at an edge of ``clk`` between the rise of ``reg_req`` and the rise of
``reg_ack``. An address that names no register reads 0, and a write to it is
acknowledged and ignored. Bits outside a register's fields read 0 and writes to them are
ignored. A write to a read-only register is acknowledged and ignored.

Reads of lane registers are served from the top: ``CONFIG`` from a copy kept at each
write, the other lane registers from a mirror that each lane updates while it runs.
Reads never wake a lane. A write to a lane register wakes the lane, and is acknowledged
once the lane has taken it.

.. list-table:: Top registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x53524501
     - block identifier
   * - 0x001
     - ``SCRATCH``
     - RW
     - 0
     - 32 bits of storage
   * - 0x002
     - ``POWER_ENABLE``
     - RW
     - 0xFF
     - bit ``l``: lane ``l`` may be stopped when quiet
   * - 0x003
     - ``POWER_STATUS``
     - RO
     - 0xFF
     - bit ``l``: lane ``l``'s clock is running
   * - 0x004
     - ``NEXT_HOP``
     - RW
     - 0xFAC688
     - bits ``3l+2:3l``: switch port of lane ``l`` (reset: lane ``l`` to port ``l``)

Lane ``l`` has registers at 0x100 + 16 ``l`` + index:

.. list-table:: Lane registers
   :header-rows: 1

   * - index
     - name
     - access
     - reset
     - fields
   * - 0x0
     - ``CONFIG``
     - RW
     - 0x4
     - bits 4:0 ``credits``, chunks granted ahead per segment, 1 to 16 (0 reads back as written and acts as 1, above 16 acts as 16)
   * - 0x1
     - ``COMMAND``
     - WO, reads 0
     - 0
     - bit 0 ``flush``, bit 1 ``bist_start``, bit 2 ``clear_counters``; several bits may be
       set in one write, and each acts
   * - 0x2
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``link_error``, 1 ``bist_busy``, 2 ``bist_done``, 3 ``bist_fail``, 4 ``bist_refused``, bits 9:5 open segments.
       ``bist_done`` and ``bist_fail`` stay set until the next accepted start;
       ``bist_refused`` is set by a refused start and cleared by an accepted one
   * - 0x3
     - ``NBR_DROPS``
     - RO
     - 0
     - neighbor chunks dropped, wraps
   * - 0x4
     - ``LOC_DROPS``
     - RO
     - 0
     - local chunks and stray local flits dropped, wraps
   * - 0x5
     - ``SEG_ERRORS``
     - RO
     - 0
     - segments closed downstream with ``err``, wraps
   * - 0x6
     - ``SEG_DONE``
     - RO
     - 0
     - segments closed, with or without ``err``, wraps
   * - 0x7
     - ``BIST_FAIL``
     - RO
     - 0
     - bit ``b``: SRAM ``b`` failed (0 to 3 reorder banks, 4 and 5 staging banks)

A lane pushes a changed status word to the mirror within 16 cycles while its clock runs,
and a lane is stopped only after its last push has arrived. ``clear_counters`` zeroes the
four counters in the lane, which then pushes them. A read that follows the write's
acknowledge may still see the old values until the push arrives, so software that needs
the effect polls the register.

Resets
======

``rst_n`` resets the core: the lanes, the top's stages and registers, and the ``clk``
side of the register port crossing. ``clk`` must run while it is low. The handshake
outputs ``nbr_in_ready``, ``loc_in_ready``, ``nbr_credit_valid`` and ``egr_valid`` are forced
low by ``rst_n`` itself, through gates that wait for no clock edge, so that no transfer is
accepted or offered while the logic behind it is in reset. They are low at the pins
within one ``clk`` period of the fall of ``rst_n`` at its pin; a transfer at the first edge
after the fall may therefore still happen, and the sender must take such a flit as lost. Every lane clock runs while ``rst_n`` is
low. After ``rst_n`` rises, ``nbr_in_ready`` and ``loc_in_ready`` rise within 32 cycles,
each lane sends a credit reset before any grant, and segments open at the reset are lost
(software restarts them). Its minimum length is 16 cycles of ``clk``.

``reg_rst_n`` resets the register port front end and its side of the crossing. ``reg_ack``
is forced low by it the same way, within one ``reg_clk`` period, and no request is taken
until it has ended. An
access in flight when it falls is carried out if the core had already taken it, and is
otherwise lost. Its minimum length is 4 cycles of ``reg_clk``.

An access in flight when ``rst_n`` falls completes: the front end gets its acknowledge once
the core has left reset. If the core had not acknowledged it before the reset, it takes
effect after the reset (reads then return values from after the reset). If the core had,
its effect is cleared by the reset.

Lane ports
==========

``sre_lane`` has one register on one side of each port, with no logic between that flop
and the pin. ``MERGE_WIDTH`` (2 to 4, default 2, from ``sre_pkg``, which also sizes the top's egress
FIFOs) sets the pairs merged per cycle.

.. list-table:: ``sre_lane`` ports
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - the lane's clock, from its gate in the top
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset synchronizer through one register
   * - ``nbr_in_valid``, ``nbr_in_data``, ``nbr_in_side``
     - in
     - 1, 256, 25
     - neighbor flit from the top's stage; the lane takes one every cycle while running
   * - ``nbr_credit_valid``, ``nbr_credit_reset``, ``nbr_credit_seg``, ``nbr_credit_gen``, ``nbr_credit_seq``
     - out
     - 1, 1, 4, 1, 12
     - credit message toward the neighbor, as at the top's pins
   * - ``loc_in_valid``, ``loc_in_data``, ``loc_in_side``
     - in
     - 1, 256, 25
     - local flit; the top sends one only while it holds a staging credit
   * - ``loc_in_credit``
     - out
     - 1
     - one staging chunk place freed; the top starts with 8 after reset, spends one on each flit with ``sop`` and sends the rest of that chunk without one
   * - ``out_valid``, ``out_data``, ``out_side``
     - out
     - 1, 256, 25
     - result flit toward the egress; sent only while the lane holds an egress credit
   * - ``out_credit``
     - in
     - 1
     - one egress place freed; after reset the top sends one per cycle until the lane holds as many as its egress FIFO has entries
   * - ``csr_wr_valid``, ``csr_wr_addr``, ``csr_wr_data``
     - in
     - 1, 4, 32
     - register write, by lane register index
   * - ``csr_st_valid``, ``csr_st_addr``, ``csr_st_data``
     - out
     - 1, 4, 32
     - status push to the top's mirror, by lane register index; index 0xF acknowledges a write
   * - ``pwr_busy``
     - out
     - 1
     - the lane holds work: an open segment, a flit anywhere in its pipelines, a credit message, status push or write acknowledge still to send, or BIST running
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - the lane's four scan chains

At its own ports the lane discards neighbor flits after a reset or flush up to and
including one presented 36 cycles after the cycle in which its credit reset is on
``nbr_credit_*``. The top's west-edge register, and on lanes 2, 3, 6 and 7 its repeater
stage, each take one cycle each way, so the window of Credit messages holds at the top's
pins on every lane.

The top treats a lane as quiet when ``pwr_busy`` is low, every egress credit of the lane
is home, every top stage toward and from the lane is empty and no register write to it
is in flight. ``pwr_busy`` is a register and may trail the lane's work by up to two
cycles: it rises two cycles after the lane takes a flit, and drops for one cycle as BIST
ends, before the ``STATUS`` push of ``bist_done`` is marked. The top therefore stops a lane
only after its quiet conditions have held for 11 cycles in a row. A flit or credit for the lane, a
register write, BIST and reset wake it, and the top sends into a lane only while its
running bit is set. That bit is ``POWER_STATUS`` bit ``l``: in function (``scan_en`` low)
and with ``rst_n`` high, lane ``l``'s clock has a rising edge at exactly those edges of
``clk`` that end a cycle in which the bit is 1.

The lane marks a read-only register (``STATUS`` to ``BIST_FAIL``) whenever its value
changes, and the four counters also at ``clear_counters``. It pushes one marked word per
cycle on ``csr_st_*``, in round-robin order of index starting from the word after the one
last pushed, and never pushes a word that is not marked. The acknowledge of a write (index
0xF) waits until the words marked at the five edges after the lane takes the write have
been pushed, and goes ahead of words marked later. A flit's count is marked two edges
after the lane takes the flit.
