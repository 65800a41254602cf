Release runs
============

Each release was cloned afresh under the project's folder, with ``build/``
linked to an empty folder, and ``make signoff SIGNOFF_FLAGS=--release`` was
run there at the release's commit, with the Makefile of that commit. What
integration takes again for each release is in the integration notes.

A release builds from its own commit alone. What ``make signoff`` rebuilds
and signs off there depends on the release:

.. list-table::
   :header-rows: 1

   * - Commit
     - ``make signoff``
   * - ``43013cd``
     - rebuilds and signs off release 1.0
   * - ``79c3b19``
     - rebuilds release 1.0, holds it to its digests and signs off release
       1.1's change
   * - ``b17a1a4``
     - rebuilds and signs off release 2.0
   * - ``1b93c83``
     - rebuilds release 2.0, holds it to its digests
       (``runs/release_2_0.sha256``), applies and signs off release 2.1's
       metal change and compares its layers
   * - ``a836318``
     - rebuilds release 3.0 and signs off each level at both grades
   * - ``d276a4b``
     - rebuilds release 3.0, holds it to its digests
       (``runs/release_3_0.sha256``), applies the recovery to both levels
       and signs off each at both grades
   * - ``294fd0e``
     - both products side by side: the four-bank steps as at ``d276a4b``,
       and the eight-bank derivative built and signed off at 850 MHz at
       both levels, with its own checks
   * - ``1c66931``
     - both products side by side from release 5.0's sources: the
       four-bank base built, recovered and signed off at both grades with
       its own checks, and the derivative built and signed off at 850 MHz
       at both levels, with its own checks

The metal flow of release 2.1 left the main line when its change was folded
into the sources, so it runs only at that release's commit.

Release 5.0
-----------

Release 5.0 is commit ``1c66931``, whose sources are those of ``59bcaaa``;
it and the commits after ``59bcaaa`` change documents alone, the last of
them the partition's BIST start rule in the Interface specification (Partition
ports), which now names the second edge after reset, as the RTL does. The
clean clone was made at that commit and ``make signoff
SIGNOFF_FLAGS=--release`` ran there from 08:33 to 12:00 UTC on 2026-12-28,
with both products side by side; a CI run on a fresh clone of the same
commit ran beside it for its first 21 minutes.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - four-bank ``signoff-partition-recovered``, both grades
     - SIGNOFF PASS in both, 30 checks each, ``lock``, ``goals`` and
       ``record`` passing
     - 37 minutes
   * - four-bank ``signoff-cluster-recovered``, both grades
     - SIGNOFF PASS in both, 32 checks each, ``lock``, ``levels``,
       ``goals`` (the drop goals among them: 0.853% against 0.856% and
       1.005% against 1.008%) and ``record`` passing
     - 47 minutes
   * - four-bank ``checks-both``
     - all passed
     - 38 minutes
   * - four-bank ``leakage-bounds``, ``mask-layers``
     - all passed
     - 20 minutes
   * - four-bank ``check-partition``, ``check-cluster-recovered``,
       ``spare-chain-faults``
     - all passed
     - 60 seconds
   * - derivative ``signoff-partition-8bank``: synthesis to GDS and
       ``signoff run --release`` at 850 MHz
     - SIGNOFF PASS, 29 checks, ``lock``, ``goals`` and ``record`` passing
     - 67 minutes
   * - derivative ``signoff-cluster-8bank``
     - SIGNOFF PASS, 31 checks, ``lock``, ``levels``, ``goals`` and
       ``record`` passing
     - 82 minutes
   * - derivative ``checks-8bank``, ``check-partition-8bank``,
       ``check-cluster-8bank``
     - all passed
     - 58 minutes

