Design review
=============

The plan was read against the requirements before any design work, and again
later by a second reading of the plan and the requirements. Each reader worked
concrete cases through the plan and reported only faults that a case shows.
The tables below keep each case, its severity, what was changed, and the test
or run that covers it. Test names are the testbench's ``+test`` runs (see the
testbench section of the README) and sign-off items are named as the sign-off
command reports them.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``axi_clk`` was divided inside the top with no clock or phase at the
       west edge. An outside master that divides ``core_clk`` itself is in the
       opposite phase after half of all resets, leaving 81.5 ps of the AXI
       budget, while the constraints assume the right phase.
     - high
     - ``axi_clk`` is a west-edge input, divided outside with rising edges
       aligned to ``core_clk``. The constraints time the two clocks together
       and the sign-off configuration lists them as related.
     - ``slack`` and ``sdc`` in ``func`` on the AXI ports; every bench run
       drives both clocks in phase.
   * - R2
     - The kit's SRAM Liberty gives 1.345 pJ per clock edge, about 2.3 mW at
       850 MHz, on top of the required SRAM figures: a partition would draw
       about 48 mW of SRAM power against 9.2 mW.
     - high
     - Sign-off reads SRAM views built at run time with internal power
       removed and timing unchanged, and the SRAM power comes from the
       requirement's figures alone.
     - ``power`` (power/instances.tsv shows each SRAM at its figure) at both
       levels.
   * - R3
     - A minimum-length core reset in the middle of a spill write either
       refills the credit count (late credits overflow the mesh stop) or
       empties it with credits refused (the link stalls), and the next beat
       completes the orphaned half write.
     - high
     - Credit count 0 after reset, ``spill_link_reset`` while the core domain
       is in reset, the mesh stop drops a partial write and returns its
       credits after release, and each beat carries ``spill_last``.
     - The spill link's Murphi model; the bench's spill run with a core reset
       in mid-burst.
   * - R4
     - Two records of one cycle that cross both thresholds make four events,
       which reach the north edge at edges 7 to 10, so any wire stage on the
       event path breaks the 10-cycle bound.
     - medium
     - No wire stage on the event path, merge input buffers beside each
       partition's north pins, and a wait field in each event.
     - The latency run, which includes this case and prints
       ``event_latency_cycles``.
   * - R5
     - Both harts retire the same load PC every cycle. Both lanes hit one
       latency entry, the bank does one read-modify-write a cycle, and the
       partition falls to 1.0 records a cycle.
     - medium
     - Two operations of one cycle with the same key are combined into one.
     - The drops run (both lanes on one PC: counts up by two, no drops).
   * - R6
     - One PC with striding pages sends every latency operation to one bank.
       Dropped latency operations whose histogram operations still count make
       the histogram exceed the records received.
     - medium
     - A record is admitted only when both its operations fit, lane 0's
       claims counted first, and is otherwise dropped and counted once.
     - The drops run (processed plus dropped equals qualifying records).
   * - R7
     - The 256x64 SRAM stores at most half a record a cycle. A hart that sends
       two records a cycle after reset loses most of its first 64 records,
       and unwritten slots return power-up contents as samples.
     - medium
     - A record is offered only when the write queue has room for both words,
       and is otherwise skipped and counted; each slot has a valid bit,
       cleared by a sweep after reset.
     - The reservoir run, from random memory contents, checked against the
       reference model and by readout.
   * - R8
     - A read waiting in a partition when ``core_rst_n`` pulses is never
       answered, or an ``axi_rst_n`` pulse lets a pending response answer the
       next read.
     - medium
     - SLVERR for every accepted transfer on a core reset; an epoch bit that
       discards responses to requests from before an AXI reset.
     - The reset runs, each reset alone with a read and a write outstanding.
   * - R9
     - The cell estimate counts placed cells. Setting ``NUM_BANKS`` from the
       synthesized count alone would raise it to 5 or 6, where three bank
       pairs (185 um) no longer fit the 150 um outline.
     - medium
     - The synthesized count is raised by what the first placement adds
       before ``NUM_BANKS`` is chosen; the floorplan is redrawn if it leaves 4.
     - The run record of the first synthesis and placement, with both counts.
   * - R10
     - A partition's own drop from its M6 pins is a few tenths of a percent,
       while the shared grid from the bumps to the partitions drops several
       times more; the first split gave the larger share to the partition.
     - medium
     - 0.6% for the partition and 1.8% for the top; checkerboard bumps each
       fed at several points under its footprint; wide M8 and M9 straps.
     - ``ir`` at both levels and the project's script that reports each rail
       at 1.25 times.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The top's IR analysis had a power figure only for its own three SRAMs
       and cells. The partitions' current, which flows through the top's
       grid, would be missing, so the top could meet 1.8% with most of the
       cluster's load absent.
     - high
     - Each partition's M6 supply pins carry that partition's signed-off
       power at the top's IR analysis. The sign-off command takes a hardened
       block's power from the block's own run by default; the top run must
       show the four partitions in power/instances.tsv.
     - ``power`` and ``ir`` at the top: the first run's macro power is
       82.1 mW, the four partitions' 19.05 mW each and the top's SRAMs'
       5.8 mW, and the drop is 1.18% (runs, top_signoff).
   * - S2
     - Data passes between ``axi_clk`` and ``core_clk`` on coincident edges,
       but skew between the two clock ports was covered only by the 10 ps
       hold uncertainty. At 40 ps of port skew a path with 5 ps of hold slack
       fails in silicon.
     - high
     - The clock controller keeps the two ports within 20 ps (specification,
       Clock skew at the ports), and the constraints add 20 ps to the setup
       and hold uncertainty between the clocks in both directions.
     - ``sdc`` and ``slack`` at the top in ``func``.
   * - S3
     - A reservoir record spans two 64-bit words and four AXI reads. The
       sampler can replace the slot between the reads, so software reads the
       PC of one load with the address of another.
     - medium
     - A freeze bit per hart: while set, the hart's records are skipped, and
       a drained status bit shows that its queued writes are done. Software
       freezes before readout.
     - The register run (readout with freeze) and the reservoir run.
   * - S4
     - The aging sweep and event updates both read-modify-write the
       single-port hot table. Interleaved, one overwrites the other: an event
       is lost, or a halving is lost.
     - medium
     - Events and sweep steps pass through one hot-table pipeline in which
       each read-modify-write ends before another operation reads the entry.
       When both wait they take turns; on one entry either order is allowed.
     - The hazards run (a sweep and an event on one entry; two close events
       on one entry).
   * - S5
     - What happens to a table entry at a threshold crossing or a tag
       mismatch, and what an event adds to the hot table, was open. Each
       reading gives very different profiles.
     - medium
     - A mismatch replaces the entry; a crossing clears the counts and the
       latency sum; other overflows saturate. An event carries the total
       count at the crossing, and the hot table adds it (with a conflict
       rule when the resident entry is hotter).
     - The hazards run (replacement, restart at a crossing) and the random
       run against the reference model.
   * - S6
     - The staging buffer holds 128 entries and the hot table 512. With
       credits withheld, the sweep could halve entries without copying them,
       and the last partial batch of a sweep had no rule.
     - medium
     - The sweep waits before reading the next index while the buffer lacks
       room for two entries, while event updates go on. The last batch of a
       sweep is padded with all-zero (not valid) entries.
     - The spill run (credits withheld during a sweep; padding at the end).

