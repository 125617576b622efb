==========================================
Top placement: regions for the edge stages
==========================================

Placed without regions (run T1), the top's pipeline registers drifted to the middle of
their long wires, the egress crossbar spread over the east half of the band and global
routing overflowed by 480,576 at the east end, with WNS -908 ps. The cause is that the
placer sees a register between two far pins as a two-pin net to balance, while the plan
puts each stage at a fixed place: the neighbor input registers at the west edge, the local
input registers where the south pins enter the band, each lane's reset and first egress
register at its pins, the register port and power controller in the middle, and the
crossbar and port registers at the east edge.

Inclusive regions for those groups (T2) cut the overflow by half. Holding the whole egress
in the east region crowded it (T2, TNS -1066 ns); holding only the port registers there
(T3) cleared the congestion but left the FIFO control paths long. Putting the gates that
feed only the egress into the east region as well (T5) gave -368 ps and an overflow of
2,208. With the project's SDC, the reduced top RTL and repair at placement (T6) the top
reached -263 ps, and moving the neighbor repeaters to 200 um west of their lane (T7)
-214 ps.

.. list-table::
   :header-rows: 1

   * - run
     - WNS ps
     - TNS ns
     - overflow
   * - T1
     - -908
     - -97
     - 480,576
   * - T5
     - -368
     - -91
     - 2,208
   * - T7
     - -214
     - -12.9
     - 10,293

The paths left at T7 need RTL: the egress arbiter reads the far lanes' repeater registers
across about 700 um of band through 12 levels of logic (-197 ps), the power controller
gathers its quiet conditions from both ends of the die in one cycle (-107 ps), the raw
reset reaches the handshake pins on three edges from the north pin (-137 to -203 ps), and
``scan_out`` in function mode ends chains far from their pins (-214 ps). Placement also
added about 42,000 buffers on the band's long buses. The band is only 6.3% utilized, so
its height is set by the 2:1 outline and the horizontal wiring, not by cell area.
