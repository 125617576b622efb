==============================
Top placement: timing closure
==============================

Run T8 took the top RTL that reads only east-edge registers in the egress arbiter and
gives each region its own reset copy, with the routed lane's views, and placed at
-97.4 ps. The worst paths were the top's own scan chains in function mode: ``scan_in`` and
``scan_out`` are timed like every other port, and chains 16 to 23 started and ended far
from their north pins. Moving each chain's pin pair along the north edge over its own
flops and walking the chain from the south up (T9) gave -17.2 ps.

The remaining paths ended in the port registers at the east edge, where the result wires of
lanes 3 and 7 come in beside the crossbar. Stretching the egress region to the band's
edges (T10) met timing but overflowed global routing by 42,251, and a wider region of
lower density (T13) lost 178 ps, so both were taken back. Keeping the east pins within the
egress region's height (T12) met timing at +4.4 ps with an overflow of 4,868, which sits at
the egress region's north-east corner (worst 121%). Reruns of T12 gave the same figures.

.. list-table::
   :header-rows: 1

   * - run
     - WNS ps
     - TNS ns
     - overflow
   * - T7
     - -214
     - -12.9
     - 10,293
   * - T8
     - -97.4
     - -0.70
     - 4,712
   * - T12
     - +4.4
     - 0
     - 4,868

The raw-reset paths to the forced-low handshake pins are bounded to one clock period and
meet it with 101 ps to spare. Placement adds about 44,000 buffers on the band's long buses,
so the placed top holds about 103,000 cells against 53,399 from synthesis. The overflow must
reach zero before detailed routing, and the grant path into the FIFO read pointers
(+4.4 ps) has little margin.

.. image:: ../doc/images/larvikite_sre_place.png
   :width: 600
   :alt: placed top: lanes in two rows, the band between them with its placement regions

The picture of run T12, drawn by ``scripts/layout_image.tcl`` at 1.2 um a pixel, shows
the lanes in two rows facing the band, the neighbor pins on the west edge, the egress region
and pins at the east edge, the local pins under the south lanes and the regions of the edge
stages; at this scale the cells themselves are too small to show.