Review of the outline and grid change
-------------------------------------

At RTL freeze the partition outline grew from the planned 75 x 150 um, the
top's M9 straps were narrowed to the deck's 2 um, M2 rails were added to the
top's grid, and the top's reset inputs took their delay at the clock's edge.
The change was read against the requirements alone, with the same rule of
reporting only faults that a case shows. The change as read had the partition
75 um wide with 12 um channels (core 72.792 x 211.680 um).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The core was 2.91 times as tall as wide against about twice. The
       core tiles fix the cluster's width, not the partition's, and 12 um is
       the largest channel allowed. Four partitions with 12 um channels took
       more of the width than they had to.
     - medium
     - Channels of 3.96 um and partitions 81 um wide: core 78.84 x 195.48
       um, 2.48 times as tall as wide. About twice needs a core near 88 um
       wide, which four partitions can't have in 342 um, so the remaining
       miss stays open in the sign-off's pending list.
     - The floorplan checks of both levels (die width, outline, channels)
       and the sixth and seventh sign-off runs of the partition and top.
   * - C2
     - Utilization is meant for the routed core, but the CI check held the
       placed layout to 53% within 2.5 points. Before repair the placed
       partition is near 47.6% (scan netlist and SRAMs), so that check
       fails or, loosened, tests nothing.
     - low
     - The placed check now judges the floorplan's planned figures (53.0%
       within 0.1 points) and holds the placed layout between the scan
       netlist's share and 53%. The routed core is judged by the own
       cell-share check at 53% within 1.5 points.
     - ``make check-partition`` in CI (seen to fail on a wrong plan, too
       large a netlist and a log without the figures) and ``make
       cell-share`` on the final layout.
   * - C3
     - The core margin was stated as 1.08 um on each side, but a 75 um die
       and a 72.792 um core leave 2.208 um across the width, since the core
       snaps to 0.054 um sites.
     - low
     - The 81 um die holds exactly 1,460 sites inside 1.08 um margins; the
       plan gives the core box as coordinates.
     - The floorplan check's outline items.
   * - C4
     - The change said each bump feeds four M9 straps of its net; at some
       bumps the footprint cuts five pieces, one of them 0.08 um wide, and
       at others three whole straps and two part straps.
     - low
     - The plan describes the feed as every piece of the bump's own-net M9
       under its footprint, 8 um or more of strap width at each bump.
     - The ``ir`` check of the top's sign-off runs with the regenerated bump
       map.

The reading found no fault in the top's outline beyond C1, in the M8 and M9
width and spacing, the M2 rails, or the reset constraints (the full
1,176.5 ps from port to synchronizer, hold already false). It did not judge
the top's IR drop, which the sign-off's ``ir`` check covers.
