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

Review of the 2:1 partition outline
-----------------------------------

The partition kept the die area fixed at RTL freeze and took a shape of
about 2:1 (89.910 x 177.930 um), and the cluster's width was derived from it
(377.568 um). The last buffer ahead of each partition's clock pin was sized
to the target arrival. The change was read against the requirements alone,
before the layouts were signed off again.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The requirements say that the core tiles beside the cluster fix its
       width, and the cluster grows from 342 um to 377.568 um. A 2:1
       partition of the frozen area can't fit four to 342 um.
     - high
     - None in the layout. The requirements give no figure for the width,
       and the 342 um came from the cell estimate, which the placed
       partition exceeds by 31% at the smallest ``NUM_BANKS``. The shape is
       a stated target, so the width follows from it. The integration notes
       (Outline) state the cluster's width and the partition pitch that the
       core tiles must provide.
     - The top's floorplan check (outline, channels and side room) and the
       integration notes.
   * - R2
     - The floorplan derives the outline from the netlist, so a change of a
       few um2 of synthesized area moves the width by a site, and the pitch,
       the cluster's width and the bump map with it, while the die area stays
       within 1%.
     - medium
     - The sign-off configuration holds the die area to 15,997 to 15,999
       um2. One site of width changes it by 9.6 um2, so a moved outline
       fails sign-off.
     - The ``goals`` check of every partition sign-off run.
   * - R3
     - The partitions are aligned to the mean of the top's own register
       arrivals. A top tree skewed to one side plus a partition's own skew
       can exceed the 60 ps bound over all registers.
     - medium
     - None in the plan. The bound is measured over the top's and all four
       partitions' registers together, at SS and FF.
     - The own ``clock-tree`` check on the final layouts: 46.3 ps at SS and
       24.5 ps at FF over all 33,119 core registers of the cluster.
   * - R4
     - Balanced at SS only, partitions at the far end of a long clock route
       would arrive 10 to 19 ps apart at FF (an estimate with the clock fed
       from the strip's west end).
     - medium
     - None needed. The tree builder feeds the four clock pins from its own
       balanced branches, not from one end. The tree stage's log gives each
       partition's arrival at both corners.
     - The top's tree-stage log of the final layout: the partitions'
       registers lie within 4.7 ps of each other at SS and 5.5 ps at FF.
   * - R5
     - Sizing only the last buffer spans about 7 ps, against a 32 ps step
       for a whole buffer, so up to about 13 ps could remain.
     - low
     - The sizes now span both threshold voltages and the kit's delay
       cells, and a second sized buffer is kept where it comes nearer. The
       first layouts with the last LVT buffer sized left two partitions 15
       to 17 ps from the target.
     - The top's tree-stage log of the final layout: each partition within
       1 ps of the target at SS, by the delay step's own estimate.
   * - R6
     - The 8 x 6 bump array fits the outline only in one phase. An array
       shifted by more than 1.3 um east or west loses a column over an
       outer partition.
     - low
     - The integration notes state that the array is centred on the
       cluster, and that a package array at another origin needs a new bump
       map and the top's IR analysis again.
     - The integration notes (Supply) and the top's ``ir`` check.
   * - R7
     - The plan gave the planned core as 15,412 um2, the old outline's
       core; the formula gives 15,406 um2.
     - low
     - Corrected. Whole sites and rows make the core 15,424 um2.
     - The floorplan check's planned utilization (52.9%).

The reading found no fault in the partition's SRAM columns, halos, hold room
and pin edges at the new outline, the partition pitch on the M5 track grid,
the record and shared strips, the channels, or the IR shares. It did not
judge the top's IR drop or hold at FF on the boundary paths, which the
sign-off runs cover.

Review of the hart mute change (release 1.1)
--------------------------------------------

Release 1.1 adds the mute bits of ``CTRL`` as a change to release 1.0's routed
partition (Implementation plan, Release 1.1: hart mute). The change request,
the changed specification, the RTL patch and the plan were read against the
requirements alone, after the change script's first trial runs and before the
first sign-off run of the changed levels. The reader also simulated the
patched RTL and read the trial layout.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The top's configuration named release 1.0's final DEF both as the
       frozen start and as the final layout. The sign-off's frozen check
       takes no start equal to the final layout, so the top could not pass.
     - high
     - The top's frozen table starts from release 1.0's final netlist
       (ports, netlist, clock tree, logic). The top's DEF is held byte for
       byte to release 1.0's digest, which shows its placement, pins and
       outline unchanged.
     - The ``frozen`` check of the top's change configuration, and
       ``make release-1.0``.
   * - M2
     - Release 1.0 never asked software to write 0 to ``CTRL`` bits 31:3.
       Its own register test writes 0xffffffff and reads 0x1f back from
       release 1.1, and a readout routine that writes ``CTRL`` whole clears
       mute bits.
     - medium
     - The specification now says that bits 31:5 read 0 and must be written
       0, that 1.0 software sees no difference only if it writes 0 to bits
       4:3, and that the readout procedure reads, modifies and writes
       ``CTRL``. The register test and the frozen readout follow it.
     - ``+test=registers +next=mute``, and the ``reservoir`` run.
   * - M3
     - Both mute registers went into scan chain 5 (902 flops against 900),
       against the plan's one register a chain and the floorplan's rule of
       chain lengths within one.
     - medium
     - The change script traces the chains in the database and puts each new
       register on a chain of its own: chains 5 and 7 hold 901 flops and
       invert. The integration notes give both.
     - The own ``scan-shift`` check on the changed partition's and top's
       final netlists (``make checks-eco``).
   * - M4
     - The read-back endpoints ``cfg_rdata[4:3]`` differ only on a read of
       ``CTRL`` with a mute bit set, about one random value in 8,000. Four of
       twenty seeds of the 16,384-value comparison missed one of them, which
       would have left the old read-back logic in place.
     - medium
     - An endpoint that a new register feeds now counts as changed outright,
       and the comparison uses 65,536 values.
     - The netlist difference's log (six changed endpoints), and the
       ``equiv`` and ``rtl`` checks of the changed partition.
   * - M5
     - The trial added three hold buffers on nets that feed the new cones
       and also drive unchanged logic, not on the nets that the bound on
       ``cells_added`` counted, so the bound was not derived from what the
       repair may do.
     - low
     - Every start net is held during repair, so buffers can go only on new
       nets. The bound counts one buffer on each of the eight new nets that
       end at a register.
     - The ``goals`` check of the changed partition (``cells_added``).
   * - M6
     - The cluster bench finds each write's landing edge from the counters,
       so the mute bits taking effect one edge late passes every run.
     - low
     - A bench of the partition alone checks the landing edge against
       ``cfg_resp_valid``.
     - ``make mute-timing`` on the patched RTL and the changed partition's
       final netlist.
   * - M7
     - The specification said that a frozen hart's records count as skipped,
       but a frozen and muted hart's records count as filtered, since only
       qualifying records are skipped.
     - low
     - The specification now says qualifying records.
     - ``+test=registers +next=mute`` (a frozen and muted hart).
   * - M8
     - The plan did not run the own checks again on the changed levels, and
       the checks read release 1.0's runs.
     - low
     - The checks take their runs, designs and configurations as settings;
       ``make checks-eco`` runs them on the changed levels' sign-off runs.
     - ``make checks-eco``.

The reading found no fault in the RTL patch: the landing edge, both lanes
carrying different harts in one cycle, the counters, the read-back, the
reset and the configuration clock gate's enable behaved as the specification
says in its simulation. It found no fault in the top's need for no RTL change,
in the plan's cone counts and sums, or in the timing of the new paths in the
trial layout. It did not run the sign-off, the own checks or gate-level
simulation.


Review of the spare cells and the metal revision (releases 2.0 and 2.1)
-----------------------------------------------------------------------

The plan's section on releases 2.0 and 2.1 (Implementation plan, Releases
2.0 and 2.1: spare cells and a metal revision) was read against the
requirements alone before the base's first layout. The reader synthesized
the base and the patched RTL, ran the equivalence checker between them,
proved the tabled patch on the base netlist equal to the patched synthesis,
and timed release 1.1's sign-off netlist with its parasitics. The last five
rows are the cases that the change request itself named.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - The grid's slack came from a timing run that read worst -95 ps where
       sign-off reads +44.8 ps. Timed as sign-off times it, the tenth
       percentile of the register data pins is 180 ps (median 417 ps), so a
       44 um grid served about 78% of the paths, not nine in ten; the setup
       uncertainty was also taken off a second time.
     - high
     - The grid is derived from the sign-off-consistent slack, with two
       levels of the change's gates on the changed path and no second
       uncertainty: pitch 31 um, 18 clusters a partition and 52 at the top.
     - The plan's Spare grid section; the spare counts in the floorplan
       check and the release's record.
   * - R2-2
     - A register-by-register comparison that stops at its first difference
       lists one of the two changed endpoints, so a stage that reads it
       would patch one lane.
     - high
     - The endpoint step runs one sweep that lists every point left, and
       takes the list only if every point differs, none is undecided and no
       register is unpaired; the list must equal the plan's ends.
     - The endpoint step's log, and its failure when the plan's ends name
       one lane only.
   * - R2-3
     - The lane's spares were to be taken near the lane's registers as a
       whole, which for lane 1 lies far from its qualify register, so the
       old data path, the one with the least slack, would take the longest
       detour.
     - medium
     - Spares are taken nearest the qualify register, each kind the nearest
       free one; the stage reports the patched paths' slack on their global
       routes before routing.
     - The metal stage's log and the ``slack`` check of the changed
       partition.
   * - R2-4
     - A draw of DRC windows judges 36 of 162, so the change's wiring,
       spread over a dozen windows, is most likely unjudged.
     - medium
     - The change's record lists the windows that hold a rerouted net or a
       used spare, and further seeds are drawn until each has been judged.
     - The release 2.1 record's window table.
   * - R2-5
     - The bench draws latencies over the whole 12-bit range, so with the
       base's model a record of latency 4,095 would fail at random, and no
       test aims at it.
     - medium
     - The change's bench patch takes the model change and adds a directed
       test in mid-traffic on both lanes and harts with ``MIN_LATENCY`` at 0
       and 4,095, and a bench of the partition alone runs on the patched
       RTL and on the final netlist.
     - The bench of the metal configurations, and the own check of the
       partition-alone bench.
   * - R2-6
     - The bound on ``nets_rerouted`` quoted release 1.1 wrongly (338 nets
       had new pins, 417 were rerouted).
     - low
     - The derivation now quotes those figures; the bound of 63 keeps twice
       release 1.1's share of neighbours for the change's long nets.
     - The ``goals`` check of the changed partition.
   * - R2-7
     - Held cells refuse new connections, and the plan did not say that the
       metal stage releases them; the revision pairs' 3 um check ran only
       after placement.
     - low
     - The metal stage releases each spare and revision cell before it
       rewires it and holds it again after; the revision check also runs on
       the final layout.
     - The metal stages' logs and the top's floorplan check.
   * - R2-8
     - The kit's register-bit row could not make a bit with a synchronous
       reset, and a register added in metal is off the chains and on the
       ungated clock.
     - low
     - The kit row names the six cells of a resettable bit; the plan states
       that such a register is not scanned, takes the ungated core clock and
       cannot serve the AXI domain. This is a limit of the kit, not fixed.
     - Not tested: no register is added in metal in release 2.1.
   * - R2-9
     - The odds of the rare condition were given as 2^-20 (they are 2^-18 a
       lane), and the patch table's bit numbers could be read as lane 0's
       for both lanes.
     - low
     - Both corrected in the plan.
     - The ``equiv`` check of the changed partition.
   * - R2-10
     - The endpoint search that misses a rare condition: random values
       almost never set the new term, and a fixed seed misses it the same
       way on every run.
     - high
     - The equivalence checker finds the changed endpoints (R2-2).
     - As R2-2.
   * - R2-11
     - Tied spare flip-flops against the setup check: a spare flip-flop with
       a tied clock is an unclocked register to the flow's setup check.
     - medium
     - The spare flip-flop is clocked by the core clock and its data is
       tied, so it has no unconstrained end; the reader confirmed both in
       the timer.
     - The layout stages' own setup checks, which stop on an unclocked
       register.
   * - R2-12
     - The scan stitch and the floorplan check: a spare scan flip-flop is
       taken by the stitch and counted in the floorplan check's chains.
     - medium
     - The stitch leaves spares out and traces the chains after stitching;
       the floorplan check and the scan shift check count spares apart and
       fail on a spare in a chain.
     - ``make spare-chain-faults``, which puts a spare into a chain and sees
       each of the three checks fail.
   * - R2-13
     - The revision ties against the tie repair: the floorplan's repair
       replaces every tie that it is given, which would take a revision bit
       off its pair.
     - medium
     - The revision cells are RVT ties, which the repair is not given, and
       are held with their nets before it.
     - The top's floorplan check (all eight pairs in place).
   * - R2-14
     - The change's wiring in DRC windows that no draw judged.
     - medium
     - As R2-4.
     - As R2-4.

