Release 4.0: the eight-bank derivative
======================================

Release 4.0 is the cluster with eight banks a table (Implementation plan,
Eight-bank derivative (release 4.0)), built by ``make BANKS=8`` from the same
sources as the four-bank product. The sign-off figures below come from the
recorded runs (``SIGNOFF_FLAGS=--record``) of 2026-12-27 in the project's
checkout, with ``build/`` linked to a folder that started empty that day: the
partition's run from 15:29 to 15:50 UTC on the sources of commit ``e9bbb86``,
and the top's from 15:50 to 16:17 at commit ``1f790cf``. The own checks ran
on those runs afterwards. The release run repeated the sign-off of both
products from a clean clone (Release runs).

The four-bank product was rebuilt in the same folder from the new sources.
Release 3.0's final DEFs met ``runs/release_3_0.sha256`` and the recovery then
met ``runs/release_3_1.sha256`` at both levels; the four-bank partition
netlist, and the partition's layouts through ``final.def``, were byte for
byte those of release 3.1's build after every change to the flow.

First placement
---------------

The partition's first placement at 850 MHz (scan flip-flops, clock gates,
OCV and uncertainty in, wires estimated from the placement) was read by
path group before any fix (``make BANKS=8 path-groups-partition
PATH_GROUPS_STAGE=place``), and again after the clock tree of the layout
that was signed off.

.. list-table::
   :header-rows: 1

   * - Path group
     - First placement (ps)
     - After the tree, signed-off layout (ps)
   * - bank loop: SRAM read to SRAM write
     - +102.2
     - +30.1 (14 endpoints under 50 ps)
   * - bank: SRAM read to event register
     - +67.5
     - +43.9
   * - crossbar to the banks (record lanes to sixteen banks)
     - +105.2
     - +64.3
   * - conflict queues and forwarding
     - +105.2
     - +59.4
   * - reservoir
     - +23.3 (3 endpoints under 50 ps)
     - +46.4
   * - event path to the north edge
     - +107.3
     - +81.6
   * - event queue grant round trip
     - +318.2
     - +316.3
   * - register block counters
     - +150.3
     - +125.7
   * - ingress filter and hash
     - +160.5
     - +134.7
   * - north outputs
     - +161.5
     - +118.3
   * - north inputs
     - +81.5
     - +61.8
   * - record inputs
     - +275.6
     - +257.9

The grant round trip (review case D5) is the least of the derivative's
worries: its worst path, from bank 0's histogram slot to bank 6's latency
slot, keeps over 300 ps. The bank loop is the closest group once the tree
is built, and sign-off's worst setup path is a bank loop (``g_bank[0]``
histogram read data to its write data).

Routing trials
--------------

The first route failed. Global routing left an overflow of 84, and the
detailed route ended with 1,554 violations, all on M4 and V4 at the pins of
the histogram SRAMs of three stacks (the west inner, east inner and east
outer ones):

::

    Violations left: 685 Metal Spacing on M4, 353 Short on M4, 237 Lef58EolKeepOut on M4,
    113 Lef58SpacingEndOfLine on M4, 55 Corner Spacing on M4, 38 Cut Spacing on V4, ...

The shorts were against the SRAMs' own VDD and VSS rails, 48 to 84 nm
inside the macro edge: the router reached the pins by M4 jogs into the
0.1 um strip that the macro's obstruction leaves free. The nets came from
the right side of each stack, so logic crossing a stack was not the cause.
The trials that followed:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - 8 and 12 um between the stacks
     - placement stopped: the channel's row pieces fell under the 14 um
       minimum row, so no spare or hold buffer had a site beside the outer
       stacks' pins
   * - placement density 0.50 for 0.58
     - overflow 28, still 1,472 violations at the same pins: congestion was
       not the cause
   * - core 2,145 sites wide and the inner stacks 26.4 um off the outer ones
       (a whole number of M5 pitches), which put the east stacks' pin
       centres 22 nm from an M5 track
     - 859 violations, all at the west inner stack, whose pin centres stood
       4 nm from a track
   * - the west inner stack shifted by 12, 24 and 36 nm
     - 0, 0 and 808 violations

