=================
Integration notes
=================

These notes are for the team that places Larvikite-SRE in the switch. The engine is one
hard block, ``larvikite_sre``, with eight lanes inside. Its ports, link rules and
registers are in the Larvikite-SRE interface specification, and its structure in the
Larvikite-SRE design plan.

Views
=====

``make handoff`` builds, from a clean checkout, the views of both levels into
``build/handoff/``, one folder a level, with ``MANIFEST.sha256`` beside them holding the
checksum of every file:

.. list-table::
   :header-rows: 1

   * - view
     - ``sre_lane``
     - ``larvikite_sre``
   * - layout
     - ``sre_lane.gds``
     - ``larvikite_sre.gds`` (lanes merged in)
   * - abstract
     - ``sre_lane.lef``
     - ``larvikite_sre.lef``
   * - timing
     - ``sre_lane_{slow,typical,fast}.lib``
     - ``larvikite_sre_{slow,typical,fast}.lib``
   * - netlist
     - ``sre_lane.v``
     - ``larvikite_sre.v``
   * - parasitics
     - ``sre_lane_{slow,fast}.spef``
     - ``larvikite_sre_{slow,fast}.spef``
   * - constraints
     - ``sre_lane_{func,shift}_{slow,fast}.sdc``
     - ``larvikite_sre_{func,shift}_{slow,fast}.sdc``

Each Liberty view is a timing model of its level at one corner. Its delay arcs carry no
derate, since the chip applies its own; its setup, hold, recovery and removal arcs fold the
level's internal data and clock paths into one figure, to which no derate at the chip
applies, so they are written with the derates of the level's own constraints (5% OCV).

The kit has no layout of the SRAM, so its cell (``fakeram7_64x256``) is empty in both GDS
files and must be filled from the SRAM's own layout. The abstracts match the outlines of their GDS
files. In ``larvikite_sre.lef`` every signal pin lies on its edge of the interface
specification, on M4 or M6 at the west and east edges and on M7 at the north and south edges,
the obstructions cover the outline on every layer except a notch around each pin, and the
supply pins are the M9 straps under the bump pads.

The constraints are plain SDC, one file for each mode and corner. Port budgets count from the
mean clock arrival at the registers, and each file adds the arrival at its corner into its port
delays, so a file is timed only with the Liberty and parasitics of its corner and with clocks
propagated. ``make check-handoff`` times each file in a fresh session on the netlist, Liberty
and parasitics above and compares its worst setup and hold slack with the sign-off run of that
mode and corner, within 2 ps. In OpenSTA the kit's clock gate passes no rising edge while it is
held open, which leaves the gated registers untimed in shift mode, so the check reads copies of
the kit's sequential libraries without that arc's condition, as sign-off does.

Pins
====

The die is 978.352 x 489.176 um. Every signal pin lies on the edge that faces the logic it
meets in the switch: the neighbor link on the west edge, the local links on the south edge,
the egress on the east edge, and the clocks, resets, register port and scan on the north
edge. On the west and east edges each lane's or port's bus is split between M4 and M6, half
of its bits on each, at a pitch of 0.192 um on each layer. Groups 0 to 3 run upward from
the south end of their span, and groups 4 to 7 downward from its north end, so that groups 3
and 7 meet in the middle. The figures below are read from the routed top of run R5
(``build/larvikite_sre/6_final.def``).

.. list-table:: Pins by edge
   :header-rows: 1

   * - edge
     - interface
     - layer
     - pins
     - pitch
     - span and order
   * - west
     - ``nbr_in_valid``, ``nbr_in_data``, ``nbr_in_side``, ``nbr_in_ready``
     - M4 and M6
     - 2,256
     - 0.192 um within a lane's bus
     - y from 128 to 361 um, one group of 283 pins for each lane (25 um)
   * - west
     - ``nbr_credit_*``
     - M4 and M6
     - 152
     - 0.192 um
     - y from 155 to 334 um, inside the lanes' neighbor groups
   * - south
     - ``loc_in_valid``, ``loc_in_data``, ``loc_in_side``, ``loc_in_ready``
     - M7
     - 2,264
     - 0.192 um
     - x from 80 to 922 um, under the four lane columns: lane ``l`` at the west end of
       column ``l`` mod 4 and lane ``l`` + 4 beside it (49 um of data each)
   * - east
     - ``egr_valid``, ``egr_data``, ``egr_side``, ``egr_lane``, ``egr_grant``
     - M4 and M6
     - 2,288
     - 0.192 um
     - y from 144 to 345 um, one group of 286 pins for each switch port (22.5 um)
   * - north
     - ``reg_*``, ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``, ``scan_en``, ``test_mode``
     - M7
     - 87
     - 0.192 um
     - x from 473 to 490 um, in the middle of the edge
   * - north
     - ``scan_in``, ``scan_out``
     - M7
     - 48
     - 0.384 um within a pair
     - x from 10 to 964 um; chains 0 to 15 in pairs above their lanes' columns

The exact place of every pin is in ``larvikite_sre.lef``. The supply pins are the M9
straps under the bump pads (VDD and VSS, 0.7 V).

Clocks and port timing
======================

