Release 5.0: BIST start and event wait
======================================

Release 5.0 lays out every level of both products again from sources that
repair the BIST start after a core reset and the partition's event wait
(Implementation plan, Release 5.0: BIST start and event wait). The runs
below were made on 2026-12-28 in the project's checkout, with ``build/``
linked to a folder that started empty that day. The recorded sign-off runs
(``make signoff SIGNOFF_FLAGS=--record``) ran from 03:49 UTC on the sources
of commit ``59bcaaa``; the commits after it change documents only.

Testbench
---------

Both repairs were first checked against the bench as it stood, which passed
on the repaired RTL and also on a copy with both repairs undone, so it saw
neither fault. The two new phases were written from the Interface
specification (Testbench, Memory BIST after a reset) and run on both RTL
versions in both products (``signoff run ... --only design,bench``):

.. list-table::
   :header-rows: 1

   * - RTL
     - ``+test=mbist``
     - ``+test=latency``
   * - before the repair (``ab09857``)
     - fails at E3 and E4: ``CL_STATUS.init_busy reads 1 at S + 307``
     - fails: ``evt_wait 21 for an event after 29 cycles`` (30 at eight
       banks)
   * - repaired (``44d6dd5``)
     - passes in both products
     - passes in both products

On the old RTL ``drops`` and ``hazards`` failed as well under the exact
``evt_wait`` rule, and every run that reads ``CL_ID`` failed on the new base
revision.

Layout runs
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - What followed
   * - four-bank partition, floorplan
     - stopped: the netlist asks for a core of 15,606 um2, 1.18% over the
       frozen 15,424 um2, past the floorplan's 1% limit (synthesis gave
       26,717 cells against 26,522 on the unchanged sources)
     - the limit is 2%, and the floorplan check's planned utilization
       follows it (53.6% planned)
   * - all four levels to GDS
     - routed with no DRC violation; the flow's own timing at SS: four-bank
       partition +19.6 ps setup at 1.0 GHz, +7.7 ps hold; four-bank top
       +91.3, +6.1 ps; derivative partition +45.1, +8.0 ps; derivative top
       +47.0, +11.0 ps
     - the recovery of the four-bank levels
   * - four-bank top, recovery
     - stopped in its first undo: a path under its floor ran through an
       input port, which has no cell
     - ports are passed over on the path
   * - four-bank recovery with release 3.1's margins (43.5, 70.7, 82.5 ps)
     - partition 3,288 swaps; top 1,913 swaps, sign-off at 1.0 GHz +75.2 ps
       and then +68.2 ps setup in shift mode (``core_rst_n`` to
       ``u_registers.waiting_partition[0]``), against the base's +101.9 ps
     - the base's own sign-off figures, the margins taken from them, and the
       reset trees kept
   * - partial sign-off of the four-bank base (``slack``, ``power``, ``ir``)
     - see the table below
     - the recovered configurations' goals and margins
   * - ``make recovery-offsets`` against the base's runs
     - partition: worst 21.4 ps, the session reads at most 0.1 ps over
       sign-off (932 endpoints); top: 101.9 ps and 4.8 ps (1,768); the
       partition's pins in the flat cluster: 9.3 ps (939 pins)
     - margins of 35.9, 121.1 and 125.6 ps
   * - four-bank recovery, final
     - partition 3,516 swaps (end setup 21.4 ps, hold 6.9 ps in the
       session); top 1,901 swaps with the 33 buffers and inverters of the
       reset trees kept (95.4 and 5.2 ps); sign-off of the top at 1.0 GHz
       +101.9 ps setup (func), +146.8 ps in shift mode
     - the recorded runs

