=============================
Larvikite-SRE design plan
=============================

Larvikite-SRE is the sparse ring-reduction engine of a scale-up switch. The switch
carries eight engines, one for each group of eight ports, and each engine has eight
lanes. A lane reduces one ring segment at a time: it takes the neighbor's partial sum
and the local contribution, both as streams of (32-bit key, FP32 value) pairs sorted by
key, merges them, adds the values of equal keys and forwards the sorted result to the
next hop. Most engines sit idle between collectives, so idle and partial-load power
matter as much as the full-load rate.

The block is built in ASAP7 at 1.125 GHz as two levels: the lane partition
``sre_lane``, hardened once and placed eight times, and the top ``larvikite_sre``, which
holds the egress crossbar, the register port, the lane power controller and the
pipeline stages that carry flits across the die. Ports, link rules and registers are in
the Larvikite-SRE interface specification. This document gives the structure, the
floorplan and clocking, and derives the main sizes and margins.

Names
=====

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - top level, module and sign-off name
     - ``larvikite_sre``
   * - partition level
     - ``sre_lane``, instances ``u_lane0`` to ``u_lane7``
   * - core clock
     - ``clk``, 0.889 ns (1.125 GHz)
   * - register port clock
     - ``reg_clk``, 4.0 ns, asynchronous to ``clk``
   * - resets
     - ``rst_n`` (core) and ``reg_rst_n`` (register port), active low
   * - modes
     - ``func`` and ``shift`` (scan shift, every clock at 10.0 ns)
   * - sizing parameter
     - ``MERGE_WIDTH``, pairs merged per cycle, 2 to 4, set to 2 after trial synthesis
   * - SRAM
     - ``fakeram7_64x256`` behind ``sre_sram_64x256``, six per lane
   * - wrappers
     - ``sre_clock_gate`` (ICG), ``sre_sync`` (two-flop synchronizer), ``sre_reset_sync``

Lane
====

A lane merges one segment at a time, in the order in which segments appear on its local
link. The neighbor's chunks may arrive out of order, so they are parked in a reorder
window of 16 chunk slots until the merge needs them. Local chunks arrive in order and
wait in a staging memory of eight chunk places. The merge reads both memories through
short prefetch queues and retires ``MERGE_WIDTH`` input pairs per cycle.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - what it does
   * - neighbor ingress
     - ``sre_ingress``
     - header check, slot lookup through the window tracker, write of the chunk's flits into the reorder window
   * - local ingress
     - ``sre_ingress``
     - header check and sequence check of the local link's current segment, write into staging
   * - window tracker
     - ``sre_window``
     - per open segment: generation, expected sequence, slot occupancy, credit limit granted, error state; free slot list; segment order; credit grants; the neighbor read sequencer
   * - reorder window
     - ``sre_reorder``
     - four banks, 16 chunk slots; flit ``j`` of a slot lives in bank ``j mod 4``, so a chunk's writes and reads rotate over the banks; reads first, a two-flit write buffer drains every entry whose bank is free
   * - staging
     - ``sre_staging``
     - two banks, eight chunk places, flits alternate between banks, chunk headers kept in flops for the tracker's look-ahead
   * - merge
     - ``sre_merge``
     - prefetch queue per stream; head select (one key comparison picks the stream that advances); pipelined merge network that emits ``MERGE_WIDTH`` sorted pairs per cycle
   * - add and compact
     - ``sre_merge_add``, ``sre_fp32_add``
     - adds equal adjacent keys in FP32, round to nearest even, subnormals kept; squeezes out the freed places and repacks four pairs to a flit
   * - output packer
     - ``sre_out_pack``
     - cuts the result into 64-pair chunks with their own header; egress credit count
   * - credit return
     - ``sre_credit``
     - credit message register; a freed slot's grant goes out ahead of any other
   * - BIST
     - ``sre_bist``
     - March C- on all six SRAMs in parallel, started and read over the register bus
   * - lane registers
     - ``sre_lane_csr``
     - configuration, counters and status, pushed to the top's mirror

The head select is the lane's only one-cycle loop. It compares the last keys of the two
head flits and advances one stream, and the next head must be ready in the following
cycle, so its inputs come straight from the prefetch registers. Everything after it is
feed-forward and pipelined.

