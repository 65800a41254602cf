Release 2.1: latency 4,095 filtered, in metal alone
===================================================

Release 2.1 filters a record whose latency is all ones (4,095, the core's
saturated count) whatever ``MIN_LATENCY`` holds, and ``CL_ID`` reads
0x4d505321 (Interface specification, Filter and Cluster registers). It is
made on release 2.0's final databases in metal alone, as the implementation
plan describes it (Releases 2.0 and 2.1, Release 2.1): ten spare cells in
each partition and one revision bit at the top, with no cell added, removed,
moved or resized. The RTL, model and testbench changes are patches in
``eco/`` that the build applies to a copy (``make metal-source``).

.. image:: partition_metal.png
   :width: 250
   :alt: the changed partition, spares in blue, used spares in red, rerouted wires in magenta

.. image:: partition_metal_detail.png
   :width: 300
   :alt: the area of the change

The pictures show the changed partition's GDS with its spares in blue, the
ten used spares in red and the wires of the 38 rerouted nets in magenta
(``make metal-pictures``).

Changed endpoints
-----------------

The equivalence checker compares the base's and the patched synthesized
netlists register by register in one sweep that lists every point left
(``build/metal/mps_partition/ends.tsv``, ``scripts/metal_ends.py``). Lines
of the step::

    Verdict: INCONCLUSIVE (exit 2): points-left under the pairs that names give, 2 compare points seem to differ and 0 are not decided
    metal ends: 2 changed endpoints, as planned: u_ingress.qualify[0], u_ingress.qualify[1]
    metal ends: u_ingress.qualify[0]: 43 registers in its patched cone
    metal ends: u_ingress.qualify[1]: 43 registers in its patched cone

    Verdict: INCONCLUSIVE (exit 2): points-left under the pairs that names give, 1 compare points seem to differ and 0 are not decided
    metal ends: revision bit 0 moves from u_low to u_high
    metal ends: 1 changed endpoints, each reached from a moved bit: u_registers.response_rdata[0]

The step was seen to fail when the plan's ends named one lane alone. The
latency registers that the new term reads (bits 11:0 for lane 0 and 23:12
for lane 1) are held to the patched cone of each qualify register.

The metal stage
---------------

``flow/partition/metal.tcl`` takes, for each lane, the cluster nearest the
qualify register that holds a whole lane's patch, rewires three ``OR4x1``
to the inverted latency nibbles, an ``OR3x1`` over them and an ``AND2x2``
of that with the old next state into the register's data pin, and routes
the touched nets again with the fill in place. Lines of its log::

    metal: cluster c13 at 16.7 um
    metal: cluster c12 at 28.3 um
    metal: 10 spares used, 38 nets with new pins
    u_ingress.qualify[0]$_DFF_P_/D (SDFHx4_ASAP7_75t_R) 1383.9 1079.9  303.9 (MET)
    u_ingress.qualify[1]$_DFF_P_/D (SDFHx2_ASAP7_75t_R) 1394.9 1256.9  138.0 (MET)

The slacks are the patched paths' setup at the slow corner on their global
routes, before detailed routing; no path needed repair, so no spare buffer
or inverter was used. At the top, ``flow/cluster/metal.tcl`` moves the net
of ``CL_ID`` bit 0 from its tie-low to its tie-high cell, whose open net goes
the other way (2 nets with new pins). The top's floorplan check on the final
DEFs (``make check-cluster CHECK_CLUSTER_LAYOUT=...``) reads the revision
from the ties as 0x20 on release 2.0's and 0x21 on release 2.1's, with all
eight pairs in place, each cell within 0.68 um of its input, and every spare
cluster whole.

.. list-table::
   :header-rows: 1

   * - Spares used
     - Partition
     - Top
   * - ``OR4x1``
     - 6 (clusters 12 and 13)
     - 0
   * - ``OR3x1``
     - 2
     - 0
   * - ``AND2x2``
     - 2
     - 0
   * - revision cells
     - none
     - bit 0's pair
   * - nets with new pins
     - 38
     - 2

Sign-off of the changed partition
---------------------------------

``make signoff-partition-metal SIGNOFF_FLAGS=--record`` on commit
``a645a39``'s sources, finished at 15:47 UTC: SIGNOFF PASS, 29 checks.
Lines of its report::

    frozen      ports 0 changes; pins 0 changes; pin_order 0 changes; outline 0 changes; base_layers 0 changes
    goals       cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0); nets_rerouted 45 (at most 63)
    equiv       registers: 7202 of 7202 registers' next states proved equal to the synthesised netlist
    rtl         registers: 6326 of 7202 registers' next states proved equal to the RTL
    rtl         random: 0 differences from the RTL in 64 random runs of 20000 cycles
    rtl         note: not a full proof: 1269 of 23024 compare points rest on 20000 random cycles

