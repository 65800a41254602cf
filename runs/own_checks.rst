Own checks on the signed-off layouts
====================================

``make checks`` ran the project's own scripts on the layouts, netlists and
parasitics of the partition's twelfth and the top's fifth sign-off runs
(design sources of commit ``96a5c24``), in 22 minutes. Every check passed.
Each script was seen to fail on a bad input when it was added. The figures
of the ninth and third runs (commit ``ba505b6``) follow each table where
they differ.

Flat timing
-----------

Both netlists were read flat, every partition copy with the partition's
extracted parasitics (``read_spef -path``), with the top's constraints::

    PASS func   slow  setup     44.8 ps (tns 0.0)  hold     21.3 ps (tns 0.0)  copies 4  unannotated 0, partly 0
    PASS func   fast  setup    359.2 ps (tns 0.0)  hold      5.4 ps (tns 0.0)  copies 4  unannotated 0, partly 0
    PASS shift  slow  setup    231.2 ps (tns 0.0)  hold     17.0 ps (tns 0.0)  copies 4  unannotated 0, partly 0
    PASS shift  fast  setup    696.7 ps (tns 0.0)  hold      6.0 ps (tns 0.0)  copies 4  unannotated 0, partly 0

The worst setup path is the partition's own, with the same slack as the
partition's sign-off (+44.8 ps). Hold at FF reads 1.9 ps lower flat (+5.4
ps) than in the partition's own run (+7.3 ps). Before: func setup +25.1
ps, hold +4.7 ps; shift setup +328.7 ps, hold +8.0 ps.

Clock trees
-----------

::

    core_clk  registers      slow    7200    245.1    253.9    269.8     24.7    (partition)
    core_clk  registers      slow   33119    477.1    492.9    523.5     46.3    (cluster, flat)
    core_clk  own            slow    4319    495.4    508.1    523.5     28.1
    core_clk  u_partition0   slow    7200    479.7    488.5    504.4     24.7
    core_clk  u_partition1   slow    7200    485.6    494.4    510.2     24.7
    core_clk  u_partition2   slow    7200    477.1    485.9    501.8     24.7
    core_clk  u_partition3   slow    7200    484.9    493.7    509.6     24.7
    core_clk  registers      fast   33119    281.9    294.2    306.4     24.5    (cluster, flat)
    axi_clk   registers      slow      91    501.6    506.9    519.1     17.5

The bounds are 40 ps of skew and 350 ps of insertion in a partition and 60
ps and 650 ps over the cluster. The cluster's skew over all its registers
fell from 56.7 ps to 46.3 ps at SS. The partitions' register means now lie
within 8.5 ps of each other (14 ps before), although the tree stage's
estimate had put them within 4.7 ps; they sit 14 to 22 ps before the top's
own mean, which moved later after routing.

Scan, outputs after reset, bench figures
----------------------------------------

::

    PASS scan shift of mps_partition: 8 chains, 964 shift cycles
    PASS scan shift of mps_cluster: 36 chains, 1503 shift cycles
    PASS unknown control outputs of mps_partition      (RTL and final netlist, 1000 cycles)
    PASS unknown control outputs of mps_cluster        (RTL and final netlists, 1000 cycles)
    cluster_records_per_cycle      workload     8.000 min    6.0
    partition_records_per_cycle    workload     2.000 min    1.5
    event_latency_cycles           latency     10.000 max     10

Utilization, threshold voltages, IR at 1.25 times
-------------------------------------------------

::

    partition utilization          51.8%  of a 15424 um2 core (target 53% within 1.5 points)
    all but macros, taps, fill       126868    18245   145113   (4 partition copies)
    PASS utilization 51.8%, SLVT 0.0% of the cluster's cells (at most 28%)
    VDD   mps_partition      0.422%    2.95    0.527%    3.69   0.75%
    VSS   mps_partition      0.437%    3.06    0.546%    3.83   0.75%
    VDD   mps_cluster        0.822%    5.75    1.027%    7.19   2.25%
    VSS   mps_cluster        0.846%    5.92    1.058%    7.40   2.25%
    VDD   all levels                           1.555%           3.00%
    VSS   all levels                           1.604%           3.00%
    PASS static IR drop at 1.25 times the workload's power

The IR script scales each level's static drop from its sign-off run and
adds the partition's to the top's, since the top's analysis draws each
partition's power at its pins. Before: utilization 52.9%, 157,141 cells,
1.49% in all at 1.25 times.

Clock gating
------------

``make clock-gating`` (added with this run; see ``dft.rst``)::

    all                 33210   26095   78.6%    257
    PASS clock gating of mps_cluster: 26095 of 33210 registers behind 257 gates

Scan swap exclusion list
------------------------

The scan swap's exclusion patterns were passed to ``lsearch`` as the list,
with the instance name as the pattern, so no pattern could match. Both
levels pass an empty list, so no layout changed. The fix was shown in a
scratch session on the top's grid database, swapping with the pattern
``u_event_merge.*`` excluded:

::

    before: 4406 plain flops, 1349 of them under u_event_merge
    old:    swapped 4406; after: 0 plain flops left, 0 of them under u_event_merge
    fixed:  swapped 3057; after: 1349 plain flops left, 1349 of them under u_event_merge