Top
===

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - what it does
   * - neighbor ingress stages
     - ``sre_nbr_stage``
     - input register at the west edge for each lane, then one repeater stage for lanes 2, 3, 6 and 7, which lie more than about 450 um from the west edge; credit messages come back the same way
   * - local ingress stages
     - ``sre_loc_stage``
     - input register in the band next to the south pins' entry; a count of the lane's staging credits makes ``loc_in_ready`` a register
   * - egress crossbar
     - ``sre_egress``
     - per lane an output FIFO fed over repeater stages (lanes 0, 1, 4 and 5, far from the east edge) with credit flow control, as deep as that lane's credit loop; per switch port a chunk-atomic round-robin arbiter and an output register
   * - register port
     - ``sre_regport``
     - four-phase request/acknowledge front end in ``reg_clk``, handshake into ``clk`` through ``sre_sync``, held address and data qualified by it
   * - register block
     - ``sre_csr``
     - top registers, copies of each lane's configuration, the mirror of every lane's status and counters, and the register bus to each lane
   * - lane power controller
     - ``sre_power_ctrl``
     - one ``sre_clock_gate`` at the root of each lane's clock and a registered lane-running bit per lane

No path leads from ``egr_grant`` to ``egr_data``. The grant drives only the load enables of
the eight port registers (2,048 data bits and their sideband) and the FIFO pops, because
it arrives 320 ps into the cycle.

Every lane port has one register, on one side of the boundary, and no logic between that
flop and the pin. The top's last stage is that register for its outputs into a lane.
Flow control across the top's stages is by credits, so no ready signal crosses more than
one stage. Every top stage loads only on valid, so its flops sit behind clock gates.

Throughput
==========

A flit carries four pairs and a chunk at most 16 flits, with the header on the first
flit's sideband. A full chunk therefore costs 16 link cycles, and a lane fed on both links
would merge two 64-pair chunks in 32 cycles at ``MERGE_WIDTH`` = 4. Trial synthesis put the
lane at 35,700 cells at width 4 and 28,900 at width 2, so the lane is built at 2, the width
that comes nearest the 24,000-cell estimate, and merges two 64-pair chunks in 64 cycles.
A lane then sends at most one result flit every two cycles, and the egress FIFOs are sized
for that rate. When one stream is empty or
its keys all lie below the other's, the merge takes one link's pairs at ``MERGE_WIDTH`` a
cycle (half a flit at width 2), so each link, each memory and each prefetch queue must
sustain that rate on its own, one flit per cycle at width 4. On average each memory then sees half a write and half a read per cycle. The goal is at
least 0.97 of ``MERGE_WIDTH`` sustained by the slowest lane in the bench's full-load run.

Clocks
======

``clk`` enters at the north edge and runs as a balanced trunk down to the middle of the
band and along it. It feeds the eight lane clock gates and the top's leaf clusters. The
lane clock gates add insertion delay to the lane branches, so the top's own registers,
port registers included, are balanced to the lanes' registers and not to the root.

Port budgets count from the mean clock arrival at the block's registers, as the
block's timing views give it. The chip's clock tree sees the engine's insertion delay in
those views and launches and captures the engine's port data against the same mean
arrival, so the insertion delay is absorbed at the chip level rather than taken out of
the port budgets. The sign-off holds every port register within 30 ps of that mean at
every corner.

``reg_clk`` clocks only the register port front end. The crossing into ``clk`` is a
four-phase handshake: the request and the acknowledge each pass a two-flop synchronizer,
and the address and data are held stable while the synchronized request is high.

Resets
======

Inside each domain, reset is asserted asynchronously at the synchronizer and leaves it
synchronously after two edges; all other flops use a synchronous reset, because no ASAP7
scan flop has an asynchronous one. The synchronized core reset reaches each lane through
one register. The handshake outputs (``nbr_in_ready``, ``loc_in_ready``,
``nbr_credit_valid``, ``egr_valid`` and ``reg_ack``) are also forced low by the raw reset of
their domain, because a synchronous clear would let one transfer through at the edge after
the reset is asserted. ``rst_n`` forces every lane clock on while it is low. The outcome of
each reset alone, and their minimum lengths, are in the interface specification.

Modes and test
==============

