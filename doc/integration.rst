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

Clocks and port timing
======================

``clk`` (1.125 GHz) and ``reg_clk`` (250 MHz) are asynchronous to each other. The port
budgets in the specification (neighbor ports 400 ps, local ports 355 ps, egress grant in
at 320 ps and flits out at 260 ps, register port 2.0 ns) count from the mean arrival of
``clk`` at the engine's registers, not from the ``clk`` pin. The timing views carry the
engine's insertion delay, so the chip's clock tree must launch and capture the engine's
port data against that arrival, as it would for any hard macro. Port registers lie within
30 ps of the mean arrival at every corner.

``nbr_credit_*`` messages need no ready: the upstream engine must take one every cycle.
The switch must grant a flit with ``sop`` on ``egr_*`` only when the next hop's credits
cover its segment, generation and sequence; the engine cannot see those credits.

Resets
======

Both resets assert asynchronously and are synchronized inside. ``clk`` must run during
``rst_n`` (at least 16 cycles) and ``reg_clk`` during ``reg_rst_n`` (at least 4 cycles).
After ``rst_n`` each lane sends a credit reset to its neighbor before any grant, so the
upstream engine must drop its credits and partial chunks on it.

Power
=====

The engine's grid is fed from bumps over the whole block on M9: each rail's bumps on a
50 um pitch, the other rail's offset by 25 um in both directions. The static drop budget
of 3% per rail at 1.25 times full-load power is shared as 2.0% for the top and 0.4% for a
lane at full load.

Test
====

Scan shift runs at 100 MHz with ``scan_en`` and ``test_mode`` high. There are 24 chains:
``scan_in[2l]`` and ``scan_in[2l+1]`` run through lane ``l``, chains 16 to 22 hold the top's
``clk`` flops and chain 23 its ``reg_clk`` flops. Each SRAM has a March C- BIST, started
and read through the lane registers.
