Oleander-MPS power grid
=======================

Each partition has its own grid from M1 to M6, with its supply pins on M6.
The cluster top has a grid from M1 to M9 that feeds its own rows, reaches
down to the partitions' M6 pins through M7, and takes the supply from the
package bumps on M9. M8 and M9 carry power only. The reasons for the layers
and the IR budget of each level are given in the implementation plan (Power
grid and IR drop).

Every figure below is set in the flow's grid scripts of the two levels. The
figures were checked against the grid stage's DEF of each level, as built
from the current sources, with ``make grid-summary``, which lists every
supply strap and via of both DEFs. Positions that the grid generator snaps
to the routing tracks are given as built. Coordinates are in um from the
level's own origin. The core of each level starts 1.080 um inside its die.

In the tables, a pair is one VSS and one VDD strap side by side, and the
pitch is the distance from one pair to the next. The offset is the distance
from the core's edge to the centre of the first strap.


Partition grid
--------------

The partition's core is 87.750 x 175.770 um (1.080 to 88.830 um by 1.080 to
176.850 um).

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pair spacing
     - Pitch
     - First strap
     - Straps per net
   * - M1
     - horizontal
     - 0.018
     - on the rows
     - 0.540 (one rail per row edge)
     - VSS on the core's lower edge, VDD 0.270 above
     - 326
   * - M2
     - horizontal
     - 0.018
     - on the M1 rails
     - 0.540
     - as M1
     - 326
   * - M5
     - vertical
     - 0.120
     - 0.072
     - 3.504 over each SRAM column, 9.744 between the columns
     - VSS at x = 1.596 (offset 0.516), VDD at 1.788
     - 13
   * - M6 (supply pins)
     - horizontal
     - 0.288
     - 0.096
     - 5.400 (5.376 and 5.440 on the tracks)
     - VSS at y = 3.792 (offset 2.712), VDD at 4.176
     - 33 VSS, 32 VDD

The M5 straps stand in three bands. The bands over the two SRAM columns
hold three pairs each, at x = 1.596 to 8.796 um in the west and 80.988 to
88.188 um in the east. The middle band holds seven pairs from x = 15.516 to
74.172 um. A band's pitch is the widest that does not exceed its limit
(4.0 um over the columns and 10.8 um in the middle) with the outer pairs at
its edges, rounded down to 0.048 um. A strip of 6.08 um beside the bank SRAM
pins of each column (x = 9.44 to 15.52 um and 74.39 to 80.47 um) is kept free
of M5 straps, because the SRAM buses turn from M4 to M5 there and their hold
buffers stand there.

The M6 straps run the full width of the core and are the partition's supply
pins (``VDD`` and ``VSS`` in its abstract). The partition's abstract blocks
M1 to M6 over the whole outline.

.. list-table::
   :header-rows: 1

   * - Connection
     - Where
     - Cuts
   * - M1 to M2
     - along every rail
     - one row of 18 x 18 nm cuts at a 36 nm pitch
   * - M2 to M5
     - every crossing of an M5 strap with a rail of its net
     - stacked V2 (three cuts), V3 (two cuts) and V4 (two cuts)
   * - M5 to M6
     - every crossing of an M5 and an M6 strap of one net
     - two 24 x 288 nm cuts at a 58 nm pitch
   * - SRAM M4 rails to M5
     - every crossing over an SRAM
     - V4, two cuts

The M2 rails give each rail via an M2 cap. Vias from M1 straight up to M5
break the V1 spacing rule beside the cells' own cuts.


Top grid
--------