The stacks whose pin centres stood 2 to 16 nm from an M5 track failed; the
west outer stack, at the core edge, routed clean at 8 nm in both products.
The floorplan now sets each stack off the core edge so that its pins lie
midway between two tracks, and the core width keeps the east outer stack's
22 nm off (review case D7). With that, both levels routed without a
violation.

Clock-pin slew of the SRAMs
---------------------------

The first sign-off of that layout passed, but the own clock-tree check read
61.4 ps at TT at ``g_bank[3]``'s histogram read clock against its 60 ps,
through a leaf BUFx6f, the buffer that the four-bank SRAMs have (59.3 ps).
The derivative's SRAMs now hang on the tree by at least a BUFx8, which read
51.0 ps; the four-bank layout keeps the leaf master, as released. The
partition's worst setup slack fell from +63.6 to +50.6 ps by sign-off, since
the SRAMs' clocks now arrive earlier.

Cells by stage
--------------

From the layout logs and sign-off's figures; spares are in the placed
counts, fill is not.

.. list-table::
   :header-rows: 1

   * - Stage
     - Partition
     - Top's own
   * - estimate
     - 46,000 synthesized, about 55,000 placed, about 1,950 spares
     - 15,000 synthesized
   * - synthesis at 850 MHz
     - 44,734 (44,717 by sign-off, 12,358 registers)
     - 12,942 (12,929 by sign-off, 4,410 registers)
   * - placement
     - 56,839 (4,778 taps, 1,666 spares)
     - 24,727 with 5,230 taps (2,958 spares)
   * - clock tree
     - 60,756
     - 26,516
   * - route
     - 61,658
     - 27,862
   * - sign-off's placed cells (taps and fill aside)
     - 56,832
     - 22,102

The spares stand on the same grid rule as the four-bank product's (at most
17.2 um each way), which gives 1,666 in the partition against the estimate's
1,950, a scaling by cells. The cluster holds 249,430 cells, taps and fill
aside, against 153,884 in the four-bank product.

Against release 3.1
-------------------

Release 3.1's figures are from its recorded runs at 850 MHz; its layout is
built for 1.0 GHz, so its 850 MHz slack is larger than a layout built for
850 MHz would keep.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1, partition
     - Release 4.0, partition
     - Release 3.1, top
     - Release 4.0, top
   * - die (um)
     - 89.910 x 177.930
     - 117.990 x 233.280
     - 377.568 x 280.260
     - 489.888 x 335.610
   * - SRAMs
     - 9
     - 17
     - 39 in the cluster
     - 71 in the cluster
   * - cells, synthesized and placed (spares in)
     - 26,513 and 33,123
     - 44,717 and 56,832
     - 13,031 and 21,392
     - 12,929 and 22,102
   * - setup, func at SS, TT, FF (ps)
     - +128.6, +252.0, +317.3
     - +50.6, +209.5, +277.5
     - +232.6, +343.0, +395.6
     - +97.5, +335.1, +395.5
   * - setup, shift at SS (ps)
     - +4,690
     - +4,668
     - +92.3
     - +216.2
   * - hold at SS and FF (ps)
     - +31.8 and +6.9
     - +33.4 and +7.2
     - +33.5 and +9.8
     - +41.0 and +9.2
   * - IR drop at the workload, VDD and VSS
     - 0.426%, 0.415%
     - 0.433%, 0.457%
     - 0.831%, 0.856%
     - 1.007%, 0.980%
   * - IR drop at 1.25 times, VDD and VSS
     - see top
     - 0.542%, 0.571%
     - 1.57%, 1.59% (both levels)
     - 1.259%, 1.226% (both levels 1.80%, 1.80%)
   * - power, workload at TT
     - 19.10 mW
     - 32.88 mW
     - 85.51 mW (cluster)
     - 140.6 mW (cluster)
   * - leakage at TT (``make leakage``)
     - 17.5 uW
     - 26.1 uW
     - 76.2 uW (cluster)
     - 121.3 uW (cluster)
   * - leakage at SS (``make leakage``)
     - 164.5 uW
     - 254.9 uW
     - 725.8 uW (cluster)
     - 1,151.7 uW (cluster)
   * - SLVT share of the cluster's cells
     - see top
     - see top
     - 2.0%
     - 1.8% (4,597 of 249,430)
   * - clock skew and insertion at SS
     - 16.1 ps, 269 ps
     - 30.6 ps, 308 ps
     - 33.3 ps, 497 ps
     - 31.4 ps, 580 ps
   * - port registers from the mean, SS
     - 7.9 ps
     - 19.4 ps
     - 19.5 ps
     - 19.8 ps