The four-bank base by partial sign-off runs, which hold the recovered
configurations' goals:

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, 850 MHz
     - Partition, 1.0 GHz
     - Top, 850 MHz
     - Top, 1.0 GHz
   * - setup slack at SS (worst mode)
     - +154.2 ps
     - +21.4 ps
     - +171.8 ps (shift)
     - +101.9 ps (func; shift +171.8 ps)
   * - hold slack at FF
     - +7.0 ps
     - +7.0 ps
     - +2.2 ps
     - +2.2 ps
   * - power at TT
     - 19.114 mW
     - 22.507 mW
     - 85.716 mW (cluster)
     - 100.913 mW (cluster)
   * - IR drop, VDD and VSS
     - 0.550%, 0.515%
     - 0.647%, 0.605%
     - 0.832%, 0.856%
     - 0.980%, 1.008%
   * - leakage at TT
     - 40.3 uW
     - 40.3 uW
     - 24.8 uW of the top's own cells
     - 24.8 uW of the top's own cells

The top counts each partition with its own run's power only when that run
passed whole. The first partial runs of the top therefore read its own
cells alone (9.259 and 10.885 mW), from which the power goals were set as
that figure plus four partitions'; after the recorded runs, the base
partition was signed off whole at both grades (SIGNOFF PASS, with
``--record``) and the top's partial runs repeated, which read the cluster
figures above. Their power equals the goals to 0.1 uW, and their drop gave
the top's drop goals (0.8560% and 1.0080%), which were added to the
recovered top's configurations after the recorded runs; the recorded runs'
drops (0.853% and 1.005%) meet them, and no sign-off run has judged those
two goals yet.

The base partition's drop, 0.550% at 850 MHz against release 3.0's 0.426%,
is higher at the same power (19.11 mW against 19.10): the new placement puts
more current under the same straps. It stays within the locked 0.6%.

Flat timing in the layout tool
------------------------------

The recovery's boundary step times the flat cluster in the layout tool. On
the base it read a worst setup slack of +4.4 ps at 1.0 GHz, in partition 3's
bank loop (``g_bank[0]`` histogram read to its event slot), where the
partition alone reads +29.5 ps at that endpoint. Cell for cell the two paths
match but for two ``MAJx2`` cells, each 12.8 and 12.2 ps slower in the flat
session, whose delay report adds a term for inputs that switch together
(12.25 ps on the falling arc). Sign-off's timer and the own flat-timing
check do not add it. The boundary step is only more careful for it: a pin
whose flat slack is lower keeps more of its partition's cells.

Recorded sign-off runs
----------------------

``make signoff SIGNOFF_FLAGS=--record`` ran both products side by side from
03:49 UTC, on the layouts above (nothing was rebuilt). Every one of the six
runs said SIGNOFF PASS, with ``lock``, ``goals`` and, at the tops,
``levels`` passing. The four-bank steps took 1,763 s (partition, both
grades), 2,335 s (top), 2,056 s (own checks of both grades), 838 s (leakage
bounds) and under two minutes for the rest; the derivative's partition took
3,304 s and its top 4,085 s at 4 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Four-bank partition, 850 MHz / 1.0 GHz
     - Four-bank top, 850 MHz / 1.0 GHz
     - Derivative partition
     - Derivative top
   * - setup at SS
     - +130.1 / +21.4 ps
     - +278.4 / +101.9 ps func, +146.8 ps shift
     - +54.4 ps
     - +67.3 ps func, +139.4 ps shift
   * - hold at FF
     - +7.0 ps
     - +2.2 ps (shift), +4.4 ps (func)
     - +5.6 ps
     - +8.5 ps (shift), +10.2 ps (func)
   * - power at TT
     - 19.06 / 22.44 mW
     - 85.40 / 100.56 mW (cluster)
     - 32.72 mW
     - 140.24 mW (cluster)
   * - IR drop, VDD and VSS
     - 0.550%, 0.515% / 0.647%, 0.605%
     - 0.829%, 0.853% / 0.977%, 1.005%
     - 0.455%, 0.458%
     - 1.055%, 0.998%
   * - leakage at TT
     - 18.2 uW
     - 9.5 uW of the top's own cells
     - 38.1 uW
     - 19.2 uW of the top's own cells
   * - cells, synthesized and placed
     - 26,708 and 33,333
     - 13,022 and 22,341
     - 44,757 and 57,282
     - 12,937 and 23,212
   * - utilization
     - 52.8%
     - 68.8%
     - 52.6%
     - 72.5%
   * - clock skew and insertion at SS
     - 20.1 and 259 ps
     - 18.7 and 490 ps
     - 26.9 and 321 ps
     - 32.6 and 617 ps
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 20 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 20 of 20