Review of base revision 3
-------------------------

The change (Implementation plan, Base revision 3: release 2.1 folded in, the
folded RTL, and the hot-table queue's rule added to the Interface
specification, Hot table and Details of the sweep) was read against the
requirements alone. The reader built the cluster bench and a directed bench
of its own with an independent model of the queue rule written from the
text, and compared it with the RTL's pops, drops and queue occupancy in
every cycle: 17 runs, about 45,000 offered events, sweeps idle and running,
both SRAMs, record rates from 0.5% to 60% a lane and credit rates from 20% to
100%, with no mismatch. Six directed single-record cases of the filter
(latency 4,095 with ``MIN_LATENCY`` 0 and 4,095, muted, ``LEVEL_MASK`` 0,
disabled; 4,094 at 4,094) counted as the text says. The faults it found:

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - BIST raised three cycles after the last event, with 7 events in the
       hot-table queue: 5 were still queued at ``mbist_done`` and updated the
       table after its initialization (a sweep then spilled 4 entries of
       events merged before BIST), and 2 were counted nowhere. The text only
       covered events that arrive during the initialization.
     - medium
     - The BIST section now asks for no event on ``evt_*`` in the 32 cycles
       before BIST starts, so that the queue has drained (8 events at three
       cycles each), and states that events still queued may be lost or may
       update the table after the initialization. The RTL is unchanged.
     - The reader's directed run. The bench's BIST runs send no events then;
       the queue model leaves BIST out.
   * - R3-2
     - After the initialization, whether its writes count as operations of
       the queue's rule decided one drop (``HOT_DROPPED`` 164 against 165).
     - low
     - The text says they do not: the oldest queued event can start in the
       cycle after the last initialization write, as the RTL does.
     - The reader's directed run; reached only as in R3-1.
   * - R3-3
     - The first contest between a sweep step and an event after reset was
       undefined, and the two readings dropped different events at once.
     - low
     - After a core-domain reset the event wins the first contest, as the
       RTL's reset value gives.
     - The reference model now starts from that turn state after a core
       reset. No check tells the turn state after a reset apart: a model
       started from the other one passed the whole bench.
   * - R3-4
     - "An event that finds the queue empty and its SRAM idle starts in the
       cycle after": false when a sweep step starts on that SRAM in the same
       cycle (the event started two cycles later).
     - low
     - The sentence names that exception.
     - The reader's directed run.
   * - R3-5
     - Two runs that differ only in spill credits left different queue
       states when ``sweep_busy`` fell, and an event offered two cycles
       later was dropped in one and kept in the other, though the text fixed
       the fate of every event offered after the sweep.
     - medium
     - The freedom holds for events offered while a sweep runs or after it
       until the queue is next empty.
     - The reference model already keeps it until the queue empties.
   * - R3-6
     - The freedom of an SRAM 0 step covered its wait for the previous step,
       which is exact, and bounded no wait: a mutant whose SRAM 0 steps wait
       whenever the oldest event is for SRAM 0 completed no sweep in 6,000
       cycles of SRAM 0 traffic and passed the bench's spill, hazards,
       workload and random runs.
     - medium
     - The text states the wait for the previous step's read-modify-write
       and leaves only the wait for staging room free.
     - Open: the reference model still treats every cycle of an SRAM 0
       step's wait as free, so the bench does not see such a starved sweep.
   * - R3-7
     - "Otherwise it is counted in RECORDS_FILTERED" followed the sentence on
       latency 4,095, so read literally it named records of other latencies.
     - low
     - The qualifying rule lists the saturated latency among its terms, and
       a record that does not qualify is counted in ``RECORDS_FILTERED``.
     - The saturated test and the partition-alone saturated bench.
   * - R3-8
     - The requirements keep an ECO's frozen RTL and scripts so that make
       rebuilds its database; the fold removed release 2.1's patches and
       metal flow from the tree.
     - medium
     - None: base revision 3 is a new base, asked for as such, with its RTL
       frozen again after the fold, as release 2.0 folded release 1.1. The
       ECO releases 1.1 and 2.1 keep their RTL, scripts and patches in their
       own commits, where ``make signoff`` rebuilds them (README, Releases).
     - The release runs of 1.1 and 2.1.
   * - R3-9
     - The bench did not check the turn-taking rule: a mutant in which the
       previous winner wins again passed every run of the cluster bench,
       while a queue-rule mutant that makes room in the same cycle was
       caught (``HOT_DROPPED reads 211, expected 220``).
     - medium
     - The hazards run ends with a sweep, spill off, against one event a
       cycle on SRAM 1 for 3,456 cycles, each a conflict on an entry placed
       before. With spill off no SRAM 0 step waits for staging room, so the
       turns alone set the sweep's pace (an index every 9 cycles): the sweep
       must end within the stream, and ``HOT_DROPPED`` must be within 2 of
       the count that the turns give (2,552 on the RTL). The reference
       model's own range is too wide there to decide it.
     - The hazards run; the mutant fails it with ``sweep still running after
       3458 cycles of events on hot-table SRAM 1`` and ``HOT_DROPPED reads
       2296 ... expected 2552``.