The top's setup at TT and FF is at the partitions' inputs (``core2_rec1_valid``
to ``u_partition2/rec1_valid``) and the spill link's credit input.

.. image:: release_4_0_top.png
   :width: 450
   :alt: routed cluster top of release 4.0

The routed top of release 4.0, with the four partitions along the south
edge at a pitch of 121.968 um, and the hot-table SRAMs and staging buffer
against the north edge.

.. image:: release_4_0_partition.png
   :width: 250
   :alt: routed partition of release 4.0

The routed partition, with two stacks of two bank pairs on each side, pins
toward the middle, and the reservoir against the north edge.

Own checks
----------

``make BANKS=8 checks`` on the recorded runs, from 16:17 to 16:38 UTC; every
check passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing of the cluster, func
     - setup +50.6 ps at SS (a partition's bank loop), hold +33.4 ps at SS
       and +7.2 ps at FF, four copies, every net annotated
   * - flat timing, shift
     - setup +216.2 ps at SS, hold +21.2 ps at SS and +10.1 ps at FF
   * - IR drop at 1.25 times the workload, per rail
     - partition 0.542% VDD and 0.571% VSS (share 0.75%), top 1.259% and
       1.226% (share 2.25%), both levels 1.801% and 1.797% against 3%
   * - SLVT share
     - 1.8% of the cluster's 249,430 cells (4,597), routed partition 52.6%
   * - clock trees, partition at SS
     - registers 297.0 to 327.5 ps (skew 30.6 ps), SRAMs 305.7 to 340.9 ps,
       port registers at most 19.4 ps from the mean of 308.1 ps
   * - SRAM clock-pin slew
     - 51.0 ps at TT (bound 60 ps), 71.8 ps at SS and 40.3 ps at FF, at
       ``g_bank[3]``'s histogram read clock, in the partition and in each
       copy at the top
   * - scan shift
     - 8 chains of the partition and 36 of the cluster, 1,609 shift cycles
   * - unknown control outputs after reset
     - none, at both levels, on RTL and final netlists
   * - bench figures on the final netlists
     - 2.0 records a cycle a partition, 8.0 the cluster, latency 10 cycles
   * - clock gating
     - 44,119 of 54,408 registers behind 449 gates, each seen to open and
       close in the workload and hazards runs
   * - partition-alone benches
     - mute timing and saturated latency pass on RTL and on the final
       netlist
   * - spare chain faults
     - each chain check fails on a spliced spare and passes clean
   * - floorplan checks of both levels
     - partition: 53.0% planned, 2.00:1, two stacks a side 18.01 and
       17.99 um apart, 8 chains, pins as listed; top: channels 3.978 um,
       pitch 121.968 um, 1,552 pins as listed

The hazards run first stalled in the four-state simulator at eight banks:
a case's key arrays had four rows, so banks 4 to 7 had no keys, and a search
looped on unknown keys without advancing time. Verilator had read the
missing rows as 0 and passed without checking those banks. The arrays now
have a row a bank.

Not checked
-----------

- DRC is judged on sampled windows, as for the four-bank product.
- Figures that rest on the SRAMs are estimates from their typical views.
- The partition-alone benches run their netlist case without cell delays.
- The derivative has no speed grade at 1.0 GHz, and no leakage recovery.
