=============================================
Lane outline and the rebuild of both levels
=============================================

Runs L13 (lane) and R5 (top), on commits a04fc29 to 9b8afe2, with the whole sign-off of
both levels on commit 761136e.

Lane shapes past the outline
----------------------------

Layout R4 needed a wiring ECO at the top because the lane's GDS reached past its outline:
the supply via stacks on the edge rails stood out by 17 nm on M3, 12 nm on M4 and 23 nm on
M5. The cause was the lane's core, which was the die. A row's rails are centred on the row's
edge, so the cells' M1 rails of the outermost rows, and the grid's M2 rails and the via
stacks up to M5 on them, lay half outside the outline. The top's copy of the lane abstract
ends at the outline, so its router could not see them.

The lane's core now ends one row (0.27 um) inside the die at the north and the south edge.
The outline is unchanged (234.576 x 117.72 um, 27,614 um2). The SRAM stacks moved up to the
first M4 track above the core's edge (0.288 um), since a first try at 0.27 um put all 2,084
SRAM pins off their tracks and detailed routing stopped on them (DRT-0073). The floorplan
check now holds the core to the die less one row at both long edges.

``make check-lane-outline`` reads every layer of the lane's GDS and lists each shape past
the outline. On L13 it lists none, and the GDS's bounding box over all layers is the
outline, (0, 0) to (234.576, 117.72). Its bad case, the same GDS with one M3 box 20 nm past
the south edge, fails::

    lane_spill: shapes past the outline: M3 1
    lane_outline: 1 shapes past the outline
    lane_outline: failed on its bad case, as it must

The top's ECO stage keeps no obstruction step: it stops if the lane's listing is not empty,
and otherwise only swaps thresholds.

Top global route
----------------

The rebuilt top's first global route ended with two gcell edges one track over their
adjusted capacity, at (688.6, 350.0) and (688.6, 352.8), and five rounds of incremental
rerouting after repair left two. Both edges lie at the west face of lane 5's egress repeater
strip, where 25 of the strip's registers stood in one column at x = 688.18 um, facing
their drivers to the west, with four clock gates beside them. More congestion iterations
(100 and 200) and ten rounds left the same two edges. The stage now gives the cells within
1 um of each edge that the congestion report lists two free sites on each side and legalizes
them within their regions. The first route went from 2 tracks to 0 (68 cells spread), and
the last round after repair from 1 to 0 (33 cells).

Timing ECO by rule
------------------

R4 swapped one named buffer to SLVT because timing across the hierarchy read a port path
0.3 ps short where the top alone read +9.5 ps. The stage now applies a rule in place of a
name: each data cell of a path with under 12 ps of setup slack at SS takes its SLVT twin of
the same footprint and pins, clock cells excepted.