In ``func`` the engine runs its function with ``scan_en`` and ``test_mode`` at 0. In
``shift`` both are 1 and all clocks run at 10 ns. The clock gates take ``scan_en`` on their
test pin, so they are transparent while it is 1 and follow their enables in capture, and
``test_mode`` bypasses the reset synchronizers. Every
flop is a scan flop of the ``SDFH`` family, swapped in after the floorplan and stitched by
location after the first global placement. Each lane has four chains; at the top, lane
chains are joined in pairs to top chains 0 to 15, chains 16 to 22 hold the top's ``clk``
flops and chain 23 its ``reg_clk`` flops. ``clk`` and ``reg_clk`` flops never share a chain
and no chain ends on a synchronizer's first stage. Each SRAM is tested by the lane's
March C- BIST, started from the register port.

Memories
========

Each lane has six ``fakeram7_64x256`` (33.25 x 46.8 um, single port, all pins on the left
edge on M4): four reorder banks and two staging banks, 9,337 um2 in all. Every access is
one whole flit, and ``ce_in`` is high only on a cycle with a read or a write. The SRAM's
Liberty view is a single typical one, so it takes a 10% derate and every figure that
rests on it is an estimate.

Size
====

The first estimate was 24,000 cells a lane and 20,000 for the top, about 212,000 for the
engine, and it was read as a count of placed cells. The engine as built holds about
420,000 placed cells, twice that. The figures come from the build of layouts L13 and R5
(commit 9b8afe2). ``scripts/size_census.py`` generated the tables from the build files
named in them, and the routed counts come from the stage figures (``6_final.figures``).
Placed counts leave out taps, end caps and fill, as the stage figures do.

Top registers
-------------

The top is a pipeline of 281-bit flit registers (256 data bits and 25 of sideband), so
its size follows from how many flits it holds. The widths and depths are those of
``sre_pkg`` and ``sre_egress``. A far lane's egress FIFO has five entries and a near
lane's four, which is ``MERGE_WIDTH`` times the credit loop (9 and 7 cycles) over four
pairs a flit, rounded up. Each port keeps eight copies of its pick registers, one for
each slice (36 bits) of its flit mux. The count from the RTL matches the synthesized netlist
(``build/larvikite_sre/synth/larvikite_sre.v``, flops counted by their hierarchical names)
in every group.

.. list-table::
   :header-rows: 1

   * - group
     - flops per copy
     - copies
     - RTL
     - netlist
   * - neighbor ingress, west edge (flit, credit message, control)
     - 305
     - 8
     - 2,440
     - 2,440
   * - local ingress (flit, staging place count, control)
     - 291
     - 8
     - 2,328
     - 2,328
   * - neighbor repeater (lanes 2, 3, 6, 7)
     - 303
     - 4
     - 1,212
     - 1,212
   * - egress repeater (lanes 0, 1, 4, 5)
     - 285
     - 4
     - 1,140
     - 1,140
   * - egress FIFO, far lanes (5 entries and control)
     - 1,436
     - 4
     - 5,744
     - 5,744
   * - egress FIFO, near lanes (4 entries and control)
     - 1,153
     - 4
     - 4,612
     - 4,612
   * - pick copies (8 slices)
     - 136
     - 8
     - 1,088
     - 1,088
   * - port registers (valid, flit, lane)
     - 285
     - 8
     - 2,280
     - 2,280
   * - port arbiter
     - 29
     - 8
     - 232
     - 232
   * - register port (both clocks)
     - 168
     - 1
     - 168
     - 168
   * - register block, top registers
     - 103
     - 1
     - 103
     - 103
   * - register block, per lane (write register, CONFIG copy, status mirror)
     - 184
     - 8
     - 1,472
     - 1,472
   * - power controller
     - 17
     - 8
     - 136
     - 136
   * - reset synchronizers and reset copies
     - 13
     - 1
     - 13
     - 13
   * - total
     -
     -
     - 22,968
     - 22,968

The FIFO entries alone are 10,116 flops, half the first estimate for the whole top.

Top logic
---------