Against release 3.1, the four-bank partition keeps its bank loop as its
worst path at 1.0 GHz (+21.4 against +25.0 ps), and the top's worst at 1.0
GHz is a record input into partition 3 (+101.9 ps, where release 3.1's was a
hot-table write at +56.1 ps). The top's hold fell from +9.8 to +2.2 ps, on
an AXI data input that the recovery does not touch; its base reads the same.
The partition's leakage at TT fell from 40.3 uW on the base to 18.2 uW
(release 3.1 19.1 uW), and at SS to 157.1 uW against the bound of 168.0 uW.
Against release 4.0, the derivative's top gave up 30 ps of functional setup
(+67.3 against +97.5 ps) on an AXI request into the top's registers, and its
partition 1.6 ps of hold (+5.6 against +7.2 ps).


Own checks
----------

``make checks-both`` on the four-bank runs passed at both grades: flat
timing (1.0 GHz func +21.4 ps setup at SS and +4.4 ps hold at FF; shift
+146.8 and +7.5 ps), the drop at 1.25 times (all levels 2.03% VDD and 2.01%
VSS at 1.0 GHz, 1.72% and 1.71% at 850 MHz, against 3%), the bench figures on
the final netlists (8.0 and 2.0 records a cycle, latency 10), scan shift
through all 8 and 36 chains, unknown outputs, clock gating, the mute timing
and the saturated latency on RTL and netlist, and the SLVT share (1.8% of the
cluster's 155,673 cells). ``make leakage-bounds`` read 157.1 uW for the
partition at SS, 706.3 uW for the cluster at SS and 73.0 uW at TT, each
within its bound. ``make mask-layers`` found that only the 3,516 and 1,901
swapped instances changed flavour. The floorplan checks of both levels, with
their pins against the committed lists, and the spare chain faults passed.
The SRAMs' clock-pin slew at TT is 59.4 ps (latency bank 1's read clock).

``make BANKS=8 checks`` on the derivative's runs passed: flat timing (func
+54.4 ps setup at SS and +5.6 ps hold at FF; shift +139.4 and +8.5 ps), the
drop at 1.25 times (both levels 1.89% VDD and 1.82% VSS), the bench figures
on the final netlists, scan shift through all chains, unknown outputs, clock
gating (449 gates), the SLVT share (2.4% of the cluster's 252,340 cells),
the SRAMs' clock-pin slew at TT (51.4 ps) and the spare chain faults. The
floorplan checks of both levels passed. ``make BANKS=8 leakage`` read 30.8 uW
for the partition at TT and 285.7 uW at SS (release 4.0 26.1 and 254.9 uW),
and 140.3 and 1,276.6 uW for the cluster (121.3 and 1,151.7 uW); the
derivative has no leakage bound.

``make handoff`` then built ``build/handoff_recovered/`` and
``build/handoff_recovered_1ghz/`` from the four-bank runs, in 243 and 218
seconds, and ``make BANKS=8 handoff`` built ``build/handoff_8bank/`` in 313;
each comparison passed (0 of 45 items differ).

A clean clone of ``ccbc3fd`` (the sources of ``59bcaaa`` with a comment and
the plan changed), with ``build/`` empty, rebuilt every layout of both products
(``make recover-partition recover-cluster``, ``make BANKS=8 final-partition
final-cluster``) to the same synthesized netlists, final and recovered DEFs
and final netlists, byte for byte; ``runs/release_5_0.sha256`` holds the
DEFs' digests. CI (``.ci/run`` with an empty ``HOME``) passed 16 of 16 steps
on a fresh clone of ``d92e778`` in 13.9 minutes, beside the recorded runs,
and again on a fresh clone of ``0931b6e`` (the recorded figures, the top's
drop goals and documents added) in 14.3 minutes.

Not checked
-----------

The release run from a clean clone (``--release``) of release 5.0 is in
Release runs (Release 5.0); it judged the top's drop goals, which were added
after the recorded runs, and they were met. DRC ran on sampled windows.
