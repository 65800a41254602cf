Hand-off
========

Base revision 3
---------------

``make handoff`` ran in the working tree after the recorded ``make signoff``
of base revision 3 on commit ``e6de9cd``, from both levels' sign-off runs
(``build/signoff/mps_partition``, ``build/signoff/mps_cluster``) and the own
checks of the same runs, in 157 seconds, ending at 22:25 UTC on 2026-12-26,
and again after the recorded runs of commit ``e9d2a82``, in 181 seconds,
ending at 00:54 UTC on 2026-12-27, with the same result.
It ran no layout stage. Lines of its first comparison::

    manifest: build/handoff/MANIFEST, 157 files
    PASS mps_partition: 47 of 47 recorded inputs equal the checkout and build
    PASS mps_cluster: 57 of 57 recorded inputs equal the checkout and build
    PASS MANIFEST names the run of mps_partition that is handed off
    PASS MANIFEST names the run of mps_cluster that is handed off
    PASS MANIFEST lists 157 files with their sha256
    PASS mps_partition: 17 of 17 figures of reports/report.json equal runs/signoff.csv
    PASS mps_cluster: 18 of 18 figures of reports/report.json equal runs/signoff.csv
    handoff compare: PASS, 0 of 45 items differ

It is not a release; no clean clone was made.

Release 2.1
-----------

``make handoff`` ran in the release clone of commit ``1b93c83``, after its
``make signoff``, and built ``build/handoff/`` from both changed levels'
release sign-off runs (``build/signoff/mps_partition_metal``,
``build/signoff/mps_cluster_metal``) and the own checks of the same runs, in
177 seconds, ending at 19:18 UTC on 2026-12-26. It ran no layout stage. Lines
of its comparison::

    PASS mps_partition: 48 of 48 recorded inputs equal the checkout and build
    PASS mps_cluster: 58 of 58 recorded inputs equal the checkout and build
    PASS MANIFEST lists 157 files with their sha256
    PASS mps_partition: 17 of 17 figures of reports/report.json equal runs/signoff.csv
    PASS mps_cluster: 18 of 18 figures of reports/report.json equal runs/signoff.csv
    handoff compare: PASS, 0 of 45 items differ

The constraints read back alone give the runs' slacks, for example::

    mps_partition.func.SS.sdc reads alone, clocks core_clk, setup 40.31, hold 21.33, output setup 207.85, output hold 134.67 as the run
    mps_cluster.func.SS.sdc reads alone, clocks core_clk, axi_clk, setup 65.53, hold 23.87, output setup 126.11, output hold 130.22 as the run

Release 2.0
-----------

``make handoff`` ran in the release clone of commit ``b17a1a4``, after its
``make signoff``, and built ``build/handoff/`` from both levels' release
sign-off runs (``build/signoff/mps_partition``, ``build/signoff/mps_cluster``)
and the own checks of the same runs, in 172 seconds, ending at 17:38 UTC on
2026-12-26. It ran no layout stage. Lines of its comparison::

    PASS mps_partition: 47 of 47 recorded inputs equal the checkout and build
    PASS mps_cluster: 57 of 57 recorded inputs equal the checkout and build
    PASS MANIFEST lists 157 files with their sha256
    PASS mps_partition: 17 of 17 figures of reports/report.json equal runs/signoff.csv
    PASS mps_cluster: 18 of 18 figures of reports/report.json equal runs/signoff.csv
    PASS mps_cluster.lef has the 1554 pins of the signed-off layout
    handoff compare: PASS, 0 of 45 items differ

The constraints read back alone give the runs' slacks, for example::

    mps_cluster.func.SS.sdc reads alone, clocks core_clk, axi_clk, setup 65.53, hold 24.05, output setup 126.11, output hold 130.22 as the run
    mps_partition.shift.FF.sdc reads alone, clocks core_clk, setup 4840.85, hold 6.40, output setup 4840.85, output hold 60.19 as the run

Release 1.1
-----------

``make handoff`` ran in the release clone of commit ``79c3b19``, after its
``make signoff``, and built ``build/handoff/`` from the changed partition's
and the top's release sign-off runs (``build/signoff/mps_partition_eco``,
``build/signoff/mps_cluster_eco``) and the own checks of the same runs, in
171 seconds. It ran no layout stage. Lines of its comparison::

    PASS mps_partition: 46 of 46 recorded inputs equal the checkout and build
    PASS mps_cluster: 56 of 56 recorded inputs equal the checkout and build
    PASS MANIFEST lists 157 files with their sha256
    PASS mps_partition/mps_partition.gds equals build/eco/mps_partition/final.gds as the run of mps_cluster read it
    PASS mps_partition/mps_partition.lef equals build/eco/mps_partition/views/mps_partition.lef as the run of mps_cluster read it
    PASS mps_cluster/mps_cluster.gds equals build/eco/mps_cluster/final.gds as the run of mps_cluster read it
    handoff compare: PASS, 0 of 45 items differ