The top's logic was counted from the same netlist by the registers that each cell feeds.
Most of it sits in two places. The flit muxes of the egress (each lane's FIFO read mux and
each port's lane mux, into the port registers) take 14,440 cells. The kit's flop has only an
inverted output, so a flit that leaves a register for a lane pin, a top pin or the next
stage usually passes an inverter, and 10,677 of the top's cells are inverters.

.. list-table::
   :header-rows: 1

   * - cells of the top's synthesis
     - count
   * - flops
     - 22,968
   * - clock gates (3,623 inferred, 8 at the lane clock roots)
     - 3,631
   * - egress flit muxes into the port registers
     - 14,440
   * - logic between registers and pins or lane ports (mostly inverters)
     - 7,187
   * - logic into the other registers and clock gates
     - 7,264
   * - total (``synth/cells.rpt`` gives 55,498 with the eight lane cells)
     - 55,490

Repeaters
---------

Timing-driven global placement at SS buffers the long wires of the band. On the top's
placed database (``build/larvikite_sre/3_place.def``) the buffers that stand one after
another on a wire are a median of 82.5 um apart, with quartiles of 70.7 and 94.0 um, over
14,329 such steps. That is the repeater step that we use below.

The band's buses are about 11,500 wires (a wire here is a driver's net together with the
buffers behind it) with a mean span of 200 um from the driver to its farthest end, 2.33 m
in all. At one repeater every 82.5 um that gives 22,300 repeaters, and placement put 25,400
on them. The rest come from
wires that fan out to several FIFO entries or lanes, which need a buffer at the branch.

.. list-table::
   :header-rows: 1

   * - bus in the band
     - wires
     - mean span (um)
     - derived
     - placed
   * - neighbor flits, west-edge registers to lanes and repeaters
     - 2,602
     - 259
     - 6,860
     - 7,983
   * - neighbor flits, repeaters to lanes
     - 3,298
     - 127
     - 3,423
     - 4,706
   * - lane results to the east FIFOs and far repeaters
     - 1,725
     - 319
     - 5,802
     - 5,353
   * - lane results, far repeaters to the east FIFOs
     - 1,132
     - 236
     - 2,595
     - 3,129
   * - local flits, band registers to lanes
     - 2,325
     - 125
     - 2,319
     - 2,910
   * - lane status and other lane outputs
     - 324
     - 274
     - 951
     - 924
   * - credit messages, lanes to the west edge
     - 142
     - 248
     - 370
     - 353
   * - total
     - 11,548
     - 201
     - 22,320
     - 25,358

Placement adds 49,679 buffers in all. Besides the band's repeaters these are the buffers on
the wires to and from the top's pins (7,326, of which 5,738 stand at the pins themselves),
the scan enable's tree to 22,963 scan flops and 3,631 clock gates (7,149 buffers), the
fan-out of each FIFO's head into the eight port muxes at the east edge (6,158), and 3,688
on shorter wires of the control logic. The clock-tree stage then removes 9,575 buffers and
adds 625 clock buffers and 7,580 hold cells. The inputs' minimum delay is 0, so the input
registers need delay for hold.

.. list-table::
   :header-rows: 1

   * - top cells by class
     - 3_place
     - 4_cts
   * - cells of synthesis (kept, sized or restructured)
     - 55,486
     - 55,497
   * - repeaters and repair buffers
     - 43,941
     - 35,217
   * - pin buffers
     - 5,738
     - 5,580
   * - hold cells
     - 0
     - 7,580
   * - clock tree buffers
     - 0
     - 625
   * - tie cells
     - 24
     - 31
   * - placed cells
     - 105,189
     - 104,530

The stage figures of the same build give 109,448 after global route
(``5_1_grt.figures``) and 115,782 when routed (``6_final.figures``). The top thus places
about 60,000 cells beyond its synthesis.

Lane
----

The lane is 29,186 standard cells from synthesis (``build/sre_lane/synth/cells.rpt``, 7,492
flops and 1,247 clock gates, with six SRAMs beside them) and 38,059 when finished
(``build/sre_lane/6_final.v``). The 8,873 cells added are mostly hold cells and buffers.

.. list-table::
   :header-rows: 1

   * - lane cells by class
     - 3_place
     - 6_final
   * - cells of synthesis (kept, sized or restructured)
     - 29,060
     - 29,310
   * - repair buffers
     - 2,718
     - 3,020
   * - pin buffers
     - 924
     - 924
   * - hold cells
     - 0
     - 3,710
   * - clock tree buffers (1,089 on the tree, 6 at the SRAM clocks)
     - 0
     - 1,095
   * - placed cells
     - 32,702
     - 38,059
   * - taps and end caps (not counted above)
     - 2,655
     - 2,655

