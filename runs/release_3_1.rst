Release 3.1: leakage recovery
=============================

Release 3.1 is release 3.0's routed layout of each level with cells swapped
to a higher threshold voltage of the same footprint (Implementation plan,
Release 3.1: leakage recovery). The figures below come from ``make signoff
SIGNOFF_FLAGS=--record`` started at commit ``9cab982`` in the project's
checkout, with ``build/`` linked to an empty folder, from 08:40 to 10:50 UTC
on 2026-12-27; the commits made while it ran added the mask comparison,
which was run by hand after it (10:51 to 10:55), and changed no stage or
configuration. That run rebuilt release 3.0 from the committed files to its
DEF digests in 127 s, applied the recovery to both levels and signed off the
four configurations (all SIGNOFF PASS, 09:46). Release 3.0's figures are
those of its recorded runs. The release run repeated the sign-off from a
clean clone (Release runs).

What changed and why
--------------------

- Pins: each level's floorplan places every pin from a committed list of
  release 3.0's pins, so pins no longer move between layouts (review case
  G4). Both levels rebuild with the lists to release 3.0's final DEFs byte
  for byte.
- Recovery: a stage on each level's final database swaps cells SLVT to LVT
  to RVT, and scan flip-flops LVT to RVT, by the slack of every path through
  them at SS at 1.0 GHz on the routed wires' parasitics, with margins of one
  swap's step over release 3.0's worst slack by sign-off. The partition's
  pins are timed from the flat cluster, and the SRAMs are timed at the
  constraints' derate and again at the logic's SS ratio. No cell, wire or
  pin moves; the clock tree, clock gates, synchronizers, spares and ties
  keep their flavour.
- Sign-off: four new configurations with the locked limits of their level
  and grade, a ``[frozen]`` table against release 3.0's final DEF, and
  goals for leakage and for release 3.0's slack, hold, power and IR drop.

Swaps
-----

From each level's swap list (``recover.swaps.tsv``).