The mutant of R3-6 is not caught by the new step either, because its events
all fall in SRAM 1. The reader's directed bench and its fault copies stayed
outside the repository.

Review of release 3.0, the 1.0 GHz grade
----------------------------------------

The change (Implementation plan, Release 3.0: a 1.0 GHz speed grade, with
the grade's limits, functional constraints and sign-off configurations) was
read against the requirements alone. The reader recomputed the budgets at
both grades, compared each constraint file with the plan, and read the
reports of the first 1.0 GHz layouts and of their sign-off runs; two timing
sessions of its own measured the register slack behind the spare grid
(median 308.3 ps and tenth percentile 141.4 ps on the trial layout, 312.7
and 159.9 ps on the layout that followed). The first three cases were set
before the layout; the others are the reader's.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Port budgets written as shares of the period would loosen the port
       delays at 1.0 GHz: 40% of 1,000 ps for the records is 400 ps, against
       the 470 ps that the other side's clock-to-output and wire take.
     - high
     - The budgets stay in picoseconds in both grades' constraints and
       limits (470, 590 and 1,060 ps; the partition's records 500 ps).
     - The top's ``slack`` and ``clocks`` at both grades.
   * - G2
     - The bank loop leaves about 675 ps for logic and wire at 1.0 GHz, and
       no stage may be added; an estimate from the 850 MHz layout put it near
       -136 ps.
     - medium
     - The trial placement reported the loop with SLVT allowed first: +56.5
       ps placed and +4.2 ps after the tree and repair, so the RTL was not
       restructured.
     - The run record of the trial placement at 1.0 GHz, and the partition's
       ``slack`` at 1.0 GHz (the loop is its worst path).
   * - G3
     - Useful skew at a port register breaks the port-skew bound, 5% of the
       period, 50 ps at 1.0 GHz.
     - medium
     - No useful skew; every register on a port path within 45 ps of the
       mean.
     - ``clocks`` at both grades, and the project's clock-tree check in both
       modes at SS, TT and FF.
   * - G4
     - Pin positions move with each layout: against base revision 3, the
       1.0 GHz layout moved all 904 ``core*_rec*`` pins of the top (median
       11.0 um, at most 32.4 um), 151 ``evt_*`` and 108 ``axi_*`` pins, and
       461 of the partition's 477 pins; ``axi_clk`` and ``axi_rst_n``
       changed places. The pin placer sets them along the fixed sides, and
       the integration notes' pin map matched neither layout.
     - high
     - Not fixed in release 3.0: sides, port list and outline are kept, not
       positions. Freezing the positions means placing every pin of both
       levels from a committed list and laying both levels out again. The
       pin map of the integration notes is regenerated from release 3.0's
       layout, and integration takes it again.
     - Listed as open in the README; ``make pin-map``.
   * - G5
     - The plan's bank-loop figures disagreed: 820 ps in Pipeline and
       latency against 1,176.5 - 240 - 55 - 35 = 846.5 ps, and both 50 and
       55 ps of write setup; the timer takes 50 ps.
     - low
     - One figure, 50 ps: 851.5 ps at 850 MHz and 675 ps at 1.0 GHz.
     - The plan.
   * - G6
     - The spare grid's detour: 41 ps gives D = 34.1 um, under the 34.4 um
       that the plan took, and the top's 17.06 um pitch then breaks
       ``P <= D / 2``.
     - low
     - The plan now states the tenth percentile as 141.4 ps (41.4 ps, D =
       34.4 um) and the rule as the two pitches adding to at most D, which
       both grids meet (30.6 and 33.1 um) with either figure.
     - The plan; the floorplan checks count the grid.
   * - G7
     - The plan said the flip-flops stay RVT; the repair sized 159 of the
       partition's scan flip-flops and 70 of the top's to LVT.
     - low
     - The plan says that the repair may size a flip-flop to LVT, never to
       SLVT.
     - The project's cell-share check counts SLVT.
   * - G8
     - Comments at the top said that the partitions' test ports take 590 ps
       at 1.0 GHz (500 ps there), and the partition's 1.0 GHz constraints
       cited a section title that does not exist.
     - low
     - Comments and citation corrected.
     - None needed.
   * - G9
     - The top's tree builder aims at 60 ps of skew, while at 1.0 GHz the
       port registers must stand within 50 ps of the mean, and in ``func``
       every register is on a port path (``scan_en``); a tree within 60 ps
       could fail ``clocks``.
     - low
     - The target stays; the project's clock-tree check holds every port
       register to 45 ps of the mean, so such a tree fails before sign-off.
     - The project's clock-tree check at both grades.
   * - G10
     - The Timing budgets section, the integration notes' clock table and the
       interface's clock rows gave 850 MHz alone.
     - low
     - Each now names the 1.0 GHz grade or points to the grade's budgets.
     - None needed.

The reader found sound: the budgets at both grades (outside, inside and
uncertainty add to the period in every row), the constraint files against
the plan, the 850 MHz sign-off judging 850 MHz (0.6% IR, 1.1765 ns, the
850 MHz SRAM powers), hold equal at both grades, port skew, IR drop at both
grades, the reset bound, the SLVT share and the bench period.

Review of release 3.1, the leakage recovery
-------------------------------------------

The change (Implementation plan, Release 3.1: leakage recovery, with the
recovery stage, its make rules, the sign-off configurations of the recovered
layouts and the changed own checks and hand-off) was read against the
requirements alone, before the recorded run. The reader compared the
stage's files of a first trial in the development build with release 3.0's
sign-off reports, and estimated leakage from the kit's Liberty files; it ran
no timing session of its own. L1 to L4 were set before the review; the
others are the reader's. Where a fix changed the stage, the trial was run
again before the recorded run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Timed against its own 500 ps budgets, the partition's recovery spends
       slack that the top's wiring already uses: on the trial layout the
       top's path to ``u_partition3/scan_en`` had +9.8 ps while the
       partition's own had +45.7 ps.
     - high
     - The partition's pins are timed from release 3.0's flat cluster at SS,
       the worst of the four copies, and held to the boundary margin (L5);
       the partition's views are written again before the top's swaps.
     - The top's and the flat setup slack at 1.0 GHz, held by the top's
       sign-off goal and the flat-timing floor of +25.0 ps.
   * - L2
     - A release run that records compares the clone's figures with what
       the same clone just wrote.
     - medium
     - ``--record`` goes through ``SIGNOFF_FLAGS`` in the recording run
       alone; the release runs ``make signoff SIGNOFF_FLAGS=--release``, and
       ``runs/signoff.csv`` must be unchanged after it. The first run of a
       new configuration still records against itself, since it has no row.
     - The release record.
   * - L3
     - ``extract_parasitics`` drops the router's patches, so a stage that
       extracts and then writes the database loses them.
     - medium
     - The parasitics come from a session that reads the final DEF and
       writes only SPEF; the recovery reads them and never extracts. The
       file equals release 3.0's sign-off parasitics apart from its header.
     - ``frozen`` with ``nets_rerouted`` 0 and the metal and via layers
       kept.
   * - L4
     - Extra DRC draws cannot find a swap fault: the flavours differ only in
       their threshold-voltage layers, drawn as the cell's outline, and the
       deck's only rule on them forbids an overlap.
     - low
     - The plan shows it from the kit's cell layouts
       (``scripts/vt_flavours.py``) and the flow's deck (``VT.AUX.2``, grid
       and non-orthogonal rules); sign-off's own draw stands.
     - The plan and sign-off's ``drc``.
   * - L5
     - The boundary margin was the top's worst slack as the layout tool
       times it with views (40.2 + 14.4 = 54.6 ps), applied to flat slacks
       that follow sign-off: ``scan_en`` reads 78.2 ps flat and 75.5 ps in
       the top's sign-off, so the partition could spend it to 54.6 ps, under
       the top's +56.1 ps. The trial's views showed the ``scan_en`` setup
       arcs 20.7 to 33.6 ps longer. The plan also named ``scan_en`` as the
       top's worst path, where sign-off's is a hot-table write.
     - high
     - Every margin is now sign-off's worst slack of release 3.0, one step,
       and the most that the timing in which it is applied reads over
       sign-off at any endpoint near the worst (``make recovery-offsets``):
       43.5 ps in the partition, 70.7 ps at the top, 82.5 ps at the
       partition's pins in the flat cluster.
     - The top's sign-off setup goal at 1.0 GHz and the flat-timing floor.
   * - L6
     - The top's 967 input port buffers, every one an SLVT ``BUFx3`` and 48%
       of the top's leakage at TT, are held against removal by repair, and
       the stage skipped every held cell, so none was swapped and the top's
       TT bound would be missed.
     - high
     - Port buffers are recognised by the port on their input and swapped
       with the hold lifted around the swap and set again; spares, ties and
       revision cells stay excluded by name and kind.
     - The swap list, ``make leakage-bounds`` and the top's sign-off
       leakage goal.
   * - L7
     - Dropping the clock-tree check's 60 ps bound leaves the SRAMs' clock
       pins unbounded: sign-off's ``clocks`` reads 33.9 ps (partition) and
       43.0 ps (top) at the registers, while the own check reads 59.3 ps at
       a regfile's read clock.
     - medium
     - The bound stays for the SRAMs' clock pins at TT, which sign-off's
       check leaves out; the registers' clock pins are reported only.
     - ``clock-tree`` at TT on the recovered runs.
   * - L8
     - Release 3.0's and the recovery's checks wrote to one folder, so a
       check of release 3.0 run after the recovery's sign-off would be
       handed off with the recovered runs.
     - medium
     - The checks, the spare chain and the hand-off write to folders named
       by the run tag (``build/checks_recovered``, ``build/handoff_recovered``
       and their 1.0 GHz twins).
     - ``make handoff`` and its comparison.
   * - L9
     - The top's margin file depended on dates alone and not on the step.
     - low
     - The margins are committed figures of the make rules and enter each
       stage's key.
     - The stage keys.
   * - L10
     - The top's sign-off could read a partition run that failed or that
       read an older recovered layout.
     - low
     - ``signoff-cluster-recovered`` needs each partition run to have passed
       on the recovered DEF as it stands (``scripts/run_current.py``).
     - The make rule.
   * - L11
     - The ``ir_drop_pct`` goal holds the worse rail only, so the other rail
       could rise.
     - low
     - ``make ir-rails`` holds each rail of each level and grade to release
       3.0's drop (seen to fail on a bound below release 3.0's VSS drop).
     - ``make signoff``.
   * - L12
     - The reset synchronizers' flip-flops (``DFFASRHQN``) counted as logic
       and could go to RVT, which resolves metastability later; recovery and
       removal checks were not on in the stage's timing.
     - low
     - Every sequential cell but the scan flip-flops is excluded, and the
       stage times recovery, removal and clock-gating checks.
     - The swap list.
   * - L13
     - An undo returned a cell to its first flavour, faster than the state
       that the round before had checked, and the swap list gave the slack
       at swap time.
     - low
     - An undo goes back one flavour and only where the current round
       swapped; the list gives the slack before the last swap and at the
       end.
     - The stage's log and swap list.
   * - L14
     - Hold at the partition's boundary is not timed against the top when
       the partition's cells are swapped: a capture flip-flop in RVT needs
       more hold.
     - low
     - Not changed: the top's recovery times hold against the recovered
       views, and swaps slow paths; the trial's worst boundary hold arcs were
       unchanged.
     - The top's sign-off hold goal (+9.5 ps) and flat timing at FF.
   * - L15
     - ``make leakage`` printed 0.1 uW, so 780.64 uW would pass a bound of
       780.6 uW.
     - low
     - The figure is printed to 1 nW.
     - ``make leakage-bounds``.
   * - L16
     - Found in the recorded run, not by the reader: the stage times
       functional mode alone. In shift mode ``test_mode`` bypasses the reset
       synchronizer, so ``core_rst_n`` drives the reset tree directly under
       the 1,000 ps bound; in functional mode that tree starts at the
       synchronizer's register and had slack to spare, and its buffers were
       swapped to RVT. The top's shift setup slack at SS fell from +267.9 ps
       to +92.3 ps (``core_rst_n`` to ``u_spill_engine.read_pointer[4]``),
       which is also the 850 MHz configuration's worst setup slack.
     - medium
     - Not fixed in release 3.1: the slack is positive and no bound of the
       release's is missed. A later recovery should time shift mode too, or
       keep the cells of paths that shift mode times.
     - The top's sign-off ``slack`` in shift mode at both grades.

