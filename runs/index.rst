====
Runs
====

One row per run of the flow that decided something, newest last within each level.
Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV derate and 27 ps setup
uncertainty; before the clock tree, clocks are ideal and parasitics are estimated from
placement. Area is the placed standard-cell area without taps. A dash means the run did
not reach that stage. The run record named in the last column, by its title, gives cause
and fix.

sre_lane
========

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage
     - WNS ps
     - TNS ns
     - hold ps
     - overflow
     - DRC
     - cells / area
     - record
   * - L1
     - first full lane, MERGE_WIDTH 4
     - placement
     - -107.7
     - -60.8
     - -
     - -
     - -
     - 46,613 placed (42,439 synthesis); die 251.8 x 126.4 um
     - "Lane placement timing, first six runs"
   * - L2
     - as L1
     - placement with repair
     - -93.9
     - -14.9
     - -
     - -
     - -
     - as L1
     - "Lane placement timing, first six runs"
   * - L3
     - lane fixes, MERGE_WIDTH 4
     - placement, SLVT allowed
     - -81.3
     - -5.8
     - -
     - -
     - -
     - -
     - "Lane placement timing, first six runs"
   * - L4
     - MERGE_WIDTH 2, medium synthesis effort
     - placement
     - -61.6
     - -0.9
     - -
     - -
     - -
     - -
     - "Lane placement timing, first six runs"
   * - L5
     - as L4, high synthesis effort
     - placement
     - +22.6
     - 0
     - -
     - -
     - -
     - -
     - "Lane placement timing, first six runs"
   * - L6
     - payload resets removed, MERGE_WIDTH 2
     - placement
     - -18.9
     - -0.063
     - -
     - -
     - -
     - 32,345 placed (28,592 synthesis); die 234.2 x 117.2 um, 53.8%
     - "Lane placement timing, first six runs"
   * - L7
     - MERGE_WIDTH 2, 23:44 RTL; SRAM stacks 0.96 um apart, 6 um keep-out
     - routed, filled
     - +13.2
     - 0
     - +10.3
     - 0
     - 0
     - 35,669 cells, 55.0%
     - "Lane runs: clock tree to sign-off" (run 7)
   * - L8
     - as L7, whole sign-off
     - sign-off
     - +33.5
     - 0
     - +9.8
     - 0
     - 0 (deck)
     - as L7; IR 0.516% over the 0.4% limit
     - "Lane runs: clock tree to sign-off" (run 8)
   * - L9
     - M5 straps at 2.7 um, placement density 0.50, port nets kept, routed hold repair
     - routed, filled
     - +23.7
     - 0
     - +13.7
     - 0
     - 0
     - 36,478 cells, 55.6%
     - "Lane runs: clock tree to sign-off" (runs 9 to 12)
   * - L10
     - as L9, whole sign-off
     - sign-off
     - +31.2
     - 0
     - +13.5
     - 0
     - 0 (deck)
     - IR 0.274%; every check but mutants passes
     - "Lane runs: clock tree to sign-off" (run 12)
   * - L11
     - commit d565852 (tracker entry held until the merge closes it), L9's flow
     - sign-off
     - +37.1
     - 0
     - +10.0
     - 0
     - 0
     - 37,785 placed (29,638 synthesis); 234.8 x 117.7 um, 55.5%; IR 0.342%
     - whole sign-off: every check but mutants (24 of 30) passes
   * - L12
     - commit 84fb873 (late chunk of an errored segment not counted), routed repair held to the setup margin
     - sign-off
     - +34.5
     - 0
     - +11.4
     - 0
     - 0
     - 38,273 placed (29,186 synthesis); 234.576 x 117.72 um, 56.0%
     - whole sign-off on commit 40e5c70: every check passes but the open-list row and record of the lane before
       ("Lane runs: clock tree to sign-off")
   * - L13
     - core one row inside the die at north and south, SRAM stacks on the first M4 track above it (commit a04fc29)
     - sign-off
     - +30.7
     - 0
     - +12.1
     - 0
     - 0
     - 38,059 placed (29,192 synthesis); 234.576 x 117.72 um, no shape past the outline
     - whole sign-off on commit 761136e: SIGNOFF PASS ("Lane outline and the rebuild of both levels")
   * - L14
     - lane repairs (quiet window, reuse wait, grant ceiling, BIST start, errored entries); outline sized from the cells (commit 73b206f)
     - sign-off
     - +27.0
     - 0
     - +11.4
     - 0
     - 0
     - 39,175 placed (30,474 synthesis); 235.71 x 118.26 um
     - lane SIGNOFF FAIL on its outline goal (27,875 um2) and the record ("Lane repairs and the rebuild of both levels (L14/R7, L15/R8, R11)")
   * - L15
     - as L14, outline frozen at 234.576 x 117.72 um (commit 4e089ad)
     - sign-off
     - +35.9
     - 0
     - +11.9
     - 0
     - 0
     - 37,923 placed (30,474 synthesis); 234.576 x 117.72 um
     - ``signoff run --record`` on the build of 4e089ad: SIGNOFF PASS, setup +41.5 ps, hold +11.3 ps ("Lane repairs and the rebuild of both levels (L14/R7, L15/R8, R11)")
   * - L16
     - errored entries go at the stream's ``eos`` with a mark on the number (commit 7407552)
     - sign-off
     - +28.4
     - 0
     - +12.0
     - 0
     - 0
     - 39,875 placed (30,795 synthesis); 234.576 x 117.72 um
     - ``make signoff SIGNOFF_FLAGS=--record`` on d3b9709: SIGNOFF PASS, setup +40.6 ps, hold +11.4 ps ("Errored entries and the sequences in failed chunks' headers (L16, R13)")
   * - L17
     - as L16; an M5 strap pair inside each row end (commit 01b9b77)
     - sign-off
     - +25.6
     - 0
     - +12.1
     - 0
     - 0
     - 40,445 placed (30,789 synthesis); 234.576 x 117.72 um
     - ``make signoff SIGNOFF_FLAGS=--record`` on 719a75f: SIGNOFF PASS, setup +34.9 ps, hold +11.7 ps, IR drop 0.177% ("Flat timing and the lane's row ends (L17, R14)")

