The 2:1 partition outline
=========================

At RTL freeze the partition was given 81.0 x 197.64 um, 2.48 times as tall
as wide, because the cluster was held to 342 um. The requirements give no
width for the cluster, so the partition kept its frozen die area (16,009
um2) and took a shape of about 2:1, and the cluster's width now follows from
it (Implementation plan, Partition floorplan and Top floorplan). The
floorplan script derives the core's width from the area and an aspect of 2,
as it derived the height before, and the SRAM columns, hold room, pins,
straps and the SRAM clock buffers follow by query. The top places the
partitions at a 93.888 um pitch with 3.978 um channels, and its M7 to M9 grid
and the 8 x 6 bump map were regenerated over the new outline.

The change was read against the requirements by a fresh review before the
runs (Design review, Review of the 2:1 partition outline).

Before is the partition's ninth and the top's third sign-off run (commit
``ba505b6``); after is the partition's twelfth and the top's fifth run
(commit ``96a5c24``), which also carry the shared ties, the scan chains
ordered by clock net and the finer clock balancing of the partitions. The
per-corner slacks of the earlier runs were not kept in the records, and
those cells say so.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - Partition before
     - Partition after
     - Top before
     - Top after
   * - die
     - 81.0 x 197.64 um
     - 89.91 x 177.93 um
     - 342 x 299.97 um
     - 377.568 x 280.26 um
   * - core height over width
     - 2.48
     - 2.00
     -
     -
   * - die area
     - 16,009 um2
     - 15,998 um2
     - 102,590 um2
     - 105,817 um2
   * - utilization of the routed core (planned 53%)
     - 52.9%
     - 51.8%
     -
     -
   * - setup, func, SS / TT / FF
     - +25.1 ps / not kept / not kept
     - +44.8 / +217.5 / +290.0 ps
     - +63.7 ps / not kept / not kept
     - +100.9 / +359.1 / +409.8 ps
   * - hold, func, SS / TT / FF
     - not kept / not kept / +4.7 ps
     - +22.9 / +18.9 / +7.3 ps
     - not kept / not kept / +7.8 ps
     - +36.6 / +22.3 / +9.8 ps
   * - setup, shift, SS / TT / FF
     - not kept
     - +4,703 / +4,796 / +4,844 ps
     - +328.7 ps at SS
     - +231.2 / +531.1 / +696.7 ps
   * - hold, shift, SS / TT / FF
     - not kept
     - +22.9 / +18.9 / +7.3 ps
     - +5.6 ps at FF
     - +35.1 / +22.3 / +9.8 ps
   * - IR drop, VDD / VSS
     - 0.426% / 0.404%
     - 0.422% / 0.437%
     - 0.764% / 0.746%
     - 0.822% / 0.846%
   * - clock skew / insertion at SS
     - 25 ps / 279 ps
     - 24.7 ps / 254 ps
     - 17.9 ps / 464 ps
     - 28.1 ps / 508 ps
   * - placed cells, fill, taps and SRAMs aside
     - 34,195
     - 31,717
     - 20,365
     - 18,245
   * - wire length
     - 279.2 mm
     - 286.7 mm
     - 282.3 mm
     - 297.5 mm
   * - DRC markers judged
     - 0, in 36 of 180 windows
     - 0, in 36 of 162 windows
     - 0, in 210 of 1,050 windows
     - 0, in 221 of 1,102 windows
   * - power, workload at TT
     - 18.98 mW
     - 18.93 mW
     - 84.82 mW
     - 84.02 mW

The partition's setup slack grew by 20 ps. Its critical path is still a
bank's loop from the SRAM's read data to its write data, and the wider core
leaves 71 um between the SRAM columns instead of 62 um; the gain was not
traced to one cause. Its IR drop is unchanged within 0.03 points.
The top's own skew rose from 17.9 to 28.1 ps, within its 60 ps, and its IR
drop by 0.06 and 0.10 points (Top sign-off, fifth run).

DRC is judged on sampled windows; the whole die was not checked.

The pictures beside this record are the final layouts:
``partition_routed.png`` (the partition) and ``top_routed.png`` (the top).