The ``rtl`` check's undecided points (``rtl/points.txt`` of each run) lie in
the same groups as release 2.0's, which proves 6,364 of 7,202 registers:
the reservoir's entries (289 points, 245 in release 2.0), the banks'
forwarding registers and SRAM write data, the event slots and the
reservoir's multipliers. None is a qualify or latency register. Why more
reservoir entries ended undecided was not analysed; ``equiv`` proves every
register of the changed layout against the patched synthesis.

Before and after, partition (``scripts/release_compare.py``, with the own
checks' IR at 1.25 times):

.. list-table::
   :header-rows: 1

   * - Figure
     - release 2.0
     - release 2.1
   * - verdict
     - PASS
     - PASS
   * - placed cells
     - 31,465
     - 31,465
   * - spare cells (flip-flops), area
     - 306 (18), 33.3 um2
     - 306 (18), 33.3 um2
   * - utilization
     - 51.76%
     - 51.76%
   * - utilization without spares
     - 51.54%
     - 51.54%
   * - setup WNS, func SS
     - 40.3 ps
     - 40.3 ps
   * - hold WNS, func SS
     - 20.9 ps
     - 21.3 ps
   * - setup WNS, func TT
     - 224.5 ps
     - 223.3 ps
   * - hold WNS, func TT
     - 14.5 ps
     - 14.8 ps
   * - setup WNS, func FF
     - 303.0 ps
     - 303.0 ps
   * - hold WNS, func FF
     - 6.4 ps
     - 6.6 ps
   * - setup WNS, shift SS
     - 4,705.7 ps
     - 4,705.2 ps
   * - hold WNS, shift SS
     - 20.9 ps
     - 21.3 ps
   * - setup WNS, shift TT
     - 4,791.9 ps
     - 4,793.0 ps
   * - hold WNS, shift TT
     - 14.5 ps
     - 14.8 ps
   * - setup WNS, shift FF
     - 4,840.8 ps
     - 4,840.8 ps
   * - hold WNS, shift FF
     - 6.4 ps
     - 6.6 ps
   * - IR drop VDD, workload
     - 0.47143 %
     - 0.47114 %
   * - IR drop VDD, 1.25 x workload
     - 0.589%
     - 0.589%
   * - IR drop VSS, workload
     - 0.47529 %
     - 0.47486 %
   * - IR drop VSS, 1.25 x workload
     - 0.594%
     - 0.594%
   * - power
     - 19.00 mW
     - 19.02 mW
   * - leakage
     - 9.4 uW
     - 9.4 uW
   * - clock skew
     - 16.7 ps
     - 16.7 ps
   * - DRC violations
     - 0
     - 0
   * - LVS
     - pass
     - pass

Sign-off of the changed top
---------------------------

``make signoff-cluster-metal SIGNOFF_FLAGS=--record`` on the same sources,
with the changed partition's GDS, views and sign-off run, finished at 16:40
UTC: SIGNOFF PASS, 31 checks. Lines of its report::

    frozen      ports 0 changes; pins 0 changes; pin_order 0 changes; outline 0 changes; base_layers 0 changes
    goals       cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0); nets_rerouted 1 (at most 3)
    equiv       registers: 4410 of 4410 registers' next states proved equal to the synthesised netlist
    rtl         registers: 4410 of 4410 registers' next states proved equal to the RTL

Before and after, top:

.. list-table::
   :header-rows: 1

   * - Figure
     - release 2.0
     - release 2.1
   * - verdict
     - PASS
     - PASS
   * - placed cells
     - 19,812
     - 19,812
   * - spare cells (flip-flops), area
     - 884 (52), 96.3 um2
     - 884 (52), 96.3 um2
   * - utilization
     - 68.48%
     - 68.48%
   * - utilization without spares
     - 68.39%
     - 68.39%
   * - setup WNS, func SS
     - 65.5 ps
     - 65.5 ps
   * - hold WNS, func SS
     - 24.1 ps
     - 23.9 ps
   * - setup WNS, func TT
     - 273.5 ps
     - 273.5 ps
   * - hold WNS, func TT
     - 20.2 ps
     - 20.1 ps
   * - setup WNS, func FF
     - 354.9 ps
     - 354.9 ps
   * - hold WNS, func FF
     - 10.3 ps
     - 10.3 ps
   * - setup WNS, shift SS
     - 164.3 ps
     - 164.3 ps
   * - hold WNS, shift SS
     - 23.5 ps
     - 23.4 ps
   * - setup WNS, shift TT
     - 503.2 ps
     - 503.2 ps
   * - hold WNS, shift TT
     - 19.3 ps
     - 19.2 ps
   * - setup WNS, shift FF
     - 677.3 ps
     - 677.3 ps
   * - hold WNS, shift FF
     - 10.3 ps
     - 10.3 ps
   * - IR drop VDD, workload
     - 0.82529 %
     - 0.826 %
   * - IR drop VDD, 1.25 x workload
     - 1.032%
     - 1.032%
   * - IR drop VSS, workload
     - 0.85029 %
     - 0.851 %
   * - IR drop VSS, 1.25 x workload
     - 1.063%
     - 1.064%
   * - power
     - 84.66 mW
     - 84.72 mW
   * - leakage
     - 5.3 uW
     - 5.3 uW
   * - clock skew
     - 18.0 ps
     - 18.0 ps
   * - DRC violations
     - 0
     - 0
   * - LVS
     - pass
     - pass

