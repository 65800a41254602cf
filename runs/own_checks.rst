Own checks on the signed-off layouts
====================================

``make checks`` ran the project's own scripts on the layouts, netlists and
parasitics of the partition's ninth and the top's third sign-off runs
(sources of commit ``ba505b6``). Every check passed. Each script was seen to
fail on a bad input when it was added. The floorplan check's utilization
items were reworked at RTL freeze and were then seen to fail on a wrong
plan, too large a netlist and a log without the planned figures.

Flat timing
-----------

Both netlists were read flat, every partition copy with the partition's
extracted parasitics (``read_spef -path``), with the top's constraints::

    PASS func   slow  setup     25.1 ps (tns 0.0)  hold     23.9 ps (tns 0.0)  copies 4  unannotated 0, partly 0
    PASS func   fast  setup    372.9 ps (tns 0.0)  hold      4.7 ps (tns 0.0)  copies 4  unannotated 0, partly 0
    PASS shift  slow  setup    328.7 ps (tns 0.0)  hold     27.7 ps (tns 0.0)  copies 4  unannotated 0, partly 0
    PASS shift  fast  setup    778.6 ps (tns 0.0)  hold      8.0 ps (tns 0.0)  copies 4  unannotated 0, partly 0

The worst setup and hold paths are the partition's own, with the same slack
as the partition's sign-off (+25.1 ps, +4.7 ps), so the top's clock at the
partition pins costs them nothing.

Clock trees
-----------

::

    core_clk  registers      slow    7200    269.1    279.1    294.1     25.0    (partition)
    core_clk  registers      slow   33119    442.0    472.6    498.7     56.7    (cluster, flat)
    core_clk  u_partition0   slow    7200    458.7    468.7    483.7     25.0
    core_clk  u_partition3   slow    7200    473.7    483.7    498.7     25.0
    axi_clk   registers      slow      91    462.8    464.1    466.0      3.2

The bounds are 40 ps of skew and 350 ps of insertion in a partition and 60
ps and 650 ps over the cluster. The cluster's 56.7 ps passes with little
room: partitions 2 and 3 sit about 14 ps after partitions 0 and 1, since
each partition's clock pin is delayed by whole buffers.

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

    partition utilization          52.9%  of a 15412 um2 core (target 53% within 1.5 points)
    all but macros, taps, fill       136780    20361   157141   (4 partition copies)
    PASS utilization 52.9%, SLVT 0.0% of the cluster's cells (at most 28%)
    VDD   mps_partition      0.426%    2.98    0.532%    3.73   0.75%
    VDD   mps_cluster        0.764%    5.34    0.954%    6.67   2.25%
    VDD   all levels                           1.487%           3.00%
    PASS static IR drop at 1.25 times the workload's power

The IR script scales each level's static drop from its sign-off run and
adds the partition's to the top's, since the top's analysis draws each
partition's power at its pins.
