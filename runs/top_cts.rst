======================================
Top clock tree and global route trials
======================================

The top was placed again on the lane views of the routed lane (run F), given its clock
tree and repaired at SS and FF, and taken to global route. No run reached zero global-route
overflow with timing nearly met, so detailed routing was not started.

Placement. The placement regions are inclusive and keep every other cell out, so
legalizing pushed every repair and port buffer of the egress region to its west face
(9,008 cells). Letting a cell that repair or the tree puts inside a region join it cut the
overflow at placement from 4,896 to 676 (adjustment 0.25) and the cells after the tree from
128,757 to 108,582. A 35% density cap at the egress region's north-east and south-east
corners during global placement relieved the corners, which sat at 121%.

Clock tree. With ICGx1 alone a lane-root or leaf gate drove up to 80 um of wire and the
register clock slew reached 200 ps (run ctsA, -571 ps). Moving each clock gate to the
middle of its loads and allowing ICGx2 to ICGx4 brought the slew to 48 ps. The builder's
skew is 66 ps against the 30 ps asked; the top has 3,631 clock gates, and no builder
option changed that much. Hold repair needed the kit's HB1 to HB4 hold cells (with
buffers alone hold stayed at -87 ps and the rows had no room for more). After the tree the
raw-reset bounds must add the mean clock arrival, since the resets' input delays count
from it; that took the reset paths from -571 ps to +48 ps.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS SS ps
     - TNS ns
     - hold SS / FF ps
     - overflow (adjustment)
     - cells
   * - F
     - placement
     - -2.4
     - -0.002
     - 
     - 676 (0.25), 411 (0.15)
     - 
   * - F
     - clock tree
     - -55.7
     - -0.21
     - +12.5 / +9.2
     - 420 (0.15)
     - 108,582
   * - F
     - global route with repair
     - -147.3
     - -7.3
     - +37.8 / +0.2
     - 305 before repair, 1,783 after
     - 161,697
   * - I
     - global route, each port's registers in a box at the middle of its pins
     - -136.4
     - -7.2
     - +15.5 / +10.0
     - 63 (0.15) after the tree
     - 

Repair on routed estimates inserted 58,937 buffers, most on nets over the lanes, and broke
the route (run F), so it must be kept to timing alone in the next pass. The egress trade-off
stays: placing each port's registers near its pins (run I) brings the overflow to 63, but one
select register per port then drives 281 muxes through twelve buffers and misses by 136 ps.
A registered or duplicated select per port in the RTL would let both close. The worst
setup paths after the tree are the top's ``scan_out`` pins in function mode.

The sign-off's power feed points in its configuration were written for the die of run T12
(977.920 x 488.960 um); the die of run F is 977.272 x 488.636 um, so they must be written
again before the top's IR check. The clock-tree and hold stages use cells (ICGx2 to ICGx4,
HB1 to HB4) that synthesis keeps out, which is intended but not yet written in the flow's
settings.