The four-bank steps ended at 10:35 and the derivative's at 12:00; the whole
run took 207 minutes. The figures of all six runs equal those of the
recorded runs (``runs/signoff.csv``), which was unchanged after the run.
The recovered DEFs of the four-bank levels and the final DEFs of the
derivative's match ``runs/release_5_0.sha256``, and the base's final DEFs,
the synthesized netlists and the recovered and final netlists are byte for
byte those of the recorded runs. ``make handoff`` was not run in the
release clone; the hand-off folders of release 5.0 are those built from the
recorded runs (Run record of release 5.0). CI (``.ci/run`` with an empty
``HOME``) passed 16 of 16 steps on a fresh clone of ``1c66931`` in 21
minutes beside the release run.

A recorded run of the base top (``make signoff-cluster
SIGNOFF_FLAGS=--record``) in the project's checkout, meant to renew the
base top's rows of ``runs/signoff.csv``, said SIGNOFF FAIL at both grades
on ``levels`` alone ("no run of its own has judged this GDS"): the checkout
was new, and make streamed the partition's GDS again from its unchanged
database, after the partition's own runs. Its figures were not kept, and
the rows stay release 3.0's.

Release 4.0
-----------

Release 4.0 is commit ``294fd0e``; the commits after it change documents
only. It adds the eight-bank derivative as a product of its own beside
release 3.1. The clean clone was made at that commit and ``make signoff
SIGNOFF_FLAGS=--release`` ran there from 16:30 UTC on 2026-12-27, with both
products side by side, beside a CI run on a fresh clone of the same commit.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - four-bank ``release-3-0``
     - both final DEFs match ``runs/release_3_0.sha256``
     - 164 seconds
   * - four-bank ``signoff-partition-recovered``, both grades
     - SIGNOFF PASS in both, ``lock``, ``goals`` and ``record`` passing
     - 23 minutes
   * - four-bank ``signoff-cluster-recovered``, both grades
     - SIGNOFF PASS in both, ``lock``, ``levels``, ``goals`` and ``record``
       passing
     - 31 minutes
   * - four-bank ``checks-both``
     - all passed
     - 22 minutes
   * - four-bank ``leakage-bounds``, ``ir-rails``, ``mask-layers``
     - all passed
     - 11 minutes
   * - four-bank ``check-partition``, ``check-cluster-recovered``,
       ``spare-chain-faults``
     - all passed
     - 43 seconds
   * - derivative ``signoff-partition-8bank``: synthesis to GDS and
       ``signoff run --release`` at 850 MHz, at 4 threads
     - SIGNOFF PASS, ``lock``, ``goals`` and ``record`` passing
     - 46 minutes
   * - derivative ``signoff-cluster-8bank``
     - SIGNOFF PASS, ``lock``, ``levels``, ``goals`` and ``record`` passing
     - 52 minutes
   * - derivative ``checks-8bank``, ``check-partition-8bank``,
       ``check-cluster-8bank``
     - all passed
     - 40 minutes

The four-bank steps ended at 18:05 and the derivative's at 18:48; the whole
run took 138 minutes. ``runs/signoff.csv`` was unchanged after the run.
``make handoff`` in the same clone then built ``build/handoff_recovered/``
and ``build/handoff_recovered_1ghz/`` in 4 minutes, and each comparison
passed (0 of 45 items differ); ``make BANKS=8 handoff`` built
``build/handoff_8bank/`` in 182 seconds, and its comparison passed (0 of 45
items differ). CI passed 16 of 16 steps on a fresh clone of the release
commit in 15.3 minutes beside the release run, and on a fresh clone of
``565b563`` (documents only after the release) in 9.0 minutes.

Release 3.1
-----------

