=================================
Lane runs: clock tree to sign-off
=================================

All runs on the lane RTL of 23:44 (28,979 synthesis cells, 7,469 registers), SS for setup
and FF for hold, 8 threads. Figures from the flow's own reports (``build/sre_lane/*.corners.rpt``)
unless a sign-off run is named.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS slow
     - TNS slow
     - hold fast
     - overflow
     - DRC
     - cells
     - util
     - change
   * - 1
     - 4_cts
     - +13.1 ps
     - 0
     - +10.0 ps
     - -
     - -
     - 38,787
     - 55.7%
     - first tree, SRAMs hung on the nearest register leaf
   * - 2
     - 4_cts
     - +6.0 ps
     - 0
     - +10.0 ps
     - -
     - -
     - 34,550
     - 54.5%
     - SRAMs fed from the input of an ungated leaf buffer
   * - 3
     - 5_1_grt (stopped)
     - +5.7 ps
     - 0
     - +10.1 ps
     - 6 edges, 1 track each
     - -
     - -
     - 54.9%
     - global route at adjustment 0.25
   * - 4
     - 5_2_route
     - +12.8 ps
     - 0
     - +3.4 ps
     - 0
     - 7 (M4)
     - 35,764
     - 54.9%
     - adjustment 0.15
   * - 5
     - 5_2_route (stopped)
     - -
     - -
     - -
     - 0
     - pins without access
     - -
     - -
     - 1.08 um gap inside each SRAM stack
   * - 6
     - 5_1_grt (stopped)
     - -13.8 ps before repair
     -  
     -  
     - 1 edge, 1 track
     - -
     - -
     -  
     - gap 0.96 um
   * - 7
     - 6_final
     - +13.2 ps
     - 0
     - +10.3 ps
     - 0
     - 0
     - 35,669
     - 55.0%
     - SRAM keep-out 4 -> 6 um
   * - 7, sign-off timing
     -  
     - +33.5 ps
     -  
     - +9.8 ps
     -  
     -  
     -  
     -  
     - `--only slack,electrical,clocks,sdc,constrained`: all pass
   * - 8, whole sign-off
     - SIGNOFF FAIL
     - +33.5 ps
     -  
     - +9.8 ps
     -  
     - pass
     -  
     -  
     - IR 0.516% (limit 0.4), 28 unread inputs, coverage, mutants, record
   * - 9
     - 5_1_grt (stopped)
     -  
     -  
     -  
     - 3 edges on M2
     -  
     -  
     -  
     - M5 straps at 2.7 um pitch
   * - 10
     - 6_final
     - +26.9 ps
     - 0
     - +8.1 ps
     - 0
     - 0
     -  
     - 55.0%
     - placement density 0.60 -> 0.50
   * - 10, sign-off timing
     -  
     - +31.7 ps
     -  
     - +4.7 ps
     -  
     -  
     -  
     -  
     - IR 0.276% VDD, 0.265% VSS pass; port_buffers fails on loc_in_valid
   * - 11 (trial folder)
     - 6_final
     - +32.4 ps
     - 0
     - +6.9 -> +14.3 ps
     - 0
     - 0
     -  
     - 55.5%
     - port nets dont_touch; routed hold repair to the 10 ps margin
   * - 12
     - 6_final
     - +23.7 ps
     - 0
     - +13.7 ps
     - 0
     - 0
     - 36,478
     - 55.6%
     - run 11's settings on the RTL of 00:42 (7,470 registers)
   * - 12, whole sign-off
     - SIGNOFF FAIL (mutants only)
     - +31.2 ps
     -  
     - +13.5 ps
     -  
     - pass
     - 36,478
     - 55.6%
     - IR 0.274%; 26 checks pass; mutants 22 of 30 and 12 of 20

Run 1: SRAMs on the wrong leaf
------------------------------

The SRAM clock pins were taken off ``clk`` before the tree and each was given a BUFx4 fed
from the input of the nearest buffer that drives registers. Two of those buffers sat
behind clock gates, so two SRAMs were clocked by an unrelated enable (a functional error
that equivalence would have caught), and the BUFx4 with the 25 fF SRAM pin added 71 ps:
the clock reached ``u_staging.g_bank[1].u_bank.u_sram/clk`` at 309.3 ps (slow, late)
against 187.2 ps at the earliest gated flops, and hold repair found 1,891 endpoints and
inserted 5,805 buffers.

Fix: the candidates are now only the buffers of the ungated tree (walked from the ``clk``
port through buffers, stopping at clock gates) that drive clock-gate or register clock
pins, and the SRAM buffer is a BUFx12f like the tree's own, fed from that leaf's input.
The SRAMs then see the edge with the clock gates, one gate delay ahead of the gated
registers, which is what their 50 ps of hold (55 ps with the 10% derate) wants.

.. list-table::
   :header-rows: 1

   * -  
     - run 1
     - run 2
   * - SRAM clock latency, slow
     - 309 ps
     - 163 to 167 ps
   * - register latency, slow
     - 187 to 250 ps
     - 187 to 250 ps
   * - hold endpoints before repair
     - 1,891
     - 956
   * - hold buffers
     - 5,805
     - 1,656 (none at SRAM pins)

The remaining hold buffers are on the input ports, whose minimum input delay is 0 from the
mean clock arrival (the port budget in the limits), and on scan shift paths.

Runs 3 to 7: congestion beside the SRAM pin fields
--------------------------------------------------