Engine
------

.. list-table::
   :header-rows: 1

   * - level
     - first estimate
     - synthesis
     - placed
   * - top
     - 20,000
     - 55,490
     - 104,530 (4_cts), 109,448 (global route), 115,782 (routed)
   * - lane
     - 24,000
     - 29,186
     - 38,059 (6_final)
   * - engine, top and eight lanes
     - 212,000
     - 288,978
     - 420,254 (routed)

With the top after its clock tree and the lanes finished, the engine's 409,002 placed
cells divide as follows.

.. list-table::
   :header-rows: 1

   * - class
     - top
     - eight lanes
     - engine
     - share
   * - cells of synthesis
     - 55,497
     - 234,480
     - 289,977
     - 70.9%
   * - repeaters and repair buffers
     - 35,217
     - 24,160
     - 59,377
     - 14.5%
   * - hold cells
     - 7,580
     - 29,680
     - 37,260
     - 9.1%
   * - pin buffers
     - 5,580
     - 7,392
     - 12,972
     - 3.2%
   * - clock tree buffers
     - 625
     - 8,760
     - 9,385
     - 2.3%
   * - tie cells
     - 31
     - 0
     - 31
     - 0.0%

The engine is about twice the first estimate, and the estimate fell short in three places.
The top's 20,000 cells are fewer than its flit registers alone, 22,968 flops, and the logic
that goes with them (the egress muxes, an inverter on most flit bits, 3,631 clock gates)
brings the top to 55,490 cells in synthesis. The lane
came out at 29,186 cells at ``MERGE_WIDTH`` = 2, against 24,000 planned at width 4. Most
of all, the estimate counted synthesis cells as placed cells. Placement and repair add
120,000 to 130,000 cells to the engine: repeaters on 2.3 m of band buses, pin buffers, the
scan enable's tree, hold cells at both levels and the clock trees.

Floorplan
=========

Lane
----

At 24,000 cells, a quarter of them scan flops of 0.36 um2 and the rest about 0.1 um2,
the lane's cells take about 4,000 um2. With 9,337 um2 of SRAM at 53% utilization the
core is about 25,100 um2, which as a 2:1 rectangle is about 224 x 112 um. The flow sizes the
core from the synthesized netlist instead: cells after the scan swap (about 5,100 um2), the
SRAMs and about 2,650 taps at 53%, snapped to rows and sites, which gives 234.576 x 117.72 um
(27,614 um2) for the lane at ``MERGE_WIDTH`` = 2 (56.0% once the tree, repair buffers and hold
buffers are in). The two SRAMs of a stack stand 0.96 um (20 M4 pitches) apart with a 6 um keep-out, so
that the pins at the stack's joint and beside each pin field can be routed.

All lane signal pins lie on one long edge, the band edge, in data-flow order from west
to east: neighbor ingress and credits, local ingress, register and scan, result flits.
The SRAMs stand in three stacks of two against the far edge, one at each short edge and
one in the middle, pins facing the logic strips between the stacks, so the read buses to
the merge stay in the lane's middle.

Top
---

The top is a 2:1 rectangle. Lanes 0 to 3 form the south row (orientation R0) and lanes 4
to 7 the north row (MX), so every lane's pin edge faces the horizontal band between the
rows. Channels between lanes in a row are at most 10 um. With lanes of 224 x 112 um the
rows would be about 926 um long, the die about 936 x 468 um and the band about 230 um high.
The lanes as built (234.576 x 117.72 um) give a die of 978.352 x 489.176 um (478,586 um2)
with the lanes at x = 5.040 + 244.560 n um, 9.98 um channels and a band 243.54 um high.

The band carries the top's logic and its horizontal buses: about 2,300 neighbor ingress
wires from the west and 2,300 result wires to the east, against about 14,000 horizontal
tracks on M2, M4 and M6 over the band. Local ingress, register and test signals reach the
band vertically on M7 over the lanes. The neighbor stages sit at the west end of the
band, the crossbar and port registers at the east end, the register port and power
controller in the middle.