.. list-table::
   :header-rows: 1

   * - Kind
     - Partition
     - Top's own cells
   * - logic, SLVT to LVT
     - 409
     - 185
   * - logic, SLVT to RVT
     - 496
     - 230
   * - logic, LVT to RVT
     - 1,514
     - 803
   * - port buffers, SLVT to LVT or RVT
     - 0
     - 965 (963 to RVT)
   * - port buffers, LVT to RVT
     - 32
     - 35
   * - hold buffers, LVT to RVT
     - 1
     - 0
   * - scan flip-flops, LVT to RVT
     - 10
     - 4
   * - total (sign-off's ``cells_resized``)
     - 2,462
     - 2,222

.. image:: release_3_1_partition_swaps.png
   :width: 250
   :alt: partition of release 3.1 with its swapped cells marked

The partition, with SLVT to LVT in orange, SLVT to RVT in red, LVT to RVT
in blue and flip-flops in green (``make swap-pictures``). The top's picture
is ``release_3_1_top_swaps.png``; most of its red marks are the input port
buffers along the south edge.

Leakage
-------

By threshold voltage, from ``make leakage-breakdown`` on the final netlists
of the sign-off runs (the timer's leakage with default activity, uW; the
top's own cells, with the partitions as black boxes).

.. list-table::
   :header-rows: 1

   * - Level and corner
     - Release
     - SLVT
     - LVT
     - RVT
     - Total
   * - partition, SS
     - 3.0
     - 100.3 (1,648 cells)
     - 77.7 (4,887)
     - 51.3 (26,588)
     - 229.3
   * - partition, SS
     - 3.1
     - 43.3 (743)
     - 67.0 (3,739)
     - 54.2 (28,641)
     - 164.5
   * - partition, TT
     - 3.0
     - 16.57
     - 7.53
     - 3.75
     - 27.85
   * - partition, TT
     - 3.1
     - 7.09
     - 6.42
     - 3.96
     - 17.47
   * - top's own, SS
     - 3.0
     - 93.5 (1,550)
     - 29.0 (2,003)
     - 33.9 (17,839)
     - 156.3
   * - top's own, SS
     - 3.1
     - 8.0 (170)
     - 24.2 (1,348)
     - 36.6 (19,874)
     - 68.9
   * - top's own, TT
     - 3.0
     - 15.48
     - 2.80
     - 2.51
     - 20.79
   * - top's own, TT
     - 3.1
     - 1.35
     - 2.33
     - 2.70
     - 6.38

In the partition, what stays in LVT is mostly the clock tree (917 cells,
35.5 uW at SS), which the recovery never swaps, and what stays in SLVT is
logic on paths under the margin. Against the bounds:

.. list-table::
   :header-rows: 1

   * - Measure
     - Release 3.0
     - Release 3.1
     - Bound
     - Judged by
   * - partition, TT
     - 34.8 uW
     - 19.1 uW
     - 22.1 uW
     - sign-off ``power`` (``leakage_power_mw``), both grades
   * - partition, SS
     - 229.3 uW
     - 164.5 uW
     - 168.0 uW
     - ``make leakage``
   * - top's own cells, TT
     - 23.9 uW
     - 7.5 uW
     - 14.9 uW
     - sign-off ``power``, both grades
   * - cluster, TT
     - 132.0 uW
     - 76.2 uW
     - 86.4 uW
     - ``make leakage``
   * - cluster, SS
     - 1,071.6 uW
     - 725.8 uW
     - 780.6 uW
     - ``make leakage``

Sign-off's TT figures read the workload's activity and are higher than the
timer's default-activity ones above (the plan, Where the leakage sits).

Partition
---------

Generated by ``scripts/release_compare.py`` from the four sign-off runs and
the IR checks at 1.25 times; TNS is 0 at every corner in all four.

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.0 at 1.0 GHz
     - 3.1 at 1.0 GHz
     - 3.0 at 850 MHz
     - 3.1 at 850 MHz
   * - verdict
     - PASS
     - PASS
     - PASS
     - PASS
   * - placed cells
     - 33,123
     - 33,123
     - 33,123
     - 33,123
   * - spare cells (flip-flops), area
     - 1122 (66), 122.2 um2
     - 1122 (66), 122.2 um2
     - 1122 (66), 122.2 um2
     - 1122 (66), 122.2 um2
   * - utilization
     - 52.70%
     - 52.70%
     - 52.70%
     - 52.70%
   * - utilization without spares
     - 51.91%
     - 51.91%
     - 51.91%
     - 51.91%
   * - setup WNS, func SS
     - 25.0 ps
     - 25.0 ps
     - 129.7 ps
     - 128.6 ps
   * - hold WNS, func SS
     - 31.8 ps
     - 31.8 ps
     - 31.8 ps
     - 31.8 ps
   * - setup WNS, func TT
     - 165.5 ps
     - 165.5 ps
     - 252.0 ps
     - 252.0 ps
   * - hold WNS, func TT
     - 17.6 ps
     - 17.6 ps
     - 17.6 ps
     - 17.6 ps
   * - setup WNS, func FF
     - 230.8 ps
     - 230.8 ps
     - 317.3 ps
     - 317.3 ps
   * - hold WNS, func FF
     - 6.9 ps
     - 6.9 ps
     - 6.9 ps
     - 6.9 ps
   * - setup WNS, shift SS
     - 4,690.3 ps
     - 4,690.5 ps
     - 4,690.3 ps
     - 4,690.5 ps
   * - hold WNS, shift SS
     - 31.8 ps
     - 31.8 ps
     - 31.8 ps
     - 31.8 ps
   * - setup WNS, shift TT
     - 4,776.4 ps
     - 4,776.6 ps
     - 4,776.4 ps
     - 4,776.6 ps
   * - hold WNS, shift TT
     - 17.6 ps
     - 17.6 ps
     - 17.6 ps
     - 17.6 ps
   * - setup WNS, shift FF
     - 4,824.8 ps
     - 4,824.9 ps
     - 4,824.8 ps
     - 4,824.9 ps
   * - hold WNS, shift FF
     - 6.9 ps
     - 6.9 ps
     - 6.9 ps
     - 6.9 ps
   * - IR drop VDD, workload
     - 0.50071 %
     - 0.50071 %
     - 0.42557 %
     - 0.42557 %
   * - IR drop VDD, 1.25 x workload
     - 0.626%
     - 0.626%
     - 0.532%
     - 0.532%
   * - IR drop VSS, workload
     - 0.48814 %
     - 0.48814 %
     - 0.415 %
     - 0.415 %
   * - IR drop VSS, 1.25 x workload
     - 0.610%
     - 0.610%
     - 0.519%
     - 0.519%
   * - power
     - 22.53 mW
     - 22.49 mW
     - 19.13 mW
     - 19.10 mW
   * - leakage
     - 34.8 uW
     - 19.1 uW
     - 34.8 uW
     - 19.1 uW
   * - clock skew
     - 16.1 ps
     - 16.1 ps
     - 16.1 ps
     - 16.1 ps
   * - DRC violations
     - 0
     - 0
     - 0
     - 0
   * - LVS
     - pass
     - pass
     - pass
     - pass

Top
---

.. image:: release_3_1_top.png
   :width: 400
   :alt: routed top of release 3.1

Generated by ``scripts/release_compare.py`` as above.

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.0 at 1.0 GHz
     - 3.1 at 1.0 GHz
     - 3.0 at 850 MHz
     - 3.1 at 850 MHz
   * - verdict
     - PASS
     - PASS
     - PASS
     - PASS
   * - placed cells
     - 21,392
     - 21,392
     - 21,392
     - 21,392
   * - spare cells (flip-flops), area
     - 2244 (132), 244.4 um2
     - 2244 (132), 244.4 um2
     - 2244 (132), 244.4 um2
     - 2244 (132), 244.4 um2
   * - utilization
     - 68.65%
     - 68.65%
     - 68.65%
     - 68.65%
   * - utilization without spares
     - 68.42%
     - 68.42%
     - 68.42%
     - 68.42%
   * - setup WNS, func SS
     - 56.1 ps
     - 56.1 ps
     - 232.6 ps
     - 232.6 ps
   * - hold WNS, func SS
     - 33.5 ps
     - 33.5 ps
     - 33.5 ps
     - 33.5 ps
   * - setup WNS, func TT
     - 166.5 ps
     - 166.5 ps
     - 343.0 ps
     - 343.0 ps
   * - hold WNS, func TT
     - 19.6 ps
     - 20.3 ps
     - 19.6 ps
     - 20.3 ps
   * - setup WNS, func FF
     - 219.1 ps
     - 219.1 ps
     - 395.6 ps
     - 395.6 ps
   * - hold WNS, func FF
     - 9.5 ps
     - 9.8 ps
     - 9.5 ps
     - 9.8 ps
   * - setup WNS, shift SS
     - 267.9 ps
     - 92.3 ps
     - 267.9 ps
     - 92.3 ps
   * - hold WNS, shift SS
     - 33.5 ps
     - 33.5 ps
     - 33.5 ps
     - 33.5 ps
   * - setup WNS, shift TT
     - 499.2 ps
     - 386.6 ps
     - 499.2 ps
     - 386.6 ps
   * - hold WNS, shift TT
     - 19.9 ps
     - 20.3 ps
     - 19.9 ps
     - 20.3 ps
   * - setup WNS, shift FF
     - 612.3 ps
     - 545.7 ps
     - 612.3 ps
     - 545.7 ps
   * - hold WNS, shift FF
     - 9.8 ps
     - 9.8 ps
     - 9.8 ps
     - 9.8 ps
   * - IR drop VDD, workload
     - 0.98043 %
     - 0.97857 %
     - 0.83257 %
     - 0.831 %
   * - IR drop VDD, 1.25 x workload
     - 1.226%
     - 1.223%
     - 1.041%
     - 1.039%
   * - IR drop VSS, workload
     - 1.0101 %
     - 1.0081 %
     - 0.85786 %
     - 0.85614 %
   * - IR drop VSS, 1.25 x workload
     - 1.263%
     - 1.260%
     - 1.072%
     - 1.070%
   * - power
     - 100.93 mW
     - 100.68 mW
     - 85.73 mW
     - 85.51 mW
   * - leakage
     - 23.9 uW
     - 7.5 uW
     - 23.9 uW
     - 7.5 uW
   * - clock skew
     - 33.3 ps
     - 33.3 ps
     - 33.3 ps
     - 33.3 ps
   * - DRC violations
     - 0
     - 0
     - 0
     - 0
   * - LVS
     - pass
     - pass
     - pass
     - pass

The top's shift-mode setup slack fell from +267.9 to +92.3 ps. The path is
``core_rst_n`` through the reset synchronizer's test-mode bypass into the
reset tree, under the 1,000 ps bound of the shift constraints; in
functional mode that tree starts at the synchronizer's register and had
slack to spare, and the recovery times functional mode alone (review case
L16). At 850 MHz this is the configuration's worst setup slack; the
functional slack there is +232.6 ps as in release 3.0.

Frozen and equivalence
----------------------

Each level's ``frozen`` check passed 25 of 25 items at both grades: ports,
pins, pin order, outline, placement, clock tree and logic unchanged, and no
change on M1 to M9 and V1 to V9; ``cells_added``, ``cells_removed``,
``cells_moved`` and ``nets_rerouted`` are 0. ``equiv`` passed 6 of 6 items at
each level, and the partition's ``rtl`` check rests 1,397 of 23,024 compare
points on random cycles, as in release 3.0. ``make mask-layers`` compared
each level's GDS with release 3.0's cell by cell and layer by layer: over 34
layers and 457,157 instances in the partition, and the top with the
partition's layout merged in, the only differences are the flavours of
placed cells, and the cells that changed flavour are exactly the 2,462 and
2,222 of the swap lists::

    flavour changes in mps_partition: 2462 (L->R 1557, SL->L 409, SL->R 496)
    swaps: mps_cluster: the 2222 instances of build/mps_cluster/recover.swaps.tsv are exactly those that changed flavour
    PASS the layouts differ only in the flavours of placed cells

Own checks
----------

Every step of the recorded ``make signoff`` passed (9 of 9), and ``make
mask-layers`` after it.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 3.1
     - Release 3.0
   * - flat timing, func at 1.0 GHz, setup at SS and hold at FF (floor
       +25.0 ps)
     - +25.0 and +6.9 ps
     - +25.0 and +6.9 ps
   * - flat timing, func at 850 MHz
     - +201.5 and +6.9 ps
     - +201.5 and +6.9 ps
   * - flat timing, shift
     - +92.3 and +10.1 ps
     - +267.9 and +10.1 ps
   * - IR drop at 1.25 times, all levels, VDD and VSS (3%)
     - 1.0 GHz 1.849% and 1.870%, 850 MHz 1.571% and 1.589%
     - 1.85% and 1.87%, 1.57% and 1.59%
   * - each rail against release 3.0's (``make ir-rails``)
     - no rail higher at either level or grade
     - (the bounds)
   * - clock trees at SS, partition: skew, mean and latest insertion
     - 16.1 ps, 269.1 and 276.9 ps
     - the same
   * - clock trees at SS, flat over 33,523 core registers
     - 35.8 ps; port registers at most 24.8 ps from the mean
     - 35.8 ps; 24.8 ps
   * - the SRAMs' clock-pin slew at TT (60 ps)
     - 59.3 ps
     - 59.3 ps
   * - SLVT share of the cluster's cells (28%)
     - 2.0% (partition 2.2%, top 0.8%)
     - 5.3% (5.0%, 7.2%)
   * - leakage bounds (``make leakage-bounds``)
     - partition 164.5 uW at SS, cluster 725.8 uW at SS and 76.2 uW at TT
     - 229.3, 1,071.6 and 132.0 uW
   * - scan shift, unknown outputs, clock gating, bench figures, the
       partition-alone benches at both grades
     - all passed (36 and 8 chains; 26,103 of 33,614 registers behind 257
       gates)
     - all passed
   * - floorplan checks with the pin lists, spare chain faults
     - passed (475 and 1,552 pins as listed, on the recovered top)
     - passed (no pin list)

Attempts
--------

- A first trial, in the development build, timed every swap with the SRAMs'
  late arcs at the logic's SS ratio alone, with the margin one step over
  the session's worst slack. It kept 1,680 swaps in the partition, and its
  partition signed off at both grades (leakage 21.05 uW at TT, setup
  +25.04 ps), but ``make leakage`` read 177.8 uW at SS against 168.0, and
  the cluster 836.9 uW at SS and 93.9 uW at TT against 780.6 and 86.4. Nearly
  every SLVT cell of the partition lies on a path through an SRAM.
- The review of that version (Design review, L5 to L15) found the boundary
  margin taken from the wrong timer and the top's 967 held port buffers
  skipped. The recorded version takes its margins from release 3.0's
  sign-off slack endpoint by endpoint, times the SRAMs both ways with a
  margin in each, and swaps the port buffers.

Not checked
-----------

- Shift mode is not timed by the recovery (L16); sign-off times it.
- Hold at the partition's boundary is judged by the top's sign-off and the
  flat timing, not by the recovery (L14).
- DRC is judged on sampled windows, as in release 3.0.

Hand-off
--------

``make handoff`` built ``build/handoff_recovered/`` and
``build/handoff_recovered_1ghz/`` from the recorded runs (233 and 194 s), and
each comparison passed (0 of 45 items differ); the release clone repeated
both (Release runs).