The constraints read back alone give the runs' slacks, for example::

    mps_partition.func.SS.sdc reads alone, clocks core_clk, setup 44.79, hold 22.86, output setup 179.23, output hold 138.00 as the run
    mps_partition.func.FF.sdc reads alone, clocks core_clk, setup 288.61, hold 7.31, output setup 385.46, output hold 65.31 as the run

In the working tree, a hand-off made after the testbench patch had changed,
against runs that had read the earlier patch, failed on exactly that input
(``45 of 46 recorded inputs equal the checkout and build, not
build/eco/src/tb/mps_bench_pkg.sv``, at both levels).

Compared with release 1.0's hand-off, the partition's abstract LEF is equal
byte for byte, and the top's netlists, LEF, SDC and bump table are equal,
its SPEF apart from the date line and its grid description apart from the
line that names the database.

Release 1.0
-----------

``make handoff`` ran in the release clone of commit ``43013cd``, after its
``make signoff``, and built ``build/handoff/`` from the partition's and the
top's release sign-off runs and the own checks of the same layouts, in
158 seconds. It ran no layout stage. Its last step compares the folder with
the runs::

    PASS mps_cluster: its run read the partition run that is handed off
    PASS MANIFEST lists 157 files with their sha256
    PASS mps_partition/mps_partition.gds equals build/mps_partition/final.gds as the run of mps_cluster read it
    PASS mps_partition/mps_partition.lef equals build/mps_partition/views/mps_partition.lef as the run of mps_cluster read it
    PASS mps_partition/mps_partition_fast.lib equals build/mps_partition/views/mps_partition_fast.lib as the run of mps_cluster read it
    PASS mps_cluster/mps_cluster.gds equals build/mps_cluster/final.gds as the run of mps_cluster read it
    PASS mps_cluster.lef has the 1554 pins of the signed-off layout
    PASS mps_cluster.bumps.csv holds the 48 bumps of signoff/mps_cluster.bumps.toml
    PASS mps_partition: 17 of 17 figures of reports/report.json equal runs/signoff.csv
    PASS mps_cluster: 18 of 18 figures of reports/report.json equal runs/signoff.csv
    PASS mps_cluster VDD: worst point 5.75 mV and the IR check's 0.822% equal the run's 5.75 mV, 0.822%
    handoff compare: PASS, 0 of 45 items differ

The comparison was seen to fail when it was written: with one byte of the
copied partition GDS flipped it reported 3 of 45 items different (the
manifest's checksum and the GDS against the file that each run read), and
with one figure of a copy of ``runs/signoff.csv`` changed it reported 2
(the report's figure and the worst slack of the copied reports). Removing
the top's LEF from the folder failed the abstract item.

Excerpts of the copied reports (the folder itself is not committed):

The top's worst IR points at the workload's power and at 1.25 times, from
the top's run (``reports/ir/VDD.worst.txt``)::

    VDD.voltage.csv: supply 0.7 V, 133465 nodes, worst drop 5.75 mV (0.822%), 7.19 mV (1.027%) at 1.25 times
    instance                                 layer      x um      y um      mV       %  mV x1.25
    u_partition2                             M1      235.707    92.994    5.75   0.822      7.19
    u_partition1                             M1      141.819    92.994    5.64   0.806      7.05
    u_partition0                             M1       47.931    92.994    3.77   0.539      4.72

The constraints stand alone. Each of the twelve files (two levels, two
modes, three corners) was read back with nothing else loaded and the run's
libraries, and gave the run's worst slacks within 0.1 ps::

    mps_partition.func.SS.sdc reads alone, clocks core_clk, setup 44.79, hold 22.89, output setup 179.21, output hold 138.17 as the run
    mps_partition.func.FF.sdc reads alone, clocks core_clk, setup 289.99, hold 7.31, output setup 384.88, output hold 64.90 as the run
    mps_cluster.func.SS.sdc reads alone, clocks core_clk, axi_clk, setup 100.94, hold 36.60, output setup 158.75, output hold 134.11 as the run
    mps_cluster.shift.FF.sdc reads alone, clocks core_clk, setup 696.67, hold 9.85, output setup 5640.99, output hold 56.32 as the run