.. list-table::
   :header-rows: 1

   * - edge
     - interface
     - pins (about)
     - budget in / out
   * - west
     - ``nbr_in_*``, ``nbr_in_ready``, ``nbr_credit_*``
     - 2,416
     - 400 ps / 400 ps
   * - south
     - ``loc_in_*``, ``loc_in_ready``
     - 2,264
     - 355 ps / 355 ps
   * - east
     - ``egr_*``, ``egr_grant``
     - 2,288
     - grant 320 ps / flit 260 ps
   * - north
     - ``clk``, resets, ``reg_*``, ``scan_*``, ``test_mode``
     - 133
     - register port 2.0 ns, others 40% of the period

Power
=====

Lane signals route on M1 to M6, and the lane grid ends on M6 straps, which are its supply
pins. In the lane the M1 and M2 rails meet M5 strap pairs every 2.7 um. A row that ends at
an SRAM keep-out or at the die edge is fed from one side only, so each row end more than
0.6 um from the regular pairs gets a pair of its own just inside it. The top routes
signals up to M7 and carries the grid on M7 straps down to the lane pins, with M8 and M9
as the main mesh. Bumps cover the whole die: each rail's bumps on a 50 um pitch, the other
rail's offset by 25 um in both directions, with the feed points on the M9 straps under
each bump.

The static drop limit is 3% per rail at 1.25 times full-load power, where full load is
the full-load workload's cell power with every SRAM at 2.0 mW. Drop scales with current,
so at full load itself the levels share 3% / 1.25 = 2.4%: 2.0% for the top and 0.4% for
the lane, whose own drop is small because its grid is short and fed from above at every
strap. The sign-off adds 2.0 mW to each SRAM on top of its Liberty power, which errs high.
The project's IR map builds the exact load, cells at 1.25 times plus 2.5 mW per SRAM,
and reports both rails.

Idle power comes from stopped lane clocks and from top stages that load only on valid. A
lane may be stopped only when it is quiet: no open segment, nothing in its pipelines, no
credit message or status push pending, all its egress credits home, every top stage
toward it and from it empty and no register write in flight. A pending flit, a returning
credit, a register write, BIST and reset wake it. Reads of lane status come from the
top's mirror and never wake a lane. Inside a lane every register bank loads under an
enable, so synthesis infers clock gates for at least 92% of the flops. Cells are LVT and
RVT first, SLVT only where timing needs it, at most 35% of cells.

Budgets
=======

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - derivation
   * - setup uncertainty
     - 27 ps on ``clk``
     - 3% of 889 ps; hold 8 ps; OCV derate 5%
   * - register to register
     - about 740 ps of logic
     - 889 ps less clock-to-output (about 60 ps), setup (about 20 ps), uncertainty and derate
   * - neighbor input
     - 462 ps
     - 889 - 400 - 27, pin to the first flop, so that flop sits at the west edge
   * - local input
     - 507 ps
     - 889 - 355 - 27, pin to the band's input register
   * - egress grant
     - about 520 ps
     - 889 - 320 - 27, less derate, for the fan-out to over 2,000 enables
   * - egress flit out
     - 602 ps
     - 889 - 260 - 27, port register to the east pins
   * - credit loop
     - at most 6 cycles
     - slot's last read to the ``nbr_credit`` pins: two cycles in the lane, one repeater stage for the far lanes, the west-edge output register
   * - lane ports
     - inputs arrive at 444.5 ps, outputs are due by 355.6 ps
     - each lane port's other register sits in the band next to the lane's pin; inputs get half the period outside the lane, outputs 60% of it, and the rest (417 ps for inputs, 329 ps for outputs, after uncertainty) is inside the lane

RTL freeze
==========

The RTL is frozen at commit 84fb873, the window fix for a late chunk of an errored segment.
Line and branch coverage then stood at 99.8% and 98.7% for the lane and 99.6% and 98.6% for
the top, and CI runs the coverage check at both levels. From here on an RTL change needs a
reason from a report, a review or a failing test, and its commit message names it.

One change has been made since the freeze, in commit 5d861ae. The top's gate-level runs from
random start states stopped at time 0 on the lane assertion ``credit_in_hand``, because the
lane's first clock edge comes before the reset pin's low level has passed the top's reset
synchronizer. The five lane assertions now leave out time 0. They are simulation-only code, so
both synthesized netlists stay byte-identical.