Review of the eight-bank derivative
-----------------------------------

The first plan of the derivative, the same cluster with ``NUM_BANKS`` = 8,
was read against the requirements and the implementation plan before its
layout, by a reader who had no part in it. The reader took facts from the
four-bank product's released documents and the kit's macro LEFs, and ran no
flow. Four faults were shown and the plan was fixed for each, and the fifth
case is kept as a named risk. The fixes stand in the Implementation plan,
Eight-bank derivative (release 4.0).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The first plan kept the partition pitch of 93.888 um. At that pitch
       the derivative's core is 87.75 um wide and about 305.8 um tall, 3.48
       times as tall as wide against about twice, and no bank count above 4
       reaches 2:1 there (6 banks give 2.74:1). The shape is a target of the
       requirements, and the cluster's width follows from it, as for the
       four-bank product (Review of the 2:1 partition outline, R1).
     - high
     - The partition keeps about 2:1 (core 115.830 x 231.120 um, 1.995:1),
       and the pitch (121.968 um) and the cluster's width (489.888 um)
       follow. The integration notes give the new pitch. Four bank pairs
       are 255 um tall, so each side holds two stacks of two pairs.
     - The floorplan checks of both levels on the derivative (shape, die
       width, channels, pitch), and the integration notes' outline of the
       derivative.
   * - D2
     - The four-bank partition went from 52.4% placed to 55.6% routed in one
       outline (routed cells 1.095 times placed), so a core sized to place
       the derivative at 53% ends near 56.3% after the tree, hold and route
       repairs.
     - medium
     - The core is sized at the derivative's first synthesis at 850 MHz by
       the floorplan's rule, (scan netlist area x 1.18 + SRAM area) / 0.53,
       which left the four-bank routed core at 51.8 to 52.7%. The die-area
       goal (27,524 to 27,526 um2) is set from it.
     - The floorplan check's planned utilization (53.0%), and the own
       cell-share check on the routed derivative. The first placement stands
       at 50.6%.
   * - D3
     - The plan counts its estimates as placed cells, but gave the
       derivative 46,000, which is the trial's synthesized 45,594. At
       release 3.1's ratio of 1.21 that is about 55,000 placed cells a
       partition, with about 1,950 spares.
     - low
     - The plan gives both figures, 46,000 synthesized and about 55,000
       placed. ``cells`` is twice the synthesized estimate (92,000 a
       partition, 30,000 at the top), since sign-off's size check reads the
       synthesized netlist.
     - The cell count by stage: 44,734 synthesized at 850 MHz and 56,759 at
       the first placement, 4,780 of them taps; sign-off counts 44,717
       synthesized and 56,832 placed.
   * - D4
     - The project's synthesis script read the partition's 1.0 GHz functional
       constraints, so the trial's worst slacks (-106.9 ps at eight banks,
       -113.9 ps at four) and its fivefold total negative slack were at
       1,000 ps and said nothing of 850 MHz.
     - low
     - Each product has its own synthesis constraints. The four-bank
       product's are unchanged, so that its digests hold, and the
       derivative's are at 850 MHz, where synthesis gives -64.8 ps and
       -4,637 ps by ideal clocks before any repair.
     - The derivative's synthesis log, the four-bank netlist byte-identical
       to release 3.0's, and sign-off's early check on the derivative's
       netlist.
   * - D5
     - The event queue's grant round trip (a bank's event valid, the
       round-robin pick over sixteen slots, the grant back to that bank's
       event register) crosses about twice the distance from the farthest
       bank to the queue in one cycle. By the reader's estimate it is the
       derivative's longest one-cycle wire, about 600 um at the 3.4:1
       outline, where the other long paths keep about 100 ps.
     - risk
     - A path group of its own from the first placement on, read before any
       fix.
     - The first placement read by path group: the grant round trip keeps
       +318.2 ps (``g_bank[0]`` histogram slot to the ``g_bank[6]`` latency
       slot), and the closest group is the reservoir at +23.3 ps.