larvikite_sre
=============

The top is placed with the lanes as macros from a view of the placed lane (before its
clock tree), so its figures are estimates until the lane views come from a routed lane.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - stage
     - WNS ps
     - TNS ns
     - hold ps
     - overflow
     - DRC
     - cells / area
     - record
   * - T1
     - no placement regions
     - placement
     - -908
     - -97
     - -
     - 480,576
     - -
     - -
     - "Top placement: regions for the edge stages"
   * - T2
     - regions; whole egress at the east edge
     - placement
     - -574
     - -1066
     - -
     - 251,191
     - -
     - -
     - "Top placement: regions for the edge stages"
   * - T3
     - east region holds only the port registers
     - placement
     - -676
     - -596
     - -
     - 1,429
     - -
     - -
     - "Top placement: regions for the edge stages"
   * - T4
     - FIFO control at the east too
     - placement
     - -645
     - -1302
     - -
     - -
     - -
     - -
     - "Top placement: regions for the edge stages"
   * - T5
     - gates feeding only the egress in the east region
     - placement
     - -368
     - -91
     - -
     - 2,208
     - -
     - -
     - "Top placement: regions for the edge stages"
   * - T6
     - project SDC, reduced top RTL, repair at placement
     - placement
     - -263
     - -28.5
     - -
     - 10,762
     - -
     - -
     - "Top placement: regions for the edge stages"
   * - T7
     - neighbor repeaters 200 um west of their lane
     - placement
     - -214
     - -12.9
     - +27 (ideal)
     - 10,293
     - -
     - 53,623 synthesis, about 99,000 placed; die 976.8 x 488.4 um
     - "Top placement: regions for the edge stages"
   * - T8
     - RTL with east-edge arbiter inputs and per-region resets, routed lane views, reset constraints
     - placement
     - -97.4
     - -0.70
     - -
     - 4,712
     - -
     - -
     - "Top placement: timing closure"
   * - T9
     - top chain pins moved along the north edge over their flops
     - placement
     - -17.2
     - -0.073
     - -
     - 6,620
     - -
     - -
     - "Top placement: timing closure"
   * - T10
     - egress region stretched to the band's edges (taken back)
     - placement
     - +31.3
     - 0
     - -
     - 42,251
     - -
     - -
     - "Top placement: timing closure"
   * - T12
     - east pins kept within the egress region's height
     - placement
     - +4.4
     - 0
     - +26.4 (ideal)
     - 4,868
     - -
     - 53,399 synthesis, 103,024 placed
     - "Top placement: timing closure"
   * - T13
     - wider, less dense egress region (taken back)
     - placement
     - -177.9
     - -1.49
     - -
     - 4,268
     - -
     - -
     - "Top placement: timing closure"
   * - F
     - inclusive regions adopt repair cells, corner density caps, moved and sized clock gates, HB hold cells
     - clock tree
     - -55.7
     - -0.21
     - +12.5 / +9.2
     - 420
     - -
     - 108,582 placed
     - "Top clock tree and global route trials"
   * - F
     - repair on routed estimates
     - global route
     - -147.3
     - -7.3
     - +37.8 / +0.2
     - 1,783
     - -
     - 161,697
     - "Top clock tree and global route trials"
   * - I
     - each port's registers at the middle of its pins
     - global route
     - -136.4
     - -7.2
     - +15.5 / +10.0
     - 63
     - -
     - -
     - "Top clock tree and global route trials"
   * - K2
     - sliced egress pick registers, regions ended after placement, crosstalk cures off at global route
     - global route
     - -7.2
     - -0.03
     - +35.5 / +10.2
     - 28
     - -
     - 113,237
     - "Top detailed route and final layout"
   * - R1
     - port boxes over 80% of the pins, spread strips, zero overflow; lane of commit f6bcd8c
     - final
     - +11.3
     - 0
     - +43.1 / +12.4
     - 0
     - 0
     - 118,179
     - "Top detailed route and final layout"
   * - R2
     - lane with the window fix (234.576 um), decap fill, scan tie nets renamed (commit 40e5c70)
     - final
     - +0.7 (sign-off +5.3)
     - 0
     - +29.6 / +10.0 (sign-off FF +8.2)
     - 0
     - 0
     - 110,365; 55,491 synthesis
     - "Top detailed route and final layout"
   * - R3
     - a synchronizer's second stage follows one first stage only (commit 59629c0)
     - final
     - +2.9
     - 0
     - +44.3 / +14.9
     - 0
     - 0
     - 114,303; 55,491 synthesis
     - "Top detailed route and final layout"
   * - R4
     - ECO on R3: lane spill shapes as obstructions, six nets rerouted, one input buffer to SLVT (commit ee50968)
     - final
     - +2.9
     - 0
     - +44.3 / +14.9
     - 0
     - 0
     - 114,303; 55,491 synthesis
     - "Top ECO at the lanes' edges (R4)"
   * - R5
     - rebuilt on L13; global route spreads cells at overflowing gcells; ECO swaps by rule (commit 9b8afe2)
     - final
     - +12.3
     - 0
     - +31.0 / +12.0
     - 0 (2 before spreading)
     - 0
     - 115,782; 55,498 synthesis
     - whole sign-off on commit 761136e; flat timing on the sign-off's parasitics -1.3 ps at ``scan_out[6]`` ("Lane outline and the rebuild of both levels")
   * - R6
     - ECO on R5: the paths into the test outputs to SLVT, 137 cells in all (commit 49d515c)
     - final
     - +12.3
     - 0
     - +31.0 / +12.0
     - 0
     - 0
     - 115,782; 55,498 synthesis
     - flat timing on the sign-off's parasitics +2.6 ps setup, +11.3 ps hold; no whole sign-off yet ("Lane outline and the rebuild of both levels")
   * - R6 (clean clone)
     - R6 rebuilt from a fresh clone of d5b5314; DEF byte-identical to R6
     - sign-off
     - +3.5 (sign-off)
     - 0
     - +11.3 (FF, sign-off)
     - 0
     - 0 in 961 of 4,802 windows
     - 115,782; 55,490 synthesis
     - lane SIGNOFF PASS; top SIGNOFF FAIL on the SDC audit's time-out and the levels check ("Sign-off from a clean clone on d5b5314 (L13 and R6)")
   * - R6 (clean clone of aacee94)
     - R6 rebuilt from a fresh clone of aacee94; DEF byte-identical to R6
     - sign-off
     - +3.5 (sign-off)
     - 0
     - +11.3 (FF, sign-off)
     - 0
     - 0 in 961 of 4,802 windows
     - 115,782; 55,498 synthesis
     - lane SIGNOFF PASS; the top's run cut by the session's end after its SDC audit had passed; run again on the same build on 2026-12-25: top SIGNOFF PASS; own checks exit 0, hand-off check exit 0 ("Sign-off from a clean clone on aacee94 (L13 and R6)")
   * - R6 (release clone of d2fb91f)
     - R6 rebuilt from a fresh clone of d2fb91f; DEF byte-identical to R6
     - release sign-off
     - -
     - -
     - -
     - 0
     - 0 in 2,555 of 4,802 top windows and 150 of 288 lane windows over several draws
     - 115,782; 55,498 synthesis
     - lane SIGNOFF PASS with --release on 2026-12-25; the top's release run not yet run ("Release 1.0: the release run on d2fb91f")
   * - R7
     - rebuilt on L14; repeater strips 16 um back from the band's edge; stalled global route rounds spread (commit 73b206f)
     - routed
     - +12.9 (flow)
     - 0
     - +4.9 (FF, flow)
     - 17 after repair, 0 after eight rounds
     - 0
     - 116,502; 55,351 synthesis
     - die grew with the lane to 982.888 x 491.444 um; not kept ("Lane repairs and the rebuild of both levels (L14/R7, L15/R8, R11)")
   * - R8
     - rebuilt on L15 (commit 4e089ad)
     - routed; sign-off slack check
     - -1.2 (sign-off, scan_in[6]); +8.4 (flow)
     - -0.0012
     - +12.4 (FF, sign-off)
     - 0
     - 0
     - 118,219; 55,315 synthesis
     - mended in R11; the top's whole sign-off not run ("Lane repairs and the rebuild of both levels (L14/R7, L15/R8, R11)")
   * - R9
     - as R8, setup repair at global route with a 17 ps guard on the test pins
     - routed
     - +4.9 (flow, scan_out[2])
     - 0
     - +9.8 (FF, flow)
     - 0
     - 0
     - -
     - not kept ("Lane repairs and the rebuild of both levels (L14/R7, L15/R8, R11)")
   * - R10
     - as R8, the guard on the test inputs alone
     - routed
     - +1.6 (flow, scan_out[6])
     - 0
     - +0.6 (FF, flow)
     - 0
     - 0
     - -
     - not kept ("Lane repairs and the rebuild of both levels (L14/R7, L15/R8, R11)")
   * - R11
     - rebuilt on L15; repair after detailed routing whenever setup is under 12 ps, aiming at it (commit 9c831ce)
     - routed; sign-off slack check
     - +15.5 (sign-off); +13.2 (flow)
     - 0
     - +12.3 (FF, sign-off)
     - 0
     - 0
     - 118,224; 55,315 synthesis
     - every slack item passes in both modes at every corner; whole sign-off with no verdict (the session ended in its SDC audit); flat timing -4.8 ps setup at SS ("The top's whole sign-off on R11 and the lane view's check arcs (R12)")
   * - R12
     - rebuilt on the lane view whose setup and hold arcs carry the lane's derates (commit ddeee69)
     - sign-off
     - +13.6 (sign-off); +12.4 (flow); +10.2 (flat)
     - 0
     - +11.1 (FF, sign-off); +8.2 (flat)
     - 0
     - 0
     - 117,131; 55,315 synthesis
     - ``make signoff SIGNOFF_FLAGS=--record`` on fb26b42: SIGNOFF PASS at both levels, own checks and hand-off check pass ("The top's whole sign-off on R11 and the lane view's check arcs (R12)")
   * - R13, first run
     - rebuilt on L16 (commit 7407552)
     - global route, stopped
     - -74.9
     - -0.18
     - -5.9 (SS), -0.2 (FF)
     - 1
     - -
     - 110,276; 55,985 synthesis
     - nine rounds at the port column went 4, 3, 2, 1, 1, 1, 11, 30, 1 tracks; port 0's box stood 20 um north of its pins ("Errored entries and the sequences in failed chunks' headers (L16, R13)")
   * - R13
     - port boxes over 90% of the egress pins' span (commit 4d77f64)
     - sign-off
     - +11.4 (sign-off); +12.5 (flow)
     - 0
     - +7.7 (FF, sign-off); +10.7 (FF, flow)
     - 0
     - 0
     - 118,084; 55,985 synthesis
     - ``make signoff SIGNOFF_FLAGS=--record`` on d3b9709, with the ECO stage's slew swaps (f0e365c): slack, electrical, power and grid pass, mutant check 83.3% (fails); ``--only bench,mutants`` on 1030acd passes ("Errored entries and the sequences in failed chunks' headers (L16, R13)")
   * - R14, first run
     - rebuilt on L17 (commit 01b9b77)
     - global route, stopped
     - -25.9
     - -0.18
     - +25.4 (SS), +6.6 (FF)
     - 1
     - -
     - 55,851 synthesis
     - one track over in each of nine rounds at the crossbar's gates by the port column's west face ("Flat timing and the lane's row ends (L17, R14)")
   * - R14
     - egress region density 0.27 (commit 89d6ead)
     - sign-off
     - +10.3 (sign-off); +12.7 (flow); +10.3 (flat)
     - 0
     - +11.6 (FF, sign-off); +11.5 (FF, flow); +9.4 (flat)
     - 0
     - 0
     - 118,541; 55,851 synthesis
     - ``make signoff SIGNOFF_FLAGS=--record`` on 719a75f: SIGNOFF PASS at both levels, own checks pass ("Flat timing and the lane's row ends (L17, R14)")
