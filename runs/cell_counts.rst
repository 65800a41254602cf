Cells against the estimate
==========================

Synthesis meets the estimates (25,911 cells a partition against 26,000, and
12,858 of the top's own against 15,000), but placement and repair added a
third again. This record lists the cells that each stage adds, finds the
causes, and gives the counts before and after the fixes. All counts leave
out fill, taps and SRAMs, and are made by ``make stage-cells``
(``scripts/stage_cells.py``), which compares each stage's DEF with the one
before by instance name and sorts new cells by the name that the step gives
them. Hold buffers are traced to the pin that they delay.

Partition
---------

The first layout at the 2:1 outline (commit ``1f2e9d9``) and the final one
(the twelfth sign-off run):

.. list-table::
   :header-rows: 1

   * - Stage
     - Added by
     - Kind
     - First 2:1 layout
     - Final
   * - synthesis
     - netlist
     - all
     - 25,910
     - 25,910
   * - floorplan
     - ties
     - tie
     - 520 (512 kept)
     - 16 (8 kept)
   * - scan
     - swap to scan flops
     - flop
     - 7,200 resized
     - 7,200 resized
   * - placement
     - port buffers
     - buffer
     - 470
     - 471
   * - placement
     - design repair (slew, load, the scan enable's tree)
     - buffer, inverter
     - 1,117 and 1,162
     - 1,134 and 1,198
   * - clock tree
     - the tree, with the SRAMs' leaves
     - buffer
     - 823
     - 853
   * - clock tree
     - setup repair, added and removed (netlist cells included)
     - buffer, inverter, logic
     - 327 and 596
     - 408 and 715
   * - clock tree
     - hold repair
     - buffer
     - 3,217
     - 1,930
   * - route
     - hold repair
     - buffer
     - 662
     - 610
   * - route
     - setup repair, added and removed
     - buffer, inverter, logic
     - 132 and 137
     - none
   * - all
     - counted cells after routing
     -
     - 33,512
     - 31,717

The hold buffers of the first layout, traced to the pin that each string
ends at, were 2,673 on scan inputs and 1,206 on data inputs. Of the 7,200
scan hops, 2,643 had one buffer and 14 had two to four, so a hop already
needed one delay cell at most; the cause was how many hops needed one at
all. The chains were stitched by location after the first placement, so 5,173
of the 7,200 hops joined flops on different clock nets, often behind
different clock gates. A scan hop has no logic between its flops, so the
skew between their clock nets and the derates on the part of the tree that
they don't share (up to about 25 ps at FF) were more than the flop's
clock-to-output covers.

Three fixes followed, each judged on the partition's layout:

- The bank SRAMs' 64 write-mask pins each had a tie cell (512 a partition).
  The ties of one macro now merge into one, which the repairs keep whole, so
  8 remain.
- After the tree is built, each chain takes, within a reach of 24 flops of
  its course, the flops of one clock net one after another, and between
  nets the one that shares most of the tree with the last. Hops between
  clock nets fell from 5,173 to 2,765 and the hold buffers on scan inputs
  from 2,854 to 526 (500 hops with one, 9 with two to four). The chains'
  wire grew by 4% of the partition's (286.7 against 274.5 mm in all).
- The kit's hold-buffer cells (``HB1xp67`` to ``HB4xp67``), which the
  platform's don't-use list bars, were tried once at the tree stage, on the
  layout with shared ties and chains stitched by location. Hold buffers fell
  from 4,618 to 3,950, but the flow's hold slack at FF fell from +6.9 to +4.9
  ps and setup from +37.5 to +18.7 ps, so they were not kept.

The first two cut a partition's cells by 1,795 (5.4%). Reordering chains
by clock net alone, without the reach, cut the scan hops' hold buffers to
525 as well, but grew the wire by 17% and cost 18 ps of setup, and an order
that preferred the net with the earliest clock arrival left 2,074; neither
was kept.

Hold buffers on data inputs stay between 1,200 and 2,000 from layout to
layout (2,014 in the final one). They sit mostly on short register-to-register
paths between clock nets, which the same skew and derates shorten, and on
the SRAM inputs, which ask 50 ps of hold.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Added by
     - First 2:1 layout
     - Final
   * - synthesis
     - netlist
     - 12,858
     - 12,858
   * - floorplan
     - ties
     - 6 kept
     - 6 kept
   * - placement
     - port buffers
     - 1,495
     - 1,493
   * - placement
     - design repair
     - 1,673
     - 1,785
   * - clock tree
     - the trees and the delay lines
     - 453
     - 404
   * - clock tree
     - hold repair
     - 1,672
     - 361
   * - shift hold stage
     - hold repair in ``shift``
     - 152
     - 228
   * - route
     - hold repair
     - 1,300
     - 977
   * - route
     - setup repair
     - 470
     - 440
   * - all
     - counted cells after routing
     - 20,010
     - 18,245

At the top, 1,431 hold buffers sat on scan inputs before the chains were
ordered by clock net, and 200 after. The shift hold stage adds more than
before because the AXI inputs are now repaired against an input delay 10 ps
earlier than the constraints' own (Top sign-off, fourth run). Every port
that switches keeps one buffer, which sign-off asks for (1,493, of which 904
are on the record inputs).

The cluster
-----------

.. list-table::
   :header-rows: 1

   * - Layout
     - Partition
     - Top's own
     - Cluster
   * - estimate
     - 26,000
     - 15,000
     - about 119,000
   * - outline 81 x 197.64 um, commit ``ba505b6``
     - 34,195
     - 20,365
     - 157,141
   * - first 2:1 layout, commit ``1f2e9d9``
     - 33,512
     - 20,010
     - 154,058
   * - final
     - 31,717
     - 18,245
     - 145,113

The cluster stays 22% over the estimate. No function was cut and nothing
was added to reach a size. The outline is the one frozen at RTL freeze, so
what was recovered shows as a lower routed utilization: 51.8% of the
partition's core (5,164 um2 of cells and 2,762 um2 of SRAM in 15,424 um2),
against the planned 53%. The placed count at the frozen ``NUM_BANKS = 4``
is given in the implementation plan (Levels).

Release 3.0 (the run record Release 3.0: the 1.0 GHz grade) places 32,001
cells in each partition and 19,148 of the top's own, with 1,122 and 2,244
spare cells besides, so the cluster holds 153,884 cells at
``NUM_BANKS = 4``, the minimum. Hold buffers on short paths between clock
nets and on the SRAM inputs, and at 1.0 GHz the timing repair's buffers,
are most of what stands above the estimate.