Release 3.1 is commit ``d276a4b``; after the recorded run's sources it adds
the mask comparison, a document and the recorded figures. The clean
clone was made at that commit and ``make signoff SIGNOFF_FLAGS=--release``
ran there from 09:47 to 11:53 UTC on 2026-12-27, beside the recorded run's
own checks and a CI run.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``release-3-0``: both levels of release 3.0 from the committed files,
       held to ``runs/release_3_0.sha256``
     - both final DEFs match
     - 155 seconds
   * - ``signoff-partition-recovered``: the partition's recovery, its GDS and
       views, and ``signoff run --release`` at 850 MHz and at 1.0 GHz side
       by side
     - SIGNOFF PASS in both, ``lock``, ``goals`` and ``record`` passing
     - 26 minutes
   * - ``signoff-cluster-recovered``: the top's recovery and GDS, and
       ``signoff run --release`` at both grades side by side
     - SIGNOFF PASS in both, ``lock``, ``levels``, ``goals`` and ``record``
       passing
     - 42 minutes
   * - ``checks-both``: the own checks at 850 MHz and at 1.0 GHz side by side
     - all passed
     - 35 minutes
   * - ``leakage-bounds``, ``ir-rails``, ``mask-layers``
     - all passed: 164.5, 725.8 and 76.2 uW within their bounds, no rail
       higher than release 3.0's, only the listed flavours changed
     - 19 minutes
   * - ``check-partition``, ``check-cluster-recovered``,
       ``spare-chain-faults``
     - all passed
     - 73 seconds

``runs/signoff.csv`` was unchanged after the run (review case L2). The release's recovered DEFs and netlists of both levels are byte for
byte those of the recorded run; ``runs/release_3_1.sha256`` holds the DEFs'
digests.
``make handoff`` in the same clone then built both hand-off folders,
``build/handoff_recovered/`` in 179 seconds and
``build/handoff_recovered_1ghz/`` in 195, and each comparison passed (0 of 45
items differ).

CI (``.ci/run`` with an empty ``HOME``) passed 10 of 10 on a fresh clone of
``8201ad8``, which changes documents only after ``d276a4b``, in 14.6 minutes
with the release run going on beside it. It passed 10 of 10 again on a fresh clone of
``8ecc5ce``, the documents of this record, in 12.7 minutes on an otherwise
idle machine.

Release 3.0
-----------

Release 3.0 is commit ``a836318``. The clean clone was made at commit
``666d0da`` and ``make signoff SIGNOFF_FLAGS=--release`` ran there from
03:03 to 05:24 UTC on 2026-12-27. While its top was being signed off, the
clone was moved to ``a836318``, which changes the clock-tree check script
alone (its search missed the clock gates inside the partitions in shift),
so the layout and sign-off steps ran at ``666d0da`` and the checks at
``a836318``; no layout input differs between the two commits.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``signoff-partition``: the partition to GDS from the committed files,
       and ``signoff run --release`` at 850 MHz and at 1.0 GHz side by side
     - SIGNOFF PASS in both, 29 checks each, ``lock``, ``goals`` and
       ``record`` passing
     - 23 minutes
   * - ``signoff-cluster``: the top to GDS with the partition's views, and
       ``signoff run --release`` at both grades side by side
     - SIGNOFF PASS in both, 31 checks each, ``lock``, ``levels``,
       ``goals`` and ``record`` passing
     - 46 minutes
   * - ``checks``: the own checks at 850 MHz
     - all passed
     - 38 minutes
   * - ``checks-1ghz``: the checks that depend on the period, at 1.0 GHz
     - all passed
     - 33 minutes
   * - ``check-partition``, ``check-cluster``, ``spare-chain-faults``
     - all passed
     - 62 seconds

``make handoff`` in the same clone then built both hand-off folders,
``build/handoff/`` in 180 seconds and ``build/handoff_1ghz/`` in 175, and
each comparison passed (0 of 45 items differ). The release's final DEFs and
netlists of both levels are byte for byte those of the recorded runs;
``runs/release_3_0.sha256`` holds the DEFs' digests (written by
``sha256sum`` in the clone). Commits after ``a836318`` change documents
alone.

The CI command (``.ci/run``) passed 10 of 10 steps on a fresh clone of
``a836318`` with an empty home, in 19 minutes beside the release run; its
early sign-off took the 1.0 GHz configurations of both levels. It passed
10 of 10 again on a fresh clone of ``62c594a`` in 13.8 minutes, with the
machine otherwise idle.

Release 2.1
-----------

