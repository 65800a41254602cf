Integration notes
=================

Oleander-MPS is delivered as one hardened block, ``mps_cluster``, which holds
four copies of the hardened partition ``mps_partition``. It sits beside the
cluster's four core tiles, takes their retired-load records on its south
edge, sends events to the trace fabric and spill writes to the mesh stop on
its north edge, and has its configuration port on its west edge. Ports,
registers and protocols are given in the Interface specification, and sizes
and budgets in the implementation plan.

The outline, the pin map and the clock insertion below are read from the
layout that the top's fifth sign-off run judged (design sources of commit
``96a5c24``). The power figures come from the
sign-off runs named beside them. The eight-bank derivative, a second
product from the same sources, differs where its own part says (Eight-bank
derivative (release 4.0)).


Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 377.568 x 280.260 um, origin at the south-west corner
   * - core
     - 1.080 um inside the die on every side
   * - partitions
     - four, 89.910 x 177.930 um, at x = 2.976, 96.864, 190.752 and
       284.640 um, 5.130 um above the south edge, orientation N
   * - partition pitch
     - 93.888 um, with channels of 3.978 um
   * - routing layers
     - M1 to M7 for signals, M8 and M9 for power only (M1 to M6 inside the
       partitions)

Partition ``p`` serves core ``p``. The core tiles beside the cluster must
match the partition pitch of 93.888 um and the cluster's width of
377.568 um, because each core's record pins stand straight below the record
pins of its partition, at the same x. Over the whole outline, M1
to M7 carry the cluster's own signals and grid, and M8 and M9 only its grid.


Pin map
-------

Every signal pin is 0.024 x 0.084 um, on M5 on the north and south edges
and on M4 on the west edge, at a 0.432 um pitch except on the south edge. The
east edge has no pins. The table is read from the routed top's DEF by
``make pin-map``, from release 3.0's layout.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Coordinate range (um)
     - Layer
   * - south (y = 0)
     - ``core0_rec0_*``, ``core0_rec1_*``
     - 226
     - x = 29.676 to 63.468
     - M5
   * - south
     - ``core1_rec0_*``, ``core1_rec1_*``
     - 226
     - x = 123.564 to 157.356
     - M5
   * - south
     - ``core2_rec0_*``, ``core2_rec1_*``
     - 226
     - x = 217.452 to 251.244
     - M5
   * - south
     - ``core3_rec0_*``, ``core3_rec1_*``
     - 226
     - x = 311.340 to 345.132
     - M5
   * - north (y = 280.260)
     - ``evt_*``
     - 151
     - x = 151.068 to 226.236
     - M5
   * - north
     - ``spill_*``
     - 302
     - x = 226.668 to 356.700
     - M5
   * - west (x = 0)
     - ``axi_*`` (AXI4-Lite), ``axi_clk``, ``axi_rst_n``, ``core_clk``,
       ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in[35:0]``,
       ``scan_out[35:0]``, ``mbist_*``
     - 195
     - y = 185.196 to 269.004
     - M4
   * - top face
     - ``VDD``, ``VSS``
     - 63 VDD and 62 VSS straps
     - each net every 6 um across the core (Supply)
     - M9

On the west edge the groups are mixed over the band above the partitions,
as the router's pin placer left them in release 3.0, so their ranges
overlap. The single pins are at y = 212.844 (``test_mode``), 214.140
(``core_rst_n``), 214.572 (``axi_rst_n``), 215.004 (``axi_clk``), 265.116
(``scan_en``) and 265.548 um (``core_clk``).