A second reader, given only the requirements and the derivative's section
of the plan, with the kit's macro LEFs and the scripts that the section
names, read it once the first layouts of both levels had routed. Four more
faults were shown, and the plan and scripts were fixed or the case stated
as measured.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D6
     - The plan names two wires that grow with the bank count, but the
       reservoir's write path grows too. The reservoir stays against the
       north edge (y from 190.176 um) while the ingress stays below the
       stacks (top at 54.19 um), at least 136.0 um apart against 108.5 um
       in the four-bank core, and the first placement puts the reservoir
       group lowest of all (+23.3 ps, 3 endpoints under 50 ps).
     - medium
     - The plan names the reservoir path as a third grown wire, read in its
       own path group (the reservoir group). No stage is added, since the
       group closes in layout.
     - The path groups at the first placement and sign-off's ``slack`` on
       the routed partition (setup +63.6 ps over all groups).
   * - D7
     - The plan said that the outer stacks' pins stand off the M5 tracks,
       but the west outer stack's mirrored pins (x 9.416 to 9.440 um) have
       the track at 9.420 um inside every pin, 8 nm from the pin centre,
       so the rule as written was not what the trial route measured.
     - low
     - The plan states the rule as measured. Pins whose centre was 2 to
       10 nm from a track at a stack's pin edge facing logic on both
       sides gave the M4 violations; the west outer stack, at the core
       edge in both products, routed clean at 8 nm, as the four-bank west
       column does. The stacks off the core edge are set midway, and the
       west outer stack stays where the four-bank column stands, since
       moving it would change release 3.1's layout.
     - The router's clean route and sign-off's ``drc`` and ``routing`` on
       the derivative's partition.
   * - D8
     - The plan gave the stacks as 127.52 um tall from 54.19 to 180.67 um;
       the floorplan puts the top SRAM's upper edge at 180.63 um, so the
       macros span 126.44 um, and 127.52 um counts two pair pitches with
       the gap below the last SRAM.
     - low
     - The plan gives the span as placed (54.19 to 180.63 um, 126.44 um of
       SRAM in two pair pitches of 63.76 um less the last gap).
     - The floorplan check's macro positions on the derivative.
   * - D9
     - The targets table of the derivative gave at most 3% per rail at
       each level at 1.25 times the workload, but drops add across the
       levels, so two levels at 3% could reach about 6% at a cell.
     - low
     - The row states the split at 1.25 times, 0.75% for the partition and
       2.25% for the top, which add to 3%, as the locked limits (0.6% and
       1.8% at the workload's power) do.
     - Sign-off's ``ir`` at each level and the own IR check at 1.25 times
       per rail, with the levels' sum.


Review of release 5.0, the BIST start and the event wait
--------------------------------------------------------

The change (Implementation plan, Release 5.0: BIST start and event wait)
repairs two faults of the RTL that both products share. A BIST start first
sampled at E3 or E4 after a core reset ran the top's SRAMs alone, and
``mbist_done`` never rose, because the partitions leave reset two edges
after the top's logic. An event that waited more than 15 cycles in its
partition left the top with an ``evt_wait`` below its wait, because the
partition's count saturated at 15 on a 4-bit port. A reader given only the
requirements, the RTL change and the changed documents worked starts at E1
to E6 after a reset in both products, a minimum-length reset, test mode,
configuration requests and ``evt_ready`` after reset, the hot table's and
the spill engine's use of the controller's outputs while it is held in
reset, and the widths, saturation and sum of the wait counts under random
load (4,669 events at four banks, 4,701 at eight, none off). No fault of the
RTL was shown. Five faults around it were.

Case L16 of release 3.1's review returned with the new base: with release
3.1's margins the recovery took the top's shift setup from +171.8 to +68.2
ps, under the base's worst. The recovery now keeps the cells of the reset
trees that shift mode times from the ports (Implementation plan, Recovery of
the four-bank base), and shift setup stays at +146.8 ps; the recovery still
times functional mode alone.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The partition's BIST row said "as at the top", but a partition alone
       takes a start first sampled at its third edge after reset, raises
       ``mbist_done`` 2,562 edges after the start's sampling edge and drops
       it at the next start's sampling edge, since the top's registers on
       the start, the reset and ``mbist_done`` are not in it.
     - low
     - The partition port table gives the partition's own figures.
     - A partition-alone bench of the simulator, once, outside the project.
   * - E2
     - ``CL_ID`` reads 0x4d505350 and 0x4d503850 with the change, but the
       specification's release table and the integration notes'
       identification table ended at 4.0.
     - low
     - Both tables list release 5.0.
     - ``+test=registers`` reads ``CL_ID`` on the RTL and the final
       netlists.
   * - E3
     - The integration notes' chain lengths (900 and 901 a partition
       chain, 1,439 at the top) no longer hold: the change adds 9 flops a
       four-bank partition, 17 an eight-bank one and 1 at the top.
     - low
     - The integration notes give the lengths of the new layouts.
     - The floorplan checks' ``chains`` on both levels of both products.
   * - E4
     - With ``test_mode`` high the reset synchronizers are bypassed, so a
       start first sampled at E3 or E4 runs, against the specification's
       rule that E1 to E4 are ignored.
     - low
     - The rule is stated for ``test_mode`` low, as the integration notes
       ask BIST to be run.
     - The rule as stated.
   * - E5
     - With both repairs undone in a copy, the bench still passed: its
       ``evt_wait`` rule took any value from 15 up to the wait, and no test
       started BIST in the edges after a reset.
     - high (verification)
     - ``evt_wait`` is held to min(31, cycles beyond 7), ``latency`` ends
       with events that wait more than 15 cycles in their partition, and
       ``mbist`` ends with a start at each edge from E1 to E8 after a reset
       (Testbench, Memory BIST after a reset).
     - ``+test=latency`` and ``+test=mbist``, which fail on the RTL before
       the repair in both products.
