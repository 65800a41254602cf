Partition: first synthesis and placement, and the bank count
=============================================================

The first two runs of ``mps_partition`` at ``NUM_BANKS`` = 4 went through
synthesis, floorplan, grid, scan swap, global placement with scan stitching,
repair and legalization at 850 MHz. They decide the bank count (design review
R9) and the partition's outline.

The first RTL kept the index and tag of each queued operation and computed
the threshold compare after the counters. Synthesis gave 29,940 cells and the
placed design 33,521, with an outline of 89.6 x 179.3 um at 53% utilization.
Four partitions of that width do not fit the cluster's 342 um beside the core
tiles. The RTL was then reworked for area and timing without any change of
function: queue entries recompute index and tag from the key when they start,
the threshold compare works on the counts as read, and the reservoir's
multiply is split in four slices. Synthesis then gave 25,920 cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesized cells
     - Placed cells
     - Flip-flops
     - Cell area (um2)
     - Outline (um)
     - Utilization
     - WNS at SS (ps)
   * - first RTL
     - 29,940
     - 33,521
     - 7,881
     - 4,647
     - 89.6 x 179.3
     - 52.0%
     - +50.9
   * - reworked RTL
     - 25,920
     - 29,177
     - 7,200
     - 4,054
     - 75.0 x 204.4
     - 52.4%
     - 0 (met)

Placed cells count every cell but macros, taps and fillers; the second run
holds 1,668 buffers, 5,764 inverters and 512 tie cells (the bank SRAMs' write
masks).

Bank count
----------

At four banks per table the placed count is 29,177, 12% above the estimate of
26,000. Four is the smallest value allowed, and each further bank adds about
4,300 cells (a synthesis at six banks gave 33,004), so ``NUM_BANKS`` stays at
4 and the SRAM count stays at 39.

Outline
-------

The width of the cluster is fixed by the core tiles beside it, so each
partition is 75 um wide and its height follows from 53% utilization:
204.4 um, 2.7 times the width instead of about twice. The top grows from the
planned 250 um to about 304 um in height. This is an open item of the
floorplan (see the README); the cell area is what the function needs, and no
function was cut to reach the estimate.