Own checks
----------

``make checks-metal`` on the two changed runs passed every check (22
minutes, ending at 17:03 UTC): flat timing of the whole cluster (setup
+40.3 ps and hold +6.6 ps in func, +164.3 ps and +6.6 ps in shift), scan
shift through 8 and 36 chains, unknown outputs after reset, utilization and
threshold voltages, clock trees, IR drop at 1.25 times (1.62% and 1.66%
over all levels, against 3%), bench figures and the register test (which
reads ``CL_ID`` as 0x4d505321) on the final netlists, clock gating, the mute
bits' landing edge on the patched RTL and the changed netlist, and the
saturated latency on the partition alone, on the patched RTL and on the
changed partition's final netlist (4 settings, 431 events).

Layers
------

``make metal-masks`` compares the changed layouts with the base's, layer by
layer (``scripts/mask_diff.py``). In the partition M2 to M6 and V1 to V5
differ, in the top's own layout M2, M3, V1 and V2; every layer up to M1
(wells, fins, gates, diffusion, the local interconnect, V0 and M1) is equal
at both levels, so the base layers stand.

DRC windows of the change
-------------------------

A draw of the ``drc`` check judges 36 of the partition's 162 windows. 24
windows hold a used spare or a wire of a rerouted net (the latency nets run
from the south edge to the clusters). Seeds for further draws were chosen by
cutting the windows of seeds 11 to 38 and stopping each before the deck
(``scripts/drc_seed_windows.sh``), and then drawn in full, each with its own
``--out`` (``make drc-partition-metal-seedN``): seeds 11, 13, 20, 21 and
30, each with 0 judged markers. ``make metal-drc-windows
METAL_DRC_SEEDS="11 13 20 21 30"``::

    24 of 162 windows hold the change
    window     holds        judged by
    3,5       net          sign-off
    3,6       net          sign-off, seed13, seed20, seed21
    4,6       net          seed20, seed30
    3,7       net          seed20, seed21
    4,7       net          sign-off, seed11, seed20, seed30
    3,8       net          seed21, seed30
    4,8       net          seed11, seed13, seed21
    3,9       net          sign-off, seed11, seed20, seed21
    4,9       net          seed13, seed20, seed21
    1,10      net          seed21
    2,10      net          seed11, seed13
    3,10      net          sign-off, seed11, seed13
    4,10      net          seed11, seed13, seed21, seed30
    1,11      net          seed13
    2,11      net          seed21, seed30
    3,11      net          sign-off, seed20, seed21
    4,11      net          seed11, seed20
    1,12      net          seed30
    3,12      net          seed20, seed21
    4,12      net          sign-off, seed11
    1,13      net+spare    sign-off, seed13
    2,13      net          seed20
    3,13      net          seed11, seed21
    4,13      net+spare    seed11, seed20
    draw sign-off: 36 windows cut, 35 placed on the grid (1 not placed), 8 of the change's
    draw seed11: 36 windows cut, 35 placed on the grid (1 not placed), 10 of the change's
    draw seed13: 36 windows cut, 34 placed on the grid (2 not placed), 8 of the change's
    draw seed20: 36 windows cut, 34 placed on the grid (2 not placed), 11 of the change's
    draw seed21: 36 windows cut, 36 placed on the grid (0 not placed), 12 of the change's
    draw seed30: 36 windows cut, 35 placed on the grid (1 not placed), 6 of the change's
    PASS every window of the change was judged by at least one draw

A drawn window is placed on the grid by the extent of its M2 and M3 shapes;
a window cut where one side holds no shapes (an SRAM edge) places no grid
window and counts for none of the change's. At the top, the change (the moved revision bit's net and its pair of tie
cells) lies in one of the 1,102 windows, and the top's sign-off draw judged
it (``make metal-drc-windows-cluster``)::

    1 of 1102 windows hold the change
    window     holds        judged by
    14,21      net+spare    sign-off
    draw sign-off: 221 windows cut, 171 placed on the grid (50 not placed), 1 of the change's
    PASS every window of the change was judged by at least one draw

The 50 windows not placed lie over the partitions' abstracts, where the
top's own layout has no M2 or M3.