The top's core is 375.408 x 278.100 um (1.080 to 376.488 um by 1.080 to
279.180 um).

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pair spacing
     - Pitch
     - First strap
     - Straps per net
   * - M1
     - horizontal
     - 0.018
     - on the rows
     - 0.540
     - VSS on the core's lower edge, VDD 0.270 above
     - 185 VSS, 184 VDD
   * - M2
     - horizontal
     - 0.018
     - on the M1 rails
     - 0.540
     - as M1
     - 185 VSS, 184 VDD
   * - M5
     - vertical
     - 0.120
     - 0.072
     - 10.800
     - VDD at x = 3.756 (offset 2.676), VSS at 3.948
     - 35
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 10.800 (10.816 and 10.752 on the tracks)
     - VDD at y = 3.088 (offset 2.008), VSS at 3.472
     - 26
   * - M7
     - vertical
     - 0.544
     - 0.544
     - 10.800 (10.816 and 10.752 on the tracks)
     - VDD at x = 5.072 (offset 3.992), VSS at 6.160
     - 35
   * - M8
     - horizontal
     - 2.000
     - 1.000
     - 12.000
     - VDD at y = 4.080 (offset 3.000), VSS at 7.080
     - 23
   * - M9 (supply pins)
     - vertical
     - 2.000
     - 1.000
     - 6.000
     - VDD at x = 2.080 (offset 1.000), VSS at 5.080
     - 63 VDD, 62 VSS

The M1 and M2 rails cover the top's own rows, in the record strip below the
partitions and in the shared strip above them. The M5 and M6 straps feed the
same rows, pass over the SRAMs, which block M1 to M4 only, and stop at the
partitions' edges. M7, M8 and M9
run over the whole core, partitions included. M8 and M9 are 2 um wide, the
widest that the deck allows on these layers, so VDD and VSS alternate on M9
every 3 um. The M9 straps are the cluster's supply pins.

.. list-table::
   :header-rows: 1

   * - Connection
     - Where
     - Cuts
   * - M1 to M2, M2 to M5, M5 to M6
     - as in the partition
     - as in the partition
   * - M6 to M7
     - every crossing of an M6 and an M7 strap of one net, and of an M7 strap
       with a partition's M6 pin of its net
     - 4 x 7 cuts of 32 x 32 nm at a 78 nm pitch (4 x 6 or 4 x 4 where the
       strap passes the end of a pin)
   * - M7 to M8
     - every crossing of one net
     - 26 x 7 cuts of 32 x 32 nm at a 78 nm pitch
   * - M8 to M9
     - every crossing of one net
     - 17 x 18 cuts of 40 x 40 nm at a 114 nm pitch
   * - SRAM M4 rails to M5
     - every crossing over an SRAM
     - V4, two cuts

The grid generator would place the V6 and V8 cuts at the least pitch of the
technology LEF, which the kit's deck rejects. The grid script therefore sets
the cut pitch of both, 0.078 um on V6 and 0.114 um on V8.


Partition connection
--------------------

The top reaches each partition only through its M6 pins. The M7 straps run
over the partitions, and every crossing of an M7 strap with a partition M6
pin of the same net has a V6 array. Because the 10.8 um strap pitch does not
divide the 93.888 um partition pitch, eight or nine M7 straps of each net
cross each partition, and each partition's pins get 256 to 297 V6 arrays per
net. The floorplan check of the top confirms that all 260 M6 supply pins of
the four partitions meet M7 straps of their net.


Bump feed
---------

The bumps form an array of 8 x 6 at a 50 um pitch, 25 um square, centred on
the cluster's outline. The first bump centre is at (13.784, 15.130) um and
the last at (363.784, 265.130) um. VDD takes the south-west bump, and VDD
and VSS alternate in both directions, so a rail's nearest bumps are 70.7 um
apart. Each bump lands on the M9 straps of its own net under its footprint,
four or five pieces with 8.0 to 9.0 um of strap width in all.

The bump map of the sign-off configuration is generated from the built grid
by the bump map script. It gives the IR analysis nine feed points on every
piece of own-net M9 under each bump. A package array at another pitch or
origin lands on other pieces of M9, so its bump map must be generated again
and the IR analysis of the top repeated.