``clk`` (1.125 GHz) and ``reg_clk`` (250 MHz) are asynchronous to each other. The port
budgets in the specification (neighbor ports 400 ps, local ports 355 ps, egress grant in
at 320 ps and flits out at 260 ps, register port 2.0 ns) count from the mean arrival of
each clock at the engine's own registers, not from the clock pin. The chip's clock tree
must therefore balance the sinks that launch and capture the engine's port data to that
arrival, as it would for any hard macro with its insertion delay in its timing views. The
hand-off SDC files state the arrival as numbers at each corner.

.. list-table:: Mean clock arrival at the top's registers (R14 on the build of 719a75f, flow's parasitics)
   :header-rows: 1

   * - corner
     - ``clk``, all registers
     - ``clk``, port registers (farthest from the mean)
     - ``reg_clk``
   * - slow (SS, 0.63 V, 100 C)
     - 643.9 ps (626.2 to 660.3)
     - 646.4 ps (16.4 ps)
     - 167.9 ps
   * - typical
     - 489.4 ps
     - 491.4 ps (13.1 ps)
     - 124.8 ps
   * - fast
     - 402.9 ps
     - 404.3 ps (14.8 ps)
     - 101.7 ps

Port registers lie within 30 ps of the mean arrival at every corner. The power and clock
document (Power, IR drop and clocks) gives the full tables, lanes included.

``nbr_credit_*`` messages need no ready: the upstream engine must take one every cycle.
The switch must grant a flit with ``sop`` on ``egr_*`` only when the next hop's credits
cover its segment, generation and sequence, since the engine cannot see those credits.

Resets
======

Both resets assert asynchronously and are synchronized inside. ``clk`` must run during
``rst_n`` for at least 16 cycles and ``reg_clk`` during ``reg_rst_n`` for at least 4
cycles. After ``rst_n`` each lane sends a credit reset to its neighbor before any grant,
so the upstream engine must drop its credits and partial chunks on it.

Power
=====

The engine's grid is fed from bumps over the whole block on M9: each rail's bumps on a
50 um pitch, the other rail's offset by 25 um in both directions, with 16 um pads. The
top's abstract cuts its VDD and VSS pins to the M9 straps under the pads.

.. list-table:: Supply figures (R14 and L17 on the build of 719a75f, at TT from the bench's full-load activity)
   :header-rows: 1

   * - figure
     - value
   * - standard-cell power at full load
     - 191.2 mW (lanes 135.1, top 56.1)
   * - SRAM power at full load
     - 152.6 mW by the SRAM's typical-only model (estimate); 96 mW at the plan's 2.0 mW each
   * - current per rail at full load, SRAMs at 2.0 mW
     - about 410 mA (287 mW at 0.7 V)
   * - static drop at 1.25 times full load, SRAMs at 2.5 mW
     - VDD 1.166%, VSS 1.370% of 0.7 V (lane plus top)

The drop limit is 3% per rail at 1.25 times full-load power, counted from the bump. The
engine's share is split as 2.5% for the top and 0.5% for a lane at that load (2.0% and 0.4%
at full load), so the chip's grid up to the bumps has what remains of its own budget. The
power and clock document gives the tables by group and workload and the maps.

Test
====

Scan shift runs at 100 MHz with ``scan_en`` and ``test_mode`` high. There are 24 chains,
all clocked by ``clk`` except chain 23.

.. list-table:: Scan chains (R14 and L17 netlists, traced by ``scripts/scan_chains.py``)
   :header-rows: 1

   * - chains
     - content
     - clock
     - flops each
   * - 0 to 15
     - ``scan_in[2l]`` and ``scan_in[2l+1]`` run through two of lane ``l``'s four chains
       of 1,917 to 1,920 flops; the odd chains invert
     - ``clk``
     - 3,837 to 3,840
   * - 16 to 22
     - the top's ``clk`` flops
     - ``clk``
     - 3,258 to 3,302
   * - 23
     - the top's ``reg_clk`` flops
     - ``reg_clk``
     - 84

In all, 84,380 scan flops. A full load or unload therefore takes 3,840 shift cycles, 38.4 us
at 100 MHz.

Each lane's six SRAMs have a March C- BIST, run through the lane's registers at
0x100 + 16 ``l``. Writing 0x2 (``COMMAND.bist_start``) to index 0x1 starts it on an idle
lane. ``STATUS`` (index 0x2) shows ``bist_busy`` (bit 1) and then ``bist_done`` (bit 2)
646 ``clk`` cycles after the lane takes the write, with ``bist_fail`` (bit 3) and
``BIST_FAIL`` (index 0x7) naming the failing SRAMs. A lane with an open segment, a
staged chunk or a BIST running refuses the start and sets ``bist_refused`` (bit 4). The SRAMs' contents are
lost.

Estimated, not run, or open
===========================

- The SRAM has a typical-only timing and power model. Paths that touch it are estimates at
  every corner (the sign-off derates them by 10%), and so is every SRAM power figure.
- The kit has no layout of the SRAM: its cell is empty in the GDS files, and DRC and LVS
  take it as its LEF pins.
- The kit has no LVS deck: the sign-off traces metal and vias to the cells' pins and
  extracts no devices.
- DRC checks a draw of the top's 10 um windows (961 of 4,802 in the whole sign-off run); the
  others are unchecked.
- The clock arrival and power tables above use the flow's extraction, not the sign-off's.
- The lane clock gates take ``scan_en`` on their test pin, as the interface specification
  states, so in scan capture a stopped lane stays stopped.