.. list-table::
   :header-rows: 1

   * - figure
     - 5_2_route
     - 5_3_eco
   * - cells swapped to SLVT
     - 
     - 85, on 17 paths
   * - setup at SS
     - +1.6 ps
     - +12.3 ps
   * - hold at FF
     - +14.9 ps
     - +12.0 ps

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - L12 / R4
     - L13 / R5
   * - lane cells, synthesis / routed
     - 29,186 / 38,273
     - 29,192 / 38,059
   * - lane setup at SS / hold at FF (6_final)
     - not kept
     - +30.7 / +12.1 ps
   * - lane router violations
     - 0
     - 0
   * - top cells, synthesis / routed
     - 55,491 / 114,303
     - 55,498 / 115,782
   * - top setup at SS / hold at FF (6_final)
     - +2.9 / +14.9 ps
     - +12.3 / +12.0 ps
   * - top global route overflow
     - 0
     - 0 (2 before spreading)
   * - top router violations
     - 0
     - 0
   * - flat timing, setup at SS / hold at FF
     - +2.9 / +11.4 ps
     - +13.1 / +12.0 ps (flow's extraction)

Flat timing is ``make check-flat-timing TIMING_PARASITICS=flow`` on the flow's extraction of
both levels, run before the sign-off. Its worst setup path is ``nbr_in_data[1062]`` into
``g_ingress[4]``, and inside the lanes setup is +15.1 ps and hold +12.1 ps.

Whole sign-off of R5 and the test outputs (R6)
----------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean worktree of commit 761136e (layouts
L13 and R5), from 01:48. The lane's run ended SIGNOFF PASS::

    PASS  slack        36 of 36 items passed, 278 s
    PASS  drc          3 of 3 items passed, 1892 s
    PASS  gatesim      24 of 24 items passed, 2616 s
    PASS  mutants      2 of 2 items passed, 2659 s
    SIGNOFF PASS sre_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's run started at 02:38. By 06:04 it had passed every check that had ended, 20 in
all, among them::

    PASS  slack        42 of 42 items passed, 3700 s
    PASS  power        4 of 4 items passed, 3940 s
    PASS  mutants      2 of 2 items passed, 5566 s
    PASS  drc          3 of 3 items passed, 11028 s
            note: the deck ran on 961 of the die's 4802 windows; --seed draws others

Clocks, LVS, IR and routing were still running when the session closed, so the top's
verdict on R5 is not known, and ``make signoff`` did not reach its own checks.

The project's own checks, run from the same commit on the same build beside the top's run,
all passed but one: flat timing across the hierarchy, on the sign-off's parasitics of both
levels, missed setup by 1.3 ps::

    flat_timing: flat.slow    setup   -0.0013  +0.0237  +0.1004  +0.0249  -0.0013  1 of 194580
    flat_timing: views.slow   setup   -0.0015        -  +0.1093  +0.0249  -0.0015  1 of 56700
    flat_timing: worst setup path from u_lane3/u_merge.g_prefetch[1].fifo[1][170]$_DFFE_PP_/QN to scan_out[6]

Both misses end at test outputs, which carry a budget of 40% of the cycle in function mode.
On the flow's own parasitics the same run had read +13.1 ps. The two extractions differ on
long nets: the same top database timed with each SPEF gives, for the path into
``scan_out[0]``:

.. list-table::
   :header-rows: 1

   * - figure
     - flow's extraction
     - sign-off's extraction
   * - launch clock at ``u_lane0``
     - 414.7 ps
     - 427.5 ps
   * - last net into ``scan_out[0]``, delay and slew
     - 33.7 ps, 108.9 ps
     - 46.5 ps, 145.7 ps
   * - slack
     - +15.6 ps
     - -1.1 ps

Total resistance and capacitance over all nets agree within 4%, and setting the cut layers'
resistance before extraction changed nothing (the database already holds the kit's
figures), so the difference lies in how each extractor splits the long nets. The flow was
left as it is. The ECO stage now lists every path into the test outputs besides those under
its 12 ps margin, and their 52 data cells go to SLVT (137 cells in all). That is R6, on
commit 49d515c.

``make check-flat-timing`` on R6, with the sign-off's parasitics of R6 (``signoff run
--only parasitics``) and of L13, passes::

    flat_timing: flat.slow    setup   +0.0026  +0.0237  +0.1004  +0.0249  +0.0026  0 of 194580
    flat_timing: flat.fast    hold    +0.0113  +0.0115  +0.0197  +0.0113  +0.0114  0 of 194460
    flat_timing: worst setup path from loc_in_side[150] to g_ingress[6].u_loc.places_q[2]$_DFFE_PP_/D

The worst path is now a local input, with 2.6 ps to spare. R6 has had no whole sign-off
run: its only change from R5 is the threshold of 52 cells, but the sign-off of the design
needs ``make signoff`` on a commit that holds it.

Not run
-------

- Further draws of the top's DRC windows (``--only drc --seed N``): each must run alone,
  and the machine held the whole sign-off run through this session. The checked windows
  of the released layout are those of the whole run's own draw.
- ``make signoff`` on R6.