Release 2.1 is commit ``1b93c83``. ``make signoff SIGNOFF_FLAGS=--release``
ran in its clean clone from 17:58 UTC on 2026-12-26:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``release-2.0``: release 2.0's levels rebuilt to their final DEFs from
       the committed files, against the digests of its release
     - both equal byte for byte
     - 111 s
   * - ``signoff-partition-metal``: the endpoint step and the metal stage on
       the rebuilt partition, and ``signoff run --release``
     - SIGNOFF PASS, 30 checks, ``lock``, ``frozen``, ``goals`` and ``record`` passing; the changed DEF equal byte for byte to the change run's
     - 17 minutes
   * - ``signoff-cluster-metal``: the top's metal stage, GDS with the changed
       partition, and ``signoff run --release``
     - SIGNOFF PASS, 32 checks, ``lock``, ``frozen``, ``goals``, ``levels`` and ``record`` passing
     - 32 minutes
   * - ``checks-metal``: the own checks and the partition-alone benches on
       both changed runs
     - all passed: flat timing, scan shift, unknown outputs, utilization and threshold voltages, clock trees, IR at 1.25 times, bench figures and the register test on the final netlists, clock gating, the mute bits' landing edge and the saturated latency on the patched RTL and the changed partition's netlist
     - 19 minutes
   * - ``metal-masks``: the layers that differ from the base
     - the partition differs on M2 to M6 and V1 to V5, the top's own layout on M2, M3, V1 and V2; every layer up to M1 equal
     - 340 s

The whole run took 76 minutes, ending at 19:14 UTC. ``make handoff`` in the
same clone then built the hand-off folder from the changed levels' release
runs in 177 seconds, and its comparison passed (0 of 45 items differ; the
run record Hand-off, Release 2.1). The release's changed DEFs of both levels
are byte for byte those of the change runs. What integration must take
again is listed in the integration notes (Release 2.1). Commits after
``1b93c83`` change documents alone.

An earlier clone of commit ``d596e2e`` passed the first four steps (both
changed levels SIGNOFF PASS in release mode, the own checks all passing)
and failed ``metal-masks``, whose rule did not build the base's GDS that it
compares; in that clone the base GDS was then built and ``make metal-masks``
and ``make handoff`` passed (0 of 45 items differ), and commit ``1b93c83``
adds the missing prerequisite. ``make metal-masks`` lists the layers; the
sign-off's ``frozen`` check with ``base_layers`` is what judges that the
base layers stand.

The CI command (``.ci/run``) passed 12 of 12 steps on a fresh clone of commit
``9ef340e`` with an empty home, in 14.1 minutes beside the release runs. An
earlier CI run of commit ``921dfca`` failed its changed-endpoint step, whose
rule the CI include named before the metal rules had set their folders;
``9ef340e`` fixed it.

Release 2.0
-----------