The floorplan of each level places every signal pin from a committed list,
which holds release 3.0's positions. ``flow/partition/pins.tsv`` and
``flow/cluster/pins.tsv`` give each port's layer, edge, rectangle and
placement status (fixed for the top's record pins, placed for the others)
as they stand in release 3.0's final DEFs, and ``scripts/pin_list.py``
generates them from those DEFs. A port that is missing from the list, or a
listed pin without its port, stops the floorplan, and ``make
check-partition`` and ``make check-cluster`` compare every pin of the
layout with the list. The pins thus keep the positions of this map from one
layout to the next. Up to release 3.0 the pin placer set them along their
sides in each layout, so they moved from base revision 3 to release 3.0
(Release 3.0, below).

Each input is timed with a ``BUFx4_ASAP7_75t_L`` driver and each output with a
10 fF load. The delays that the chip's logic may take outside the cluster are
the same at both grades:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the cluster
   * - ``coreN_recL_*``
     - ``core_clk``
     - input delay 470 ps
   * - ``evt_*``, ``spill_*`` outputs
     - ``core_clk``
     - output delay 590 ps
   * - ``spill_credit``
     - ``core_clk``
     - input delay 590 ps
   * - AXI4-Lite
     - ``axi_clk`` (``core_clk`` in test mode)
     - input and output delay 1,060 ps
   * - ``scan_en``, ``scan_in``, ``scan_out``, ``mbist_*``
     - ``core_clk``
     - input and output delay 200 ps
   * - ``scan_in``, ``scan_out`` in shift
     - ``core_clk`` at 100 MHz
     - input and output delay 4 ns
   * - ``core_rst_n``, ``axi_rst_n``, ``test_mode``
     - none
     - asynchronous or static, no budget


Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Requirement at the cluster's pins
   * - ``core_clk``
     - 850 MHz (1,176.5 ps) in function, or 1.0 GHz (1,000 ps) in the 1.0 GHz
       grade, at most 100 MHz in scan shift
     - the reference
   * - ``axi_clk``
     - 425 MHz, or 500 MHz in the 1.0 GHz grade, ``core_clk`` divided by two
       outside the cluster
     - each rising edge on a rising edge of ``core_clk``, within 20 ps of it

Register data passes between the two clocks on coincident edges without
synchronizers, so the 20 ps bound on the port skew is a hard requirement.
The constraints add these 20 ps to the uncertainty between the clocks in
both directions. The AXI4-Lite master must be clocked by the same
``axi_clk``. In scan shift ``axi_clk`` is not used and may be held low.

The port budgets count from the mean arrival of each clock at the cluster's
registers, not from the clock pin. The top's fifth sign-off run measures
these arrivals, in ``func``, over the registers of the top that hold the
port paths:

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean register arrival at SS
     - At FF
   * - ``core_clk``
     - 508.1 ps
     - 298.9 ps
   * - ``axi_clk`` (AXI domain only)
     - 506.9 ps
     - 292.1 ps

A partition's own tree takes 253.9 ps at SS from its clock pin to the mean
of its registers (the partition's twelfth sign-off run), and the top's tree
delays each partition's pin so that the partitions' registers meet the
top's mean. The chip's clock tree should drive the cluster's clock pins
earlier than the registers of the core tiles and the mesh stop by these
arrivals. Any other difference comes out of the budgets above.


Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles, clock running
     - the partitions, the hot table, the merge, the spill engine and every
       core-domain register and counter
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles (8 ``core_clk`` cycles), both clocks running
     - the AXI4-Lite slave only

Both resets are asynchronous and active low, and each enters through a
two-stage synchronizer. Their order is free. Either may be asserted alone,
at any time, and the two may overlap or be released in either order. A pulse
shorter than the minimum is not supported. While either domain is in reset,
``axi_awready``, ``axi_wready`` and ``axi_arready`` are low.

After a core-domain reset the partitions and the hot table clear their
tables for 256 ``core_clk`` cycles. Records that arrive during the reset or
this initialization are ignored and not counted. The same initialization
follows every memory BIST run.

In test mode both synchronizers are bypassed, and the tester drives the
resets straight into the logic. Both resets must be held high through scan
shift.


Records
-------

Each core drives two valid-only lanes into its partition, at most one record
a lane and cycle, with no back-pressure. The records go straight to the
partition's input registers. Records sent during reset, initialization or
memory BIST are dropped without being counted.


Trace fabric
------------

The event stream on ``evt_*`` is valid-only, at most one event a cycle, and
has no back-pressure. The trace fabric must take an event in every cycle in
which ``evt_valid`` is high. The event fields are valid only with
``evt_valid`` and hold their last value otherwise, apart from the edge at
which ``spill_link_reset`` rises.

An event whose record the cluster sampled at ``core_clk`` edge ``n`` is
launched at edge ``n + 6 + evt_wait`` and sampled by the fabric's first
register at edge ``n + 7 + evt_wait``. If the fabric stamps each event with
the count of that edge, software finds ``n`` by subtracting the fixed offset
of 7 cycles and the event's ``evt_wait``. A fabric that stamps events behind
further register stages adds one cycle to the offset for each stage. ``evt_wait`` saturates at 31, so for an event with
``evt_wait = 31`` the result is the latest edge at which its record can have
entered.


Spill link
----------

The mesh stop takes 64-byte writes from the cluster and owns the credits of
the link. The cluster sends a write only with a credit in hand, so the mesh
stop must take every beat that it is sent.

.. list-table::
   :header-rows: 1

   * - Rule
     - Mesh stop
     - Cluster
   * - beats
     - takes every beat with ``spill_valid`` high
     - sends a write as two beats in consecutive cycles, the second with
       ``spill_last``, with the same ``spill_addr`` on both
   * - credits
     - raises ``spill_credit`` for one cycle per credit, and returns one
       credit each time a write leaves one of its slots. It has at most 15
       slots, so at most 15 credits are outstanding
     - counts returned credits up to 15 and takes one for each write. A
       credit beyond 15 is lost and sets ``CL_STATUS.credit_overflow``
   * - ``spill_link_reset`` high
     - drops a write of which it holds only the first beat, returns no
       credits, and still delivers its complete writes in order
     - keeps ``spill_valid`` low, holds its credit count at 0 and ignores
       ``spill_credit``
   * - ``spill_link_reset`` falling
     - returns one credit for each free slot, and one for each held write as
       that write is delivered
     - counts credits from the cycle after the fall

``spill_link_reset`` is high while the core domain is in reset, one cycle
behind the synchronized reset at both edges, and for at least 8 cycles after
a minimum-length reset. Every credit that the mesh stop sent before it saw
``spill_link_reset`` rise must reach ``spill_credit`` within 8 ``core_clk``
cycles of that rise. A credit that arrives later would be counted after the
fall on top of the full return, and would overflow the count.


Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``test_mode``
     - 1 in every test mode. It clocks the AXI domain from ``core_clk``
       through the test clock mux and bypasses the reset synchronizers.
   * - ``scan_en``
     - 1 to shift. It is also the test enable of every clock gate, so all
       gated registers shift.
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - the chains, shifted on ``core_clk`` at up to 100 MHz
   * - ``mbist_start``, ``mbist_done``, ``mbist_fail``
     - memory BIST, with ``test_mode`` low and ``core_clk`` at 850 MHz

Scan is full. Every flip-flop but the four reset synchronizer stages is a
muxed scan flip-flop on a chain. The chain lengths are those of the floorplan
checks of both levels:

.. list-table::
   :header-rows: 1

   * - Chains
     - Owner
     - Flops per chain
     - ``scan_out`` against ``scan_in``
   * - ``8p``, ``8p + 1``, ``8p + 6``
     - partition ``p``
     - 902
     - same polarity
   * - ``8p + 2`` to ``8p + 5``, ``8p + 7``
     - partition ``p``
     - 901
     - inverted
   * - 32
     - the top's AXI domain
     - 89
     - inverted
   * - 33
     - the top's core domain
     - 1,440
     - same polarity
   * - 34, 35
     - the top's core domain
     - 1,439
     - inverted

The longest chain takes 1,440 shift cycles, 14.4 us at 100 MHz. These are
release 5.0's chains; earlier releases' are given in their parts below.

A rising edge on ``mbist_start`` after reset starts a March C- test of all 39
SRAMs at once, at ``core_clk`` speed. ``mbist_done`` rises at the 2,564th edge
after the edge that samples the rising edge and stays high until the second
edge after the edge that samples the next start, and ``mbist_fail`` is high
with it if any SRAM failed. With E1 the first edge that samples ``core_rst_n``
high after a reset, a start first sampled at E5 or later starts a run, and
one first sampled at E1 to E4 is ignored. BIST
must be started only while the cluster is idle, with no records, no sweep and
no spill. A core-domain reset during a run ends it.


Supply
------

The supply enters from an array of VDD and VSS bumps over the cluster,
landing on the M9 straps, which are the cluster's supply pins. The bump map
gives every bump's net and centre.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - array
     - 8 x 6 bumps at a 50 um pitch, 25 um square
   * - position
     - centred on the cluster's outline, first bump centre at (13.784,
       15.130) um, last at (363.784, 265.130) um
   * - nets
     - VDD at the south-west bump, VDD and VSS alternating in both
       directions, 24 bumps each
   * - landing
     - M9 straps 2 um wide, VDD and VSS alternating every 3 um, so each
       bump stands over 8 to 9 um of its own net's straps

The grid under the bumps is given in the Oleander-MPS power grid
description. The IR analysis feeds each bump at its own net's straps under
its footprint. A package array at another pitch or origin lands on other
strap pieces, so its bump map must be generated again and the top's IR
analysis repeated before it is used.

Power is taken from the testbench's workload run at the TT corner, and the IR
analysis holds each bump at 0.7 V. The current of each rail follows from the
power at 0.7 V:

.. list-table::
   :header-rows: 1

   * - Level
     - Power at the workload
     - Current per rail
     - At 1.25 times
   * - partition, each (partition's twelfth sign-off run)
     - 18.93 mW
     - 27.0 mA
     - 33.8 mA
   * - cluster, partitions included (top's fifth sign-off run)
     - 84.02 mW
     - 120.0 mA
     - 150.0 mA
   * - one bump of 24, on average
     -
     - 5.0 mA
     - 6.3 mA

The static drop allowed is 3% per rail at 1.25 times the workload's power,
2.4% at the workload's own power. The drops of the two levels add, so the
limit is shared out between them:

.. list-table::
   :header-rows: 1

   * - Level
     - Share at the workload's power
     - At 1.25 times
     - Measured at the workload's power
   * - partition, from its M6 pins
     - 0.6% (4.2 mV)
     - 0.75%
     - VDD 0.422%, VSS 0.437% (partition's twelfth sign-off run)
   * - top, from the bumps to its cells and the partitions' M6 pins
     - 1.8% (12.6 mV)
     - 2.25%
     - VDD 0.822%, VSS 0.846% (top's fifth sign-off run)

The analysis holds the bumps at the rail voltage, so the drop in the package
and the board comes on top of these figures.



Eight-bank derivative (release 4.0)
-----------------------------------

Release 4.0 is a second product, built from the same sources with eight
banks in each table of a partition (Implementation plan, Eight-bank
derivative (release 4.0)). It is delivered as the same two hardened blocks,
``mps_cluster`` with four copies of ``mps_partition``, and keeps the port
list, the pin sides, the clocks, the resets, the protocols and the cycle
timing at every port of the four-bank product. The sections above therefore
hold for it, except for the outline, the pin positions, the bump map,
``CL_ID`` and the views, which are given here, and for the figures read from
the four-bank layouts. The derivative has one grade, 850 MHz. The four-bank
product (release 3.1) is unchanged.

Outline of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The outline is read from the top's floorplan and the partition's routed
layout of the derivative.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 489.888 x 335.610 um, origin at the south-west corner
   * - core
     - 1.080 um inside the die on every side
   * - partitions
     - four, 117.990 x 233.280 um (core 115.830 x 231.120 um, 1.080 um
       inside the partition's die), at x = 2.976, 124.944, 246.912 and
       368.880 um, 5.130 um above the south edge, orientation N
   * - partition pitch
     - 121.968 um, with channels of 3.978 um
   * - shared strip
     - 96.120 um, from the partitions' north edge (y = 238.410 um) to the
       core's (y = 334.530 um)
   * - routing layers
     - those of the four-bank product

The core tiles beside a cluster of the derivative must match its partition
pitch of 121.968 um and its width of 489.888 um, because each core's record
pins stand straight below the record pins of its partition, at the same x.
The width follows from the partitions. Three pitches and one partition make
a row of 483.894 um, and the room beside the row is that of the four-bank
product, 2.976 um on the west and 3.018 um on the east. Core tiles built to
the four-bank pitch of 93.888 um do not fit the derivative. The record strip
and the shared strip keep their heights, so the cluster is 55.350 um taller
than the four-bank cluster, by the difference in the partitions' heights.

Pin map of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

Each level's floorplan places every signal pin from a committed list of the
derivative, ``flow/partition/pins_8bank.tsv`` and
``flow/cluster/pins_8bank.tsv``. ``scripts/pin_list.py`` wrote them once
from floorplans that placed the pins by the floorplan's rule for the new
outline. The lists hold the ports, directions, layers and sides of the
four-bank lists, with the same status (fixed for the top's record pins,
placed for the others). The pins keep the four-bank size of 0.024 x
0.084 um and the 0.432 um pitch on the top's north and west edges, and
``make BANKS=8 check-partition`` and ``check-cluster`` compare every pin of
the layout with the list. The top's pins are:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Coordinate range (um)
     - Layer
   * - south (y = 0)
     - ``core0_rec0_*``, ``core0_rec1_*``
     - 226
     - x = 29.292 to 71.052
     - M5
   * - south
     - ``core1_rec0_*``, ``core1_rec1_*``
     - 226
     - x = 151.260 to 193.020
     - M5
   * - south
     - ``core2_rec0_*``, ``core2_rec1_*``
     - 226
     - x = 273.228 to 314.988
     - M5
   * - south
     - ``core3_rec0_*``, ``core3_rec1_*``
     - 226
     - x = 395.196 to 436.956
     - M5
   * - north (y = 335.610)
     - ``evt_*``
     - 151
     - x = 207.228 to 273.324
     - M5
   * - north
     - ``spill_*``
     - 302
     - x = 282.828 to 412.860
     - M5
   * - west (x = 0)
     - the west-edge ports of the four-bank product
     - 195
     - y = 240.492 to 324.300
     - M4
   * - top face
     - ``VDD``, ``VSS``
     - 82 VDD and 81 VSS straps
     - each net every 6 um across the core
     - M9

The coordinates are pin centres. The east edge has no pins. On the west
edge the groups are mixed over the band above the partitions, as in the
four-bank product. The single pins are at y = 268.140 (``test_mode``),
273.756 (``core_rst_n``), 274.188 (``axi_clk``), 275.484 (``axi_rst_n``),
320.412 (``scan_en``) and 320.844 um (``core_clk``).

The partition's pins are on two edges:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Range in the derivative (um)
     - Range in the four-bank product (um)
   * - south (y = 0)
     - ``rec0_*``, ``rec1_*``
     - 226
     - M5
     - x = 26.316 to 68.076
     - x = 26.700 to 60.492
   * - north (y = 233.280, 177.930 in the four-bank product)
     - events, ``cfg_``, clock, reset and test
     - 249
     - M5
     - x = 2.028 to 95.052
     - x = 2.028 to 87.564

Against the four-bank lists, the pins keep their sides and layers but not
their positions. Each of the top's 904 record pins still stands straight
below the partition pin that it feeds, at the partition's x plus the pin's x
inside the partition. Inside the partition the record pins moved by 7.584 um
at the median and 38.592 um at most from their four-bank places, and their
order along the edge changed. The core tiles' record pins must therefore be laid
out from the derivative's list, because the four-bank pin map shifted by the
pitch does not match it. The partition's north pins moved by 11.232 um at the
median and 84.768 um at most.

At the top, ``evt_*`` still takes the middle of the north edge and
``spill_*`` the stretch east of it, now with 9.504 um between the two
groups. The spill pins keep their order, each 56.160 um further east, while
the event pins are in a new order. The west pins rose with the taller die,
81 of the 195 by 55.296 um and the others by 25.488 to 97.200 um, and
``axi_clk`` now lies below ``axi_rst_n``.

Identification
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Product
     - ``CL_ID``
     - Part number (bits 31:8)
     - Revision (bits 7:0)
   * - four-bank (release 5.0)
     - 0x4d505350
     - 0x4d5053 ("MPS")
     - 0x50, base revision 5
   * - eight-bank (release 5.0)
     - 0x4d503850
     - 0x4d5038 ("MP8")
     - 0x50, base revision 5
   * - four-bank (releases 3.0 and 3.1)
     - 0x4d505330
     - 0x4d5053 ("MPS")
     - 0x30, base revision 3
   * - eight-bank (release 4.0)
     - 0x4d503840
     - 0x4d5038 ("MP8")
     - 0x40, base revision 4

Software tells the products apart by bits 31:8. The tables that software
reads are larger in the derivative, with 1,024 histogram and 512 latency
entries a partition, as the Interface specification gives (Products, Table
entries).

Supply of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

The bump map of the derivative is generated from its grid in the same way as
the four-bank map (``signoff/mps_cluster_8bank.bumps.toml``).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - array
     - 10 x 7 bumps at a 50 um pitch, 25 um square
   * - position
     - centred on the cluster's outline, first bump centre at (19.944,
       17.805) um, last at (469.944, 317.805) um
   * - nets
     - VDD at the south-west bump, VDD and VSS alternating in both
       directions, 35 bumps each, VSS at the north-east bump
   * - landing
     - M9 straps 2 um wide, VDD and VSS alternating every 3 um, so each
       bump stands over 8 to 9 um of its own net's straps

A package array at another pitch or origin needs the map generated again and
the top's IR analysis repeated, as for the four-bank product. The grids
follow the rules of the four-bank product, and the hand-off gives each
level's grid as built. The static drop allowed and its split between the
levels are those of the four-bank product (Supply). The workload's power,
the current of each rail and the drop of each rail at both levels, at the
workload's power and at 1.25 times, are given in the run record of the
derivative's sign-off.

Timing and test of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets of the 850 MHz grade apply (Pin map), and there is no
1.0 GHz grade. The pipeline is the four-bank one, edge by edge, so software
subtracts the same fixed offset of 7 cycles from the fabric's stamp (Trace
fabric).
The mean register arrival of each clock at both levels, and the setup and
hold slacks, are given in the run record of the derivative's sign-off.

The 36 scan ports and the owners of the chains are those of the four-bank
product. The partition's chains are longer, with 12,375 scan flip-flops on
its 8 chains (release 5.0), so test patterns must be generated for the derivative. Memory
BIST tests the 71 SRAMs of the cluster at once.

Views of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

``make BANKS=8 handoff`` builds ``build/handoff_8bank/`` from the
derivative's sign-off runs of both levels, at 850 MHz alone, without
running a layout stage. Its folders and files are named as in the four-bank
hand-off (Views):

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``mps_partition/``
     - GDS, abstract LEF, Liberty at SS, TT and FF, the final netlist with
       and without supply pins, SPEF for each extraction corner, SDC for
       ``func`` and ``shift`` at each corner
   * - ``mps_cluster/``
     - GDS with the four partitions merged, a LEF of the cluster's outline
       and pins, the final netlist, SPEF and SDC as for the partition, and
       the derivative's bump map as a table of each bump's name, net,
       centre and size
   * - both
     - the grid description of the level, read from its database, and
       excerpts of the sign-off reports: IR drop of each rail at the
       workload's power and at 1.25 times with its worst points and drop
       map, and timing of each mode and corner with the worst setup and
       hold paths and the port budgets

The LEF macros, Liberty cells, netlist modules and GDS top cells keep the
names ``mps_partition`` and ``mps_cluster`` in both products, so a chip
library that holds both must keep them apart by folder or rename one. The
manifest, the SDC read-back and the comparison with the signed-off runs are
those of the four-bank hand-off, and only views that match the derivative's
signed-off runs are handed over.

Release 5.0
-----------

Release 5.0 is a new base of both products, laid out again from sources that
repair two faults (Interface specification, Memory BIST and Event stream;
``CL_ID`` reads 0x4d505350 in the four-bank product and 0x4d503850 in the
derivative). A BIST start first sampled at E5 or later after a core reset
runs every SRAM and one at E1 to E4 is ignored by every level, and the
top's ``evt_wait`` is the event's whole wait up to 31, so software's ``n =
stamp - 7 - evt_wait`` holds for every event below 31 (Trace fabric).
Outline, pin sides, the cluster's port list and pin map, register map and
SRAMs are those of releases 3.1 and 4.0, and so is the cycle timing at
every cluster port. Every view is new, and test patterns must be generated
again.

The partition gains the pin ``evt_wait[4]`` on its north edge, beside
``evt_wait[3]``: x = 57.696 to 57.720 um in the four-bank partition and
45.888 to 45.912 um in the derivative's, on M5 as the others, and every other
partition pin keeps its place. The four-bank product is again its base
layout of each level with cells swapped to a higher threshold voltage, and
both of its grades are signed off on that one layout.

.. list-table::
   :header-rows: 1

   * - Level
     - Scan chains (flip-flops)
   * - four-bank partition
     - ``8p``, ``8p + 1`` and ``8p + 6`` of 902, the others of 901
   * - four-bank top
     - 32 of 89, 33 of 1,440, 34 and 35 of 1,439
   * - derivative's partition
     - ``8p + 7`` of 1,546, the others of 1,547
   * - derivative's top
     - 32 of 89, 33 and 34 of 1,439, 35 of 1,440

The longest four-bank chain takes 1,440 shift cycles, 14.4 us at 100 MHz.

``make handoff`` builds ``build/handoff_recovered/`` (850 MHz) and
``build/handoff_recovered_1ghz/`` (1.0 GHz) from the four-bank product's
sign-off runs, and ``make BANKS=8 handoff`` builds ``build/handoff_8bank/``,
each with the contents and the comparison of the earlier releases' folders.


Release 3.0
-----------

Release 3.0 is one layout of each level, built for 1.0 GHz from base
revision 3's RTL (``CL_ID`` reads 0x4d505330 at both grades), and signed off
at 1.0 GHz and at 850 MHz. Its outline, pin sides, port list, register map
and SRAMs are those of base revision 3, and so is the cycle timing at every
port and register. Every view is new, and the pin positions along each side
moved (the pin map above is release 3.0's): against base revision 3 every
record pin moved, by 11 um at the median and 32.4 um at most, and
``axi_clk`` and ``axi_rst_n`` changed places. The
partition's chains are ``8p`` and ``8p + 4`` of 901 flip-flops, the others
of 900; the top's chains keep their lengths.

``make handoff`` builds one folder for each grade from that grade's
sign-off runs:

.. list-table::
   :header-rows: 1

   * - Folder
     - Grade
     - SDC periods (``core_clk``, ``axi_clk``)
   * - ``build/handoff/``
     - 850 MHz
     - 1,176.5 and 2,353 ps
   * - ``build/handoff_1ghz/``
     - 1.0 GHz
     - 1,000 and 2,000 ps

Both hold the same GDS, netlists, SPEF and Liberty views, since the layout
is one; the Liberty arcs do not depend on the period. The SDCs, the sign-off
reports and the own checks' reports differ by grade, and integration must
take the SDC of the grade that the part is tested for. Each folder's
comparison with its runs passed (0 of 45 items differ in each).

Release 3.1
-----------

Release 3.1 is release 3.0 with cells swapped to a higher threshold voltage
of the same footprint, on the routed layout of each level, for lower
leakage. No function changes: the RTL, the register map and ``CL_ID``
(0x4d505330) are release 3.0's, so software cannot tell the two releases
apart. Every cell keeps its place and orientation, every wire, via and pin
stands as in release 3.0, and the pin map above is release 3.0's. Integration
must take again:

.. list-table::
   :header-rows: 1

   * - View
     - Release 3.1
   * - masks
     - the threshold-voltage implant layers alone (SLVT 97/0, LVT 98/0);
       every metal and via layer and every other base layer is release
       3.0's
   * - partition GDS, final netlists, Liberty at SS, TT and FF
     - new (cell masters change); the arcs are slower where cells were
       swapped
   * - partition abstract LEF, top abstract LEF, bump map and grid
     - unchanged
   * - top GDS, final netlists
     - new
   * - SPEF
     - release 3.0's parasitics; only the driver cells that each net names
       change
   * - SDC
     - release 3.0's

``make handoff`` builds the two grades' folders from the recovered runs,
``build/handoff_recovered/`` at 850 MHz and ``build/handoff_recovered_1ghz/``
at 1.0 GHz, each with the contents and comparison that release 3.0's had.

Base revision 3
---------------

Base revision 3 lays out both levels again from sources that hold release
2.1's filter (Interface specification, Filter; ``CL_ID`` reads 0x4d505330).
It is not a release. Every view is new. The partition's outline, pins and pin
order come from the same scripts as release 2.0's, so the top's pitch and
channels stay as they were, and the spare clusters stand on the same grid.
The stitch by location gives partition chains ``8p + 1`` and ``8p + 4`` of
901 flip-flops (``8p`` and ``8p + 4`` in release 2.0), so test patterns
must be generated again; the top's chains keep their lengths.

Release 2.1
-----------

Release 2.1 changes release 2.0 in metal alone (Interface specification,
Filter; ``CL_ID`` reads 0x4d505321). Every cell of both levels keeps its
master, its place and its orientation, fill included; the change rewires
ten spare cells in each partition and moves one revision bit at the top to
its other tie cell. Integration must take again:

.. list-table::
   :header-rows: 1

   * - View
     - Release 2.1
   * - masks
     - base layers unchanged (every layer up to M1 equal in the GDS of both
       levels); the partition changes M2 to M6 and V1 to V5 where the
       change's nets were routed again, and the top's own layout M2, M3, V1
       and V2 on its one rerouted net (``make metal-masks``)
   * - partition GDS, final netlists, Liberty at SS, TT and FF, SPEF, SDC
     - new
   * - partition abstract LEF
     - unchanged in pins and outline
   * - top GDS, final netlists, SPEF
     - new
   * - top abstract LEF, bump map and grid
     - unchanged in pins, outline and bumps

Release 2.0
-----------

Release 2.0 is a new base, laid out again from the RTL: release 1.1's hart
mute in the RTL, spare cells at both levels and the revision field of
``CL_ID`` (0x4d505320). Every view is new. The partition's pins, outline and
pin order follow the same scripts as release 1.1's, so the top's pitch and
channels stay as they were. Spare cells stand in clusters on a grid of at
most 31 um (Implementation plan, Releases 2.0 and 2.1) and are outside the
scan chains, so the chain lengths are those of the stitch by location:

.. list-table::
   :header-rows: 1

   * - Level
     - Spare clusters
     - Spare cells
     - Scan chains
   * - partition
     - 18
     - 306, 18 of them scan flip-flops on no chain
     - 8: chains 0 and 4 of 901 flip-flops, the others of 900
   * - top
     - 52
     - 884, 52 of them scan flip-flops on no chain
     - chain 32 of 89 and chains 33 to 35 of 1,439 flip-flops

Release 1.1
-----------

Release 1.1 adds the hart mute bits of ``CTRL`` (Interface specification,
Filter) as a change to release 1.0's routed partition. The partition's pins,
outline and every cell of release 1.0 keep their places, and the top's own
layout is release 1.0's. Integration must take again:

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.1
   * - partition GDS, final netlists, Liberty at SS, TT and FF, SPEF, SDC
     - new: the change adds 175 cells and removes 65
   * - partition abstract LEF
     - unchanged, byte for byte, since the pins and the outline are
   * - top GDS
     - new, with the changed partition merged in
   * - top netlists, abstract LEF, SPEF, SDC, bump map and grid
     - unchanged (the SPEF's date line and the grid description's source
       line aside)
   * - top timing and IR reports
     - new, from the top's sign-off run with the changed partition's views

Software written for release 1.0 runs unchanged if it writes 0 to ``CTRL``
bits 4:3.


Views
-----

``make handoff`` builds the views that integration takes under
``build/handoff/`` from the signed-off databases, without running a layout
stage. It holds one folder for each level:

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``mps_partition/``
     - GDS, abstract LEF, Liberty at SS, TT and FF, the final netlist with
       and without supply pins, SPEF for each extraction corner, SDC for
       ``func`` and ``shift`` at each corner
   * - ``mps_cluster/``
     - GDS with the four partitions merged, a LEF of the cluster's outline
       and pins, the final netlist, SPEF and SDC as for the partition, and
       the bump map as a table of each bump's name, net, centre and size
   * - both
     - the grid description of the level, read from its database, and
       excerpts of the sign-off reports: IR drop of each rail at the
       workload's power and at 1.25 times with its worst points and drop
       map, and timing of each mode and corner with the worst setup and hold
       paths and the port budgets

Each SDC holds after the clock tree, for one mode at one corner. It is
written in a session that reads what the sign-off's own timing session of
that mode and corner reads, the final database with its parasitics and the
constraints with the tree built. Each port delay then includes the clock
insertion of its own level, for a partition its own tree: the arrival at
the register nearest the mean, late for ``-max`` and early for ``-min``,
resolved to a number. The file's header names that register and both
arrivals (at SS in ``func``, 233.3 and 274.5 ps for the partition, 474.8
and 541.3 ps for the top's ``core_clk``, in the hand-off of the final
layouts). The file stands alone: it sources
no installed file and calls no procedure of the sign-off tools, and read
back alone with the run's libraries it gives the run's worst slacks within
0.1 ps. It must be written again if the tree changes.

The sign-off reads the kit's sequential libraries with the ``when``
conditions taken off the clock gates' arcs. With the kit's own libraries and
``scan_en`` tied high, hold in ``shift`` reads higher (the partition's 23.9 ps
at SS becomes 27.7 ps), so an integration tool that reads the kit's own
libraries sees other ``shift`` figures; this comes from the libraries, not
the SDC. The three SPEF files are equal, since the kit has one set of
extraction rules.

A manifest lists every file with its checksum and the sign-off run that it
matches, and the hand-off ends by comparing each GDS, netlist, LEF and
Liberty with the file that the run read, and the copied figures with
``runs/signoff.csv``. Only views that match the signed-off run are handed
over. The README states which run that is.
