=================================
Top ECO at the lanes' edges (R4)
=================================

The whole sign-off of layout R3 (commit a78406e) failed DRC on one marker::

    rule/M3.S.6  1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (549.31, 366.37) in larvikite_sre

Cause
-----

The marker sits 20 nm below the south edge of lane 6 (a mirrored lane, outline from
y = 366.390 um). Two M3 shapes meet there corner to corner, 16.6 nm apart:

.. list-table::
   :header-rows: 1

   * - shape
     - owner
     - box (um)
   * - M3 wire and its V2 landing, net ``net22324``
     - top
     - (549.288, 366.051) to (549.306, 366.359)
   * - M3 enclosure of a V2/V3 stack on the lane's edge rail
     - lane
     - (549.315, 366.373) to (549.405, 366.407)

The lane's supply via stacks on its north and south rails reach past its outline by 17 nm
on M3, 12 nm on M4 and 23 nm on M5. The top routes against its own copy of the lane
abstract, whose obstructions end at the outline (they used to cover the lane's pins), so
the router never saw these shapes. A KLayout read of the lane's GDS counts, for each lane,
127 such shapes on each of M3, M4 and M5, 381 V2 and 254 each of V3 and V4 cuts, and the
edge-rail pieces on M1, M2 and V1. In the merged GDS of R3 two top shapes lay within 25 nm
of one: the marker's M3 wire, and an M5 wire of ``net24579`` 23 nm below a strap end of
lane 4 (legal for M5, but close).

Fix
---

A new stage, ``5_3_eco``, runs between detailed routing and fill on the routed database
(``flow/larvikite_sre/eco.tcl``, with ``lane_spill.py`` listing the lane's shapes past its
outline from its GDS):

1. Every spill shape of every lane becomes an obstruction of the top on its layer (86,944
   in all).
2. Top nets with a wire within 32 nm of a spill shape on the same layer lose their wires:
   six nets, the two above and four M2 nets along the rails' ends.
3. The router routes them again in their guides: 5 violations after the first pass, none
   after the second. The obstructions are then removed.
4. The first buffer of ``egr_grant[1]`` (``rebuffer16``) goes from BUFx2 RVT to BUFx2
   SLVT in place, same footprint and pins. Flat timing across the hierarchy had read
   -0.3 ps at SS on ``egr_grant[1]`` to ``u_egress.g_lane[7].read_ptr_q[1]``, where this
   buffer drives 16.6 fF in 77 ps.

Fill, the final database, the GDS and the views follow from the new stage as before. The
stage takes about two minutes at eight threads.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - R3
     - R4
   * - flow, SS setup / FF hold (6_final)
     - +2.9 / +14.9 ps
     - +2.9 / +14.9 ps
   * - top shapes on M3 to M5 within 25 nm of a lane's spill shape (scratch KLayout read)
     - 2
     - 0
   * - flat timing, SS setup (worst path)
     - -0.3 ps (``egr_grant[1]``)
     - +2.9 ps (``egr_grant[3]`` to ``clockgate$_3594/ENA``)
   * - flat timing, FF hold
     - +11.4 ps
     - +11.4 ps

Flat timing is ``make check-flat-timing`` with the sign-off's extraction of both levels;
inside the lanes it stays at +4.6 ps.

Whole sign-off
--------------

The whole sign-off of the top on commit ee50968 (layout R4, lane L12) ran from 18:49 to
22:30 at eight jobs and ended SIGNOFF PASS::

    PASS  gatesim      24 of 24 items passed, 836 s
    PASS  slack        42 of 42 items passed, 1407 s
    PASS  mutants      2 of 2 items passed, 3033 s
    PASS  drc          3 of 3 items passed, 5836 s
            note: the deck ran on 961 of the die's 4802 windows; --seed draws others
    PASS  clocks       16 of 16 items passed, 10395 s
    PASS  lvs          7 of 7 items passed, 11953 s
    PASS  ir           2 of 2 items passed, 12742 s
    PASS  routing      6 of 6 items passed, 13210 s
    SIGNOFF PASS larvikite_sre: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - R3, commit a78406e
     - R4, commit ee50968
   * - verdict
     - FAIL (DRC, one M3.S.6 marker)
     - PASS
   * - setup at SS, func
     - +6.6 ps
     - +9.5 ps
   * - hold at FF
     - +14.6 ps
     - +14.6 ps
   * - static IR drop, worst rail
     - 1.34% (VSS)
     - 1.34% (VSS)
   * - power, workload at TT
     - 405.8 mW
     - 405.8 mW

Not run or not finished:

- The first whole run on commit 5aba56c (wiring ECO alone) was stopped at 18:47, twenty
  minutes in, once the buffer swap was added. It had passed lock, size, structure,
  design, bench, equivalence, coverage and rtl.
- The deck checks a draw of 961 of the 4,802 windows. A second draw (``--only drc --seed
  2``, six jobs) was started beside the whole run and was killed by the kernel at 21:46,
  out of memory, after 421 windows. It gave no verdict, so the other windows stay
  unchecked.