Global route at the platform's adjustment of 0.25 left 6 gcell edges one track over, at
(99.2, 50.7) beside the middle stack's pins and (38.2, 26.8) beside the west stack's, with
usage 24% overall. At 0.15 the route was clean, and detailed routing left 7 violations,
all on M4 where the two SRAMs of a stack abut (y = 46.8): five spacing and two short
markers, for example on a net into ``u_reorder.g_bank[0].u_bank.u_sram`` at
(33.205, 46.800).

The stacks got a gap. At 1.08 um the upper SRAMs' pins fell between M4 tracks (1,563 pins
without access); 0.96 um is 20 M4 pitches. That route then left one gcell edge
one track over beside the east stack's pin field, with the tightest area at 114% of what
detailed routing can fill, just outside the 4 um keep-out. With 6 um the tightest area fell
to 111%, global route had no overflow and detailed routing ended with 0 violations.

Run 7 figures
-------------

The final stage read a worst setup slack of 13.2 ps at the slow corner (total 0) and a
worst hold slack of 10.3 ps at the fast one. The tree's latency ran from 212.5 to 235.2 ps
with 22.7 ps of skew and a largest register clock slew of 47.4 ps. The sign-off's timing
run gave::

    setup_slack_ns=0.033457 hold_slack_ns=0.009837; clocks 10 of 10 passed

Stage times (make from the floorplan, 8 threads): floorplan 1 s, grid 1 s, placement 11 s,
tree and repair 14 s, global route 9 s, detailed route 9 s, fill and reports 3 s; GDS 7 s,
three view sessions 11 s, picture 7 s. The sign-off timing run took 8 min 14 s.

Run 8: the first whole sign-off
-------------------------------

Everything of the layout passed (placement, grid, routing, DRC on 58 of 288 windows, LVS,
equivalence, RTL match, gate-level simulation, crossings, clocks, slack, electrical) but
the static drop and the structure check::

    fail drop/VDD: 0.51629 % (at most 0.4), 3.61 mV at sram_clock_buffer_5 (194.238, 94.77)
    fail drop/VSS: 0.47729 % (at most 0.4), 3.34 mV at clkbuf_leaf_56_clk (144.018, 52.92)
    fail unread_input: 28 unread inputs not listed

Both drop peaks sit at large clock buffers on the 0.018 um M1 and M2 rails, half way
between two M5 straps 5.4 um apart. With the straps at 2.7 um the rail from a cell to the
nearest via stack is half as long. The unread inputs are csr_wr_data[31:5] (the lane
registers are five bits wide) and nbr_in_side[18] (first_hop, which only the local link
reads); both are now listed with their reasons. Coverage (branches 86%) and mutants
(17 of 30, 11 of 20) belong to the top bench.

Runs 9 to 12: denser straps
---------------------------

The doubled M5 straps and their via stacks took enough M2 and M3 room beside the west
pin field that global route ended 3 tracks over on M2 at (41 to 47, 70 to 73). Cells fill
about a third of the free rows, and at a target density of 0.60 the placer packs them
against the pin fields, so the density went to 0.50. The route was then clean and the
drop fell to 0.28%.

The sign-off timing run of run 10 found loc_in_valid driving three clock gate enables
directly: repair after the tree had moved them onto the port net to save a stage, and
sign-off wants a buffer at every port. The port nets are now dont_touch from placement
on. In the same run, hold read 4.7 ps at sign-off against 8.1 ps in the flow, so the
routed stage now repairs hold to the 10 ps margin, which took about 1,000 buffers on
the shift paths and input ports.

A global-route check that read the congestion report file was wrong: at the end of an
incremental route the report holds the first route's old markers . Both routes
now run without -allow_congestion and stop the stage on overflow.

.. list-table::
   :header-rows: 1

   * -  
     - run 7
     - run 12
   * - M5 strap pitch
     - 5.4 um
     - 2.7 um
   * - placement density
     - 0.60
     - 0.50
   * - static drop VDD / VSS
     - 0.516% / 0.477%
     - 0.276% / 0.265% (run 10)
   * - setup SS, flow
     - +13.2 ps
     - +23.7 ps
   * - hold FF, flow
     - +10.3 ps
     - +13.7 ps
   * - utilization
     - 55.0%
     - 55.6%

Run 12: the whole sign-off (00:44 to 01:08, 24.5 min with other runs on the machine)
------------------------------------------------------------------------------------

26 checks passed: lock, design, bench, coverage, size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions, gatesim. Only mutants failed, which rests on the
testbench and is listed in signoff/pending.

::

    setup_slack_ns=0.031212 hold_slack_ns=0.013503 (FF; SS hold 0.033, TT 0.021)
    drop/VDD 0.27414 % (at most 0.4), 1.92 mV; drop/VSS 0.24729 %, 1.73 mV
    clock_latency_ns=0.192 (SS mean), clock_skew_ns=0.031, port_skew_ns=0.016, clock_slew_ps=31.9
    router_violations=0, wire 397,062 um, 427,886 vias, power 42.8 mW (SRAMs at 2.0 mW each)
    fail all: 73.333 % (at least 85), 22 of 30 caught
    fail control: 60 % (at least 70), 12 of 20 caught

DRC ran on 58 of the 288 windows (the deck's sampling); 37,746 markers fall in rules that
stock blocks break too. Not run: antenna (the kit has none), levels, goals and faults
(nothing listed). The record check wrote runs/signoff.csv.

Stage times of run 12 (8 threads): synthesis 23 s, floorplan 1 s, grid 1 s, placement
16 s, tree and repair 15 s, global route 14 s, detailed route with routed repair 17 s,
final 5 s, GDS 6 s, views 14 s, picture 4 s.

