==================================
Top detailed route and final layout
==================================

The top was taken from synthesis to a routed, filled and streamed layout on the sliced
egress RTL (each switch port's flit mux in eight 36-bit slices, each slice with its own
copy of the pick registers) and, for the final run, the lane of commit 84fb873 with its
views (234.576 x 117.72 um). The die is 978.352 x 489.176 um (478,586 um2), with the lanes
at x 5.040 + n * 244.560 um in rows at y 5.130 (lanes 0 to 3, R0) and 366.390 um (lanes 4
to 7, MX) and a band of 243.54 um between them. Synthesis gives 55,491 cells, of which
22,968 are registers. Most of the work below was done on the lane before that commit
(234.792 x 117.72 um, die 979.216 x 489.608 um), and the final run took the same flow
over without a change.

Clock tree. The placement regions are inclusive, so legalizing kept the tree's buffers out
of them. The leaf buffers of the egress registers stood up to 90 um from their sinks, and
the clock slew at the registers reached 152 ps, with a latency spread of 396 ps. The
regions now end with placement, since the cells that they place stay where they are. The
largest register clock slew fell to 45 ps and the tree's skew to 18 ps (the builder's
figure), and setup after the tree went from -52 to -43 ps.

Global route. Repair on global routes had put 58,937 buffers on nets into and over the
lanes, as cures against switching neighbours that no limit asks for. With those cures off
the repair adds about 1,600 buffers for the limits and timing besides the hold cells. What
was left was a few tracks of overflow at the port column's west face, at the ends of the
local input strips and at the egress repeater strips, which face the result pins of the
next lane. Three changes took it to zero. The port boxes share 80% of the egress pins'
span instead of 60%, the local strips and the repeater strips are laid out at lower
density (0.22 and 0.13), and the stage anneals the placement before it routes, routes
without regard to slack and reroutes the remaining overflow in rounds without edits. The
global route keeps 12% of each layer for detailed routing (8% on M6, whose supply straps
the router already counts), against 15% in the lane.

Detailed route. The first detailed route left 35,323 violations, 14,269 of them shorts
between the top's wires and the lanes' obstructions at the lane pins. The lane view's
obstructions reach 23 nm past the lane's outline on every layer and cover the pins, so
every wire onto a lane pin shorted them. The top now reads a copy of the abstract whose
obstructions end at the outline and, on the pin layer M5, 72 nm short of the pins. The
route then closed in 89 s with no violation. The routed stage first repaired setup and
hold in function and then hold with the scan enable free. Before, the free scan enable
left setup 690 ps short (its tree is timed in one core cycle), and the repair did not
touch setup at all.

From the final run's logs::

    global route: overflow 0 tracks
    global route after repair: overflow 1 tracks
    global route, round 1: overflow 0 tracks
    5_1_grt slow: worst setup -7.3 ps, total -7.3 ps, worst hold 27.8 ps
    5_1_grt fast: worst setup 162.4 ps, total 0.0 ps, worst hold 4.6 ps
    Number of violations = 0.
    Routed: setup slack -14.351, total -163.546, hold slack -14.428, pins at or over limits 0.
    Round 1 kept: setup slack 0.704, total 0.000, hold slack 10.013, pins at or over limits 0.
    6_final slow: worst setup 0.7 ps, total 0.0 ps, worst hold 29.7 ps
    6_final fast: worst setup 207.1 ps, total 0.0 ps, worst hold 10.0 ps

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS SS ps
     - TNS ns
     - hold SS / FF ps
     - overflow
     - cells
   * - previous session, F
     - global route
     - -147.3
     - -7.3
     - +37.8 / +0.2
     - 1,783 (0.15)
     - 161,697
   * - K2
     - global route
     - -7.2
     - -0.03
     - +35.5 / +10.2
     - 28 (0.15)
     - 113,237
   * - lane before 84fb873
     - global route
     - +0.5
     - 0
     - +27.9 / +4.8
     - 0 (0.12)
     - 113,388
   * - lane before 84fb873
     - routed, filled
     - +11.3
     - 0
     - +43.1 / +12.4
     - 0 violations
     - 118,179
   * - final, lane of 84fb873
     - global route
     - -7.3
     - -0.01
     - +27.8 / +4.6
     - 0 (0.12)
     - 110,000
   * - final, lane of 84fb873
     - routed, filled
     - +0.7
     - 0
     - +29.7 / +10.0
     - 0 violations
     - 110,365

Cells are counted without the 18,615 taps and end caps. The placed top holds more than
twice the cells of synthesis, because the band's long buses need repeaters and the input
ports need about 6,000 hold cells, so the limits' 40,000 is far off. The merged GDS puts
the lane's own layout in place of each lane cell (445 cells in all), and the lanes stand
where the DEF puts them. A trial of the routed stage with a setup margin of 10 ps in its
repair ended at +5.7 ps instead of +0.7 ps (hold unchanged); it is not in the flow.

Sign-off timing
===============

A first sign-off run (slack, electrical, clocks, parasitics, placement and routing) stopped
after 44 minutes without a verdict. The one-site fillers then gave the band 7.2 million
instances, and each timing corner took 20 GB. With decap cells placed first the same
layout (setup +0.7 ps SS and hold +10.0 ps FF in the flow's final report) was signed off
again, and these groups passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - placement
     - PASS, 4 of 4 items
   * - electrical
     - PASS, 13 of 13 items (neither Liberty nor the SDC limits fanout)
   * - parasitics
     - PASS, 3 of 3 items
   * - slack
     - PASS, 42 of 42 items (the lanes timed by their views, not flat)

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst setup ps
     - worst hold ps
   * - func, SS
     - +5.3 (nbr_in_data to the west input registers of lanes 2 and 4)
     - +30.6
   * - func, TT
     - +157.2
     - +18.1
   * - func, FF
     - +227.6
     - +8.2 (scan inputs of the neighbor input registers)
   * - shift, SS
     - +4,389
     - +30.6
   * - shift, TT
     - +4,727
     - +18.1

At TT the registers of clk are clocked 470.6 to 500.8 ps after the edge, and the input and
output registers of the west, south and east ports lie within 17.3 ps of the mean at SS
and TT, inside the 30 ps that the clocks check allows. That run (on commit 40e5c70) ended
before its clocks and routing checks: the machine ran out of memory while a whole sign-off
run of the same top and the project's own checks ran beside it.

Scan and the last rebuild
=========================

The first whole sign-off of the top found ``scan_out[18]`` and ``scan_out[21]`` with two
drivers, and equivalence found six lane inputs changed. Synthesis had shared each port's
tie with constant ``csr_wr_addr`` bits of lanes 0 and 1. The stitch moved the port onto its
chain's last net and left the tie's net under the port's name, so the netlist read that net
as the port. The stitch now renames such a net. The project's scan shift check then found
chain 17 forked and looped: several register-port flops that capture held ``reg_clk`` data
reached one flop, which the stitch took as the second stage of each of them, so it stood in
the chain more than once. A second stage now follows one first stage only. The rebuild
from the floorplan (run R3 of the run table) ends at +2.9 ps setup at SS and +14.9 ps hold
at FF in the flow's final report, and all 24 chains shift clean (0 of 6,144 compared bits
wrong, 82,900 scan flops). Its whole sign-off is in the README.

Not checked
===========

The fast-corner hold of +8.2 ps at sign-off on run R2 was 1.8 ps under the flow's own
margin of 10 ps.
