===========================
Power, IR drop and clocks
===========================

Most engines in the switch sit idle between collectives, so the engine is built to spend
little when no segment is open: each lane's clock stops at a clock gate in the top's lane
power controller, the top's stages load only on valid, and every register bank inside a
lane loads under an enable. This document gives the power of the routed engine at the
bench's three workloads, the static IR drop at full load, and the clock arrival that the
chip's clock tree must meet. The tables are written by scripts from the project's own
checks. Each names the databases it read and the commit of the checkout that ran it, with
the number of files that differed from that commit.

Power
=====

Power is taken at TT from the switching activity of netlist simulations of the routed
netlists. The testbench has three power workloads:

.. list-table::
   :header-rows: 1

   * - workload
     - test
     - what runs in the power window
   * - full load
     - ``+test=workload``
     - every lane merges a long stream on both links, 12,000 cycles after 2,000 of warm-up
   * - two lanes
     - ``+test=two_lanes``
     - lanes 0 and 5 merge as at full load, the other six have no open segment
   * - idle
     - ``+test=idle``
     - no open segment, and every register of the block is read through the register
       port, three times over, with ``POWER_STATUS`` read after each

Each run is made twice. The first finds the window, whose start and end the testbench
prints, and the second runs to the window's end and writes the activity of every net from
its start as SAIF. The lane level runs the top's RTL around the routed lane netlist in all
eight lanes, the top level runs the routed top netlist with the routed lane netlists inside
it. The activity of each net is given to every pin on it, and the clocks are removed before
power is computed, so that a stopped clock counts as stopped. The lanes' figures are the sum
of the eight lane scopes, each taken on the lane's database and parasitics, and the top's
are its own cells on the top's database.

Cells are counted in these groups: the clock tree (the buffers and clock gates that drive a
clock pin), registers, combinational cells and the leakage of all of them. The SRAM has a
single typical Liberty view, so its power is an estimate, and the specification's shares
are of standard-cell power alone.

.. include:: power_figures.rst

``make check-power`` runs the simulations and the power of both levels and fails when a
share is over its limit or fewer than 95% of the pins get an activity from the run.
``make power-report`` writes the tables above.

IR drop
=======

The static map is taken at 1.25 times full load, with the cells at 1.25 times their
full-load power and every SRAM at 2.5 mW (2.0 mW enabled, times 1.25). The two levels are
mapped one after the other. The lane is fed at its M6 supply pins, as the top's grid feeds
it, and loaded with the full-load power of lane 0 per instance. The top is fed at the M9
straps under its bumps, and each lane is one load of the lane's whole power. The drops of
the two levels add, so each rail's limit of 3% is shared as the plan gives it: 2.5% for the
top and 0.5% for a lane at this load (2.0% and 0.4% at full load).

In the pictures, a point inside a lane shows the lane's own drop at that point plus the
top's drop at that lane, which the solver gives as one figure for the lane, and the rest of
the die shows the top's map. Every point is an
instance's supply pin, fill and tap cells included, and each pixel shows the largest drop
of the points in it. The SRAMs are drawn as outlines.

.. image:: images/ir_vdd.png
   :width: 800
   :alt: VDD drop over the die at 1.25 times full load

.. image:: images/ir_vss.png
   :width: 800
   :alt: VSS drop over the die at 1.25 times full load

.. include:: ir_figures.rst

``make check-ir`` maps both levels and fails when a level misses its share or the two
together miss 3%. ``make ir-report`` draws the pictures and writes the tables.

Clocks
======

Port budgets count from the mean clock arrival at the engine's registers. The tables give,
at each corner, the arrival at every register and at the port registers (the first register
behind a data input and the last before a data output), each taken midway between its early
and late arrival. The lane's figures are its own, from its ``clk`` pin. The top's are its own
registers, which set the reference of its port budgets, and the top with its lanes adds, for
each lane, the arrival at the lane's clock pin to the lane's own figures of the same corner.

.. include:: clock_figures.rst

``make clock-report`` runs each level and corner in a session of its own and writes the
tables. The SRAM's one typical view serves at every corner, and the parasitics are the
flow's extraction of each level. The lane's own figures take its ``clk`` pin as driven by
the buffer of its constraints, not by the top's tree, so the top-with-lanes row is close
but not exact. The sign-off's own clock, power and IR checks are separate, and these
tables do not stand in for them.