Release 2.0 is commit ``b17a1a4``. ``make signoff SIGNOFF_FLAGS=--release``
ran in its clean clone from 16:17 to 17:35 UTC on 2026-12-26 (78 minutes,
beside the runs of release 2.1):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``signoff-partition``: the partition to GDS from the committed files,
       and ``signoff run --release``
     - SIGNOFF PASS, 29 checks, ``lock`` and ``record`` passing
     - 19 minutes
   * - ``signoff-cluster``: the top to GDS, and ``signoff run --release``
     - SIGNOFF PASS, 31 checks, ``lock``, ``record`` and ``levels`` passing
     - 37 minutes
   * - ``checks``: the own checks on both runs
     - all passed (the same figures as the recorded runs')
     - 21 minutes
   * - ``check-partition``, ``check-cluster``, ``spare-chain-faults``
     - all passed
     - 1 minute

Both final DEFs equal the recorded runs' byte for byte, and their digests
are ``runs/release_2_0.sha256`` (``make release-2.0``; the check was seen to
fail on a DEF changed by one line). ``make handoff`` in the same clone
passed its comparison (0 of 45 items differ, 172 s; the run record
Hand-off, Release 2.0). An earlier clone of commit ``a645a39`` passed every
check but the top's ``record`` item, whose committed figures were still
release 1.1's, because the top's recorded run had not yet ended when that
commit was made.

Release 1.1
-----------

Release 1.1 is commit ``79c3b19``. It was cloned afresh under the project's
folder, with ``build/`` linked to an empty folder, and ``make signoff
SIGNOFF_FLAGS=--release`` was run there from 11:40 UTC on 2026-12-26:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``release-1.0``: release 1.0's levels rebuilt to GDS from the
       committed files, their final DEFs against release 1.0's digests
     - both equal byte for byte
     - 107 s
   * - ``signoff-partition-eco``: the change on the rebuilt partition, and
       ``signoff run --release`` of the changed partition
     - SIGNOFF PASS, 30 checks, ``lock`` and ``record`` passing; the DEF
       equal byte for byte to the change run's
     - 17 minutes
   * - ``signoff-cluster-eco``: ``signoff run --release`` of the top with
       the changed partition
     - SIGNOFF PASS, 32 checks, ``lock``, ``record`` and ``levels``
       passing
     - 29 minutes
   * - ``checks-eco``: the own checks and the mute bits' landing edge on
       both runs
     - all passed: flat timing, scan shift, unknown outputs, utilization
       and threshold voltages, clock trees, IR at 1.25 times, bench figures
       and clock gating on the final netlists, and the landing edge on the
       patched RTL and the changed partition's netlist
     - 18 minutes

The whole run took 66 minutes, ending at 12:46 UTC. ``make handoff`` in the
same clone then built the hand-off folder from the changed levels' release
runs in 171 seconds, and its comparison passed (0 of 45 items differ; the
run record Hand-off, Release 1.1). The release's changed partition DEF is
byte for byte the one of the change run. What integration must take again
is listed in the integration notes (Release 1.1).

The four further ``drc`` draws on the changed partition (``--seed`` 11 to
14, each with its own ``--out``) were made on the change run's layout, whose
DEF the release reproduced. Each judged 36 of 162 windows and found 0 judged
markers (``runs/eco_hart_mute.rst``). The CI command (``.ci/run``) passed 10
of 10 steps on a fresh clone of the same commit with an empty home, in 12.6
minutes while the release ran beside it, and again on commit ``60b35fc``,
which differs from the release in documents alone, in 14.7 minutes.

Release 1.0
-----------

Release 1.0 is commit ``43013cd``. It was cloned afresh, with ``build/``
linked to an empty folder, and ``make signoff SIGNOFF_FLAGS=--release`` was
run there from 06:49 UTC on 2026-12-26: every level was rebuilt from the
committed files to GDS, then ``signoff run --release`` judged the partition
(SIGNOFF PASS, 29 checks, finished at 07:11 after 22 minutes) and the top
(SIGNOFF PASS, 31 checks, finished at 07:43 after 32 minutes), both
with their ``lock`` and ``record`` items passing (the locked limits equal,
the figures equal to ``runs/signoff.csv``), and the own checks
ran (all passed, 17 minutes); the whole run took 71 minutes. ``make handoff`` in the same clone built the hand-off
folder from those runs in 158 seconds, and its comparison passed (0 of 45
items differ; the run record Hand-off, Release 1.0). The release's final
DEF of each level is byte for byte the one of the recorded runs, and its GDS
differs only in the date fields of the structures.

DRC is judged on windows drawn at random. Beside the sign-off runs' own
draw, four further draws of the ``drc`` check were made on each level's
layout of the recorded runs, whose DEF the release reproduced (``signoff
run ... --only drc --seed N``, each with its own ``--out``, 05:33 to 07:10
UTC):

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Windows judged
     - Judged markers
   * - partition
     - sign-off run, and ``--seed`` 11, 12, 13, 14
     - 36 of 162 in each
     - 0 in each
   * - top
     - sign-off run, and ``--seed`` 11, 12, 13, 14
     - 221 of 1,102 in each
     - 0 in each

Draws can overlap, and the whole die was not checked at either level.

