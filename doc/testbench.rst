Testbench
=========

The cluster testbench (``mps_cluster_tb``) drives ``mps_cluster`` at its ports
and nowhere else. It is written from the Interface specification and checks
every output against a reference model, so a run passes only when the design
gives what the specification allows. One source serves the RTL and the
netlists of both levels in both products (four and eight banks per table),
and one of its runs is the peak workload that measures the sustained rates
and gives the activity for power analysis.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/mps_cluster_tb.sv``
     - harness: ports, clocks, record lanes, AXI4-Lite master, mesh stop,
       output monitors, watchdog
   * - ``tb/mps_bench_pkg.sv``
     - tests (class ``mps_bench``) and the state that they share with the
       harness
   * - ``tb/mps_tb_pkg.sv``
     - reference model: ``partition_model`` (filter, reservoir, both tables,
       events, counters) and ``cluster_model`` (event merge, hot table, aging,
       spill)
   * - ``models/*.v``
     - simulation models of the SRAM macros, with the stuck bit of Memory
       faults


Structure
---------

Harness
~~~~~~~

Inputs are driven at the falling edge of ``core_clk`` and outputs are sampled
a quarter period later, when every signal holds what the next rising edge
sees. The harness counts rising edges of ``core_clk`` (``edge_count``), and
every time, delay and limit of the tests is given in these edges.

The record lanes take a planned bundle of eight records per cycle from the
test, or one from a generator: the peak workload (two qualifying misses per
core and cycle in distinct banks of both tables) or random traffic at a given
rate. Each bundle is also given to the partition models, so that every
event on ``evt_*`` is matched to the records that made it. No event may leave
before 7 cycles, and ``evt_wait`` must give the cycles beyond 7 exactly, or 31
when they are more. The latency test holds the worst case without contention
to 10 cycles.

The AXI4-Lite master keeps one write and one read in flight, with optional
delays on each channel and on ``bready`` and ``rready``. It drops every
transfer while ``axi_rst_n`` is low. A transfer that gets no answer within
3,000 cycles of its valid is reported and abandoned.

The mesh stop holds each spill write for ``mesh_delay`` cycles in one of
``mesh_slots`` slots and then returns its credit. It follows the link reset
as the Interface specification gives it, and it checks each write's address,
beats and entries against the cluster model.

The AXI monitor checks in every ``axi_clk`` cycle that no handshake output is
unknown, that responses hold until taken and that ``axi_rdata`` holds between
read responses. The reset rules below are checked in every cycle, with
cycles counted in ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Output
     - Must hold
   * - ``axi_awready``, ``axi_wready``, ``axi_arready``
     - low from the start of an AXI-domain reset until 4 cycles after its
       release, and from 4 cycles after the start of a core-domain reset
       until 2 cycles after its release
   * - ``evt_valid``
     - low from 3 cycles after the start of a core-domain reset; an event in
       the 6 cycles after the start must belong to a record taken before it
   * - ``spill_link_reset``
     - high from 3 cycles after the start of a core-domain reset, low again
       within 6 cycles of its release
   * - ``spill_valid``
     - low while ``spill_link_reset`` is high

Reference model
~~~~~~~~~~~~~~~

The model is stepped with the records that the harness drives and with every
register write that is answered OKAY. Where the specification leaves an
outcome open (which records a hart samples once the model has lost its exact
reservoir state, the edge at which a write lands while records flow, the
order of a sweep step and an event on one hot-table entry, and the cycles in
which a running sweep takes the SRAM ports), the model keeps every outcome
that is allowed and the tests check against all of them. The model steps the
hot-table queue and both hot-table SRAMs cycle by cycle, so it knows which
merged events find the queue full, or, while a sweep runs, which may. Tests read every counter
at the end of each phase and compare it with the model.

Bank count
~~~~~~~~~~

The bench takes ``NUM_BANKS`` from the macro ``MPS_NUM_BANKS``, as the RTL
does, and the design descriptions of the eight-bank product set it to 8 for
the bench as for the design. Without it the bench is built for four banks.
The reference model places an entry by the bank map of the Interface
specification for that count, holds ``2 * NUM_BANKS`` event slots in each
partition, and expects the product's ``CL_ID``. The tests that aim at a bank
choose their keys with the model's own hash, so the same test covers every
bank in both products.

Clocks
~~~~~~

The period of ``core_clk`` is read from ``+period_ns`` (1.1765 ns if it is
not given). ``axi_clk`` toggles at every rising edge of ``core_clk``, so it
runs at half the core clock with coincident rising edges. Each edge is placed
at its own multiple of the half period, because a half period of 0.58825 ns
would otherwise round to 0.588 ns at every edge and the run would be 0.04%
fast. Nothing else in the bench depends on the period, since every limit is
counted in edges.

Watchdog
~~~~~~~~

Each test sets ``deadline``, an edge count that it cannot reach when the
design works (a test chained with ``+next`` counts from its own start). A run
that passes it fails with ``watchdog: test NAME still running``. A run also
stops at its 25th error. A run passes when its last line is ``BENCH PASS``.


Sign-off runs
-------------

The sign-off builds the bench with Verilator and runs it once for each
plusargs entry below, with ``+verilator+seed+1`` before the entry and
``+period_ns=1.1765`` after it. Both levels have the same list. At the
partition level the same runs test all four copies of ``mps_partition``, and
``dut.u_partition0`` is the copy whose activity gives the partition's power.
A test chained with ``+next`` runs after the first in the same simulation,
without a new reset unless it makes one.

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Checks
   * - ``+test=workload``
     - peak workload for 3,600 cycles with aging sweeps and spill bursts:
       at least 6 records a cycle for the cluster and 1.5 for each partition,
       every counter against the model, operations in every bank of both
       tables; prints the window read by power analysis
   * - ``+test=latency``
     - event latency without contention (worst case printed, at most 10
       cycles), four-event trials that put every bank of each table on each
       lane, round-robin merge order, the partition's arbiter after each of
       its ``2 * NUM_BANKS`` slots within each table and after the last
       histogram and first latency slot, ``evt_wait`` under bank conflicts
       and merge contention; last, after a core reset, records on every lane
       in every cycle for 200 cycles, so that events wait more than 15 cycles
       in their partition, with the events of ``evt_wait`` 23 to 30 and of 31
       counted (both must occur)
   * - ``+test=reset_traffic``
     - each reset alone in random traffic with transfers outstanding, then
       eight resets of minimum length from random states (see Reset tests)
   * - ``+test=reset_minimum +verilator+rand+reset+2 +verilator+seed+7``
     - power-up from random register and memory contents, resets of minimum
       length alone and together in every cycle of a transfer, records across
       the end of initialization, the reset synchronizer bypass in test mode
   * - ``+test=registers +next=mute``
     - reset values, read and write of every field, read-only and unlisted
       offsets, DECERR and SLVERR, clear on write of each counter; then the
       hart mute bits in traffic and across a core reset
   * - ``+test=drops +next=saturated``
     - flooded banks and queue drops, combining, filtering, event drops,
       reservoir skips; then records of saturated latency under every
       ``MIN_LATENCY``, ending with a sweep that spills the whole hot table
   * - ``+test=spill``
     - sweeps and spill writes with no, one and many credits, credit
       overflow, core resets of minimum length in mid-burst, periodic aging
   * - ``+test=mbist``
     - memory BIST started with operations queued, records ignored during the
       run, tables and reservoir initialized again after it; last, a start
       first sampled at each of the edges E1 to E8 after a core reset (see
       Memory BIST after a reset)
   * - ``+test=mbist_fault +sram_fault=...``
     - one SRAM model with a stuck bit (see Memory faults): ``mbist_fail``
       rises with ``mbist_done``, configuration and counters are kept; then
       a run with the bit in each place alone, and one with none
   * - ``+test=reservoir``
     - reservoir contents against the model, uniform sampling, freeze and
       drain, seeds, readout while records arrive
   * - ``+test=hazards``
     - back-to-back hits on one entry, queue fill and drain in every bank, a
       full latency queue that still takes a combined lane 1, tag
       replacement and aliases, count saturation, ``evt_count`` saturated at
       1,023, hot-table sweeps against events on the same entries, operations
       and events in every bank of both tables; last, after a core reset, a
       sweep with spill off against one event a cycle on hot-table SRAM 1,
       whose length and ``HOT_DROPPED`` follow from the turn-taking rule
   * - ``+test=random +seed=3``
     - random configuration and traffic in twelve rounds, counter reads in
       traffic, sweeps and readouts between rounds; the hot table, its
       drops and conflicts compared exactly to the end, operations and
       events in every bank of both tables

The twelve runs took 26.7 s together at four banks and 25.3 s at eight in
the tops' recorded sign-off runs of 2026-12-28 on commit ``59bcaaa`` (the sum
of the wall times in their logs, on a loaded machine), within the 40 s that
the sign-off allows. ``mbist`` ends at edge 42,233 in both products, and
``mbist_fault`` at edge 52,939 with four banks and 76,011 with eight.

An event waits at most 7 cycles in the merge beyond its minimum, behind the
other entry of its buffer and three partitions each time, so one of
``evt_wait`` 23 to 30 waited more than 15 cycles in its partition. A probe of
the partitions' event ports, used once outside the bench, measured 0 to 6
cycles in the merge in the ``latency`` runs of both products. In the design
and bench checks of the top on the RTL of release 5.0, the long waits gave 240
events at four banks (8 of ``evt_wait`` 23 to 30, 207 of 31) and 269 at eight
(10 and 233).


Memory BIST after a reset
-------------------------

The last phase of ``mbist`` holds ``core_rst_n`` and ``axi_rst_n`` low for 20
cycles and releases both in a low phase of ``core_clk``. E1 is the first edge
that samples ``core_rst_n`` high, and S the first edge that samples
``mbist_start`` high. ``mbist_start`` stays high for 4 cycles, with
``test_mode`` at 0 and no records. Each case has a reset of its own.

.. list-table::
   :header-rows: 1

   * - S
     - Checked
   * - E1 to E4
     - no level runs: ``mbist_done`` stays low to S + 3,000, and from E1 + 300
       to S + 3,000 ``CL_STATUS.init_busy`` and every partition's
       ``STATUS.init_busy`` read 0 in reads about 60 cycles apart, which the
       initialization of 256 cycles after any run could not pass unseen
   * - E5 to E8
     - ``mbist_done`` rises exactly at S + 2,564 with ``mbist_fail`` low, and
       the tables are initialized again
   * - E5, then a new start at T
     - ``mbist_done`` is still high after edge T + 1 and low after T + 2; the
       next case's reset ends that run

The bench sees the SRAMs only through the ports, so a run of one level alone
shows as that level's ``init_busy``.


Memory faults
-------------

The SRAM models take a stuck bit for the ``mbist_fault`` run.
``+sram_fault=TEXT`` holds bit 0 of an SRAM's last word at 1 on every read,
in every instance of a macro when TEXT is the macro's name, else in every
instance whose path contains TEXT. The tests keep their keys off the last
word of every table and of the hot table, so the stuck bit changes only what
BIST reads.

.. list-table::
   :header-rows: 1

   * - Product
     - Level
     - ``+sram_fault``
   * - four-bank
     - partition
     - ``g_bank[0].u_hist_bank``
   * - four-bank
     - top
     - ``u_partition3.g_bank[3].u_lat_bank``
   * - eight-bank
     - partition
     - ``g_bank[5].u_hist_bank``
   * - eight-bank
     - top
     - ``u_partition3.g_bank[6].u_lat_bank``

At the partition level the text matches that bank in all four partitions,
and each mutant of the partition's sign-off is made in all four.

The first BIST run of the simulation sees the stuck bit where TEXT puts it.
Every later run has it in one place alone, so that the fail flag of each SRAM
is seen to rise with no other flag set. Run ``n`` holds it in place
``n - 2``. A model counts the runs by its writes of a uniform word to word 0
that follow a read of word 0 and a write of the opposite uniform word to the
last word. March C- makes two of these in every run, whatever its data
background, and the traffic of the tests makes none.

.. list-table::
   :header-rows: 1

   * - Place
     - SRAM
   * - 0
     - reservoir
   * - 1, 2
     - hot-table SRAMs 0 and 1
   * - 3
     - staging buffer
   * - ``4 + 2k``
     - histogram bank ``k``
   * - ``5 + 2k``
     - latency bank ``k``

A model takes ``k`` from the first index in brackets of its instance path.
When TEXT names a partition (``u_partition3``), only that partition's SRAMs
and the top's take turns, otherwise a place holds the bit in all four
partitions at once. After its first run, ``mbist_fault`` makes one BIST run
for each place (12 with four banks, 20 with eight) and one more with no
stuck bit, after which ``mbist_fail`` must be low, so every flag must also
clear at the start of a run. Each run expects ``mbist_fail`` with
``mbist_done`` and waits for the initialization after it.

At the top only partition 3 and the top's own SRAMs take turns. A BIST run
and the initialization after it take about 2,850 cycles, and turns for all
71 SRAMs of the eight-bank cluster would add some 200,000 cycles to one run,
more than the time budget of the twelve runs allows. The partition's own
sign-off moves the bit through every place of all four copies.


Mutants
-------

The sign-off's mutants check draws its own mutants at each level and product.
The table gives those that no run catches, with the reason that no test is
written for them. Each changes no output of the cluster that the Interface
specification fixes.

.. list-table::
   :header-rows: 1
   :widths: 14 8 38 40

   * - Configuration
     - Mutant
     - Change
     - Reason
   * - four-bank partition
     - 7
     - ``rtl/partition/mps_lat_key.sv:11``, ``hash[7]`` inverted in latency
       bank 3's key
     - see eight-bank partition, mutant 9
   * - four-bank partition
     - 102
     - ``rtl/partition/mps_partition_registers.sv:235``, ``!rst_n`` stuck at
       0 in the enable of the response register's clock gate
     - see eight-bank partition, mutant 106
   * - four-bank top
     - 14
     - ``rtl/common/mps_mbist.sv:44``, ``bist_pattern`` inverted for
       hot-table SRAM 0
     - see eight-bank top, mutant 16
   * - eight-bank partition
     - 9
     - ``rtl/partition/mps_lat_key.sv:11``, ``hash[7]`` inverted in latency
       bank 3's key
     - Bit 4 of the entry index is inverted for every read, write and
       forwarding compare of that bank, so entries 16 apart trade SRAM words.
       The bank map is unchanged, and two keys still share an entry exactly
       when they did. The tables have no readout and are all zero after
       initialization, which no operation overtakes.
   * - eight-bank partition
     - 24
     - ``rtl/common/mps_regfile.sv:34``, the SRAM read enable of latency bank
       6 stuck at 1 outside BIST
     - The SRAM is read in every cycle. The bank uses the read data only in
       the cycle after it starts an operation, which read the SRAM anyway, so
       only the SRAM's pins and its power change.
   * - eight-bank partition
     - 106
     - ``rtl/partition/mps_partition_registers.sv:235``, ``!rst_n`` stuck at
       0 in the enable of the response register's clock gate
     - ``cfg_rdata`` keeps its value through a reset instead of clearing. It
       differs only while ``cfg_resp_valid`` is low, where the specification
       leaves it free, and the top takes it only with ``cfg_resp_valid``.
   * - eight-bank top
     - 16
     - ``rtl/common/mps_mbist.sv:44``, ``bist_pattern`` inverted for
       hot-table SRAM 0
     - March C- runs on that SRAM with the opposite data background, which
       passes a good memory and still finds the stuck bit. The SRAM models
       count BIST runs whatever the background, so ``mbist_fault`` accepts
       it as the specification does.
   * - eight-bank top
     - 21
     - ``rtl/partition/mps_hist_key.sv:12``, hash bit 3 inverted in histogram
       bank 6 of partition 0
     - Bit 0 of the entry index is inverted in that bank alone, as for
       mutant 9 of the partition.

Of the survivors that earlier runs at eight banks reported, the top's mutant
12 (``rtl/common/mps_regfile.sv:81``, the fail flag of latency bank 3 in
partition 3 held at 0) now fails ``mbist_fault`` in the run that puts the
stuck bit in that bank alone. The partition's mutant 109 fails ``hazards``
and the top's mutant 11 fails ``latency``. The four-bank top's mutant 9
(``rtl/partition/mps_event_queue.sv:64``, slot 4 of the arbiter read as 0
where the next pointer is formed) resets the pointer after the first latency
slot. It passed the pointer checks within each table, since the neighbours of
latency bank 0 there are slots 7 and 5, and fails the check across the tables'
boundary.

The sign-off's design, bench, coverage and mutants checks were run for the
four configurations with these tests. The lock check had no locked copy to
compare and was not judged. Caught counts are over all modules and in the
control logic, with the bars at 26 of 30 and 14 of 20.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Before
     - With these tests
     - Survivors
   * - four-bank partition
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 7, 102
   * - four-bank top
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 14
   * - eight-bank partition
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 9, 23, 106
   * - eight-bank top
     - 27 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 16, 21

The eight-bank figures before are those of the first runs, and the
four-bank ones those of a run that had the BIST runs but not yet the arbiter
check across the tables. Every bench run passed at both levels of both
products, and coverage stayed above its bars (99.6% of lines and 98.7% of
branches at the four-bank top).
The workload and latency figures of the four-bank product are those of its
recorded sign-off: 8.000 records a cycle for the cluster, 2.000 for each
partition, a worst event latency of 10 cycles and the window from 1361.505 ns
to 4891.004 ns. The eight-bank product gives the same figures. Gate-level
runs of the new ``mbist_fault`` were not made.


Partition-alone benches
-----------------------

Two short benches drive ``mps_partition`` alone, in the four-state simulator,
on the RTL and on the final partition netlist (without cell delays).
``mps_partition_mute_tb`` checks the edge at which a mute write lands
(``make mute-timing``, or ``make mute-timing-rtl`` for the RTL alone), and
``mps_partition_saturated_tb`` checks that records of saturated latency
(4,095) are filtered whatever ``MIN_LATENCY`` holds (``make
saturated-latency`` and ``make saturated-latency-rtl``). Both step the
partition model of the bench package on every edge and check record by
record: each record's fate (filtered, processed or dropped) and the events
that it makes, the counters, and in the saturated bench the reservoir slots.
Both read ``+period_ns`` as the cluster bench does (make passes
``PERIOD_NS``, 1.1765 unless given) and write their logs in
``build/checks``. Their run records are Testbench for the hart mute and
Testbench for the saturated latency.


Reset tests
-----------

The rules come from the Interface specification, sections Minimum reset
lengths, A reset of one domain alone and AXI4-Lite transfers. The minimum
length is 8 ``core_clk`` cycles for ``core_rst_n`` and 4 ``axi_clk`` cycles
for ``axi_rst_n``, and every reset of minimum length in the bench holds the
input low for exactly 8 rising edges of ``core_clk``. The readiness and
output rules of the table in Harness apply to every run.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Task
     - Checked
   * - core reset alone
     - reset_traffic
     - ``core_reset_around``
     - a transfer accepted before the reset is answered SLVERR, registers
       and counters return to their reset values
   * - AXI reset alone
     - reset_traffic
     - ``axi_reset_around``
     - core-domain registers and counters are unchanged, a transfer of the
       old epoch is never answered, the next read gets its own data
   * - core reset in traffic
     - reset_traffic, spill, registers (mute)
     - ``core_reset_around``, ``test_spill``, ``test_mute``
     - random records at 25% load on every lane, spill writes in flight at
       the first and at the last beat, mute bits in traffic; only records
       taken before the reset make events
   * - AXI reset in traffic
     - reset_traffic
     - ``axi_reset_around``
     - eight reads cut at 0 to 7 cycles after acceptance while records flow,
       and a write that may land or not
   * - access in the first cycle after a core reset
     - reset_minimum, reset_traffic
     - ``reset_in_transfer``, ``core_reset_around``
     - records on every lane at the edge that first sees ``core_rst_n``
       high are not counted; a partition write and a ``CL_ID`` read waiting
       from that cycle are answered OKAY and the write lands
   * - access in the first cycle after an AXI reset
     - reset_minimum, reset_traffic
     - ``reset_in_transfer``, ``axi_reset_around``
     - a write and a read raised in the first ``axi_clk`` cycle after the
       release (the earliest that AXI4 allows) are answered OKAY
   * - minimum length, core reset alone
     - reset_minimum
     - ``reset_in_transfer`` (kind 0), ``minimum_core_reset``,
       ``init_boundary``
     - configuration and counters cleared; ``spill_link_reset`` timing in
       functional and test mode; records across the end of initialization
   * - minimum length, AXI reset alone
     - reset_minimum
     - ``reset_in_transfer`` (kind 1)
     - a write cut before acceptance does not land; core state is kept
   * - minimum length, both together
     - reset_minimum
     - ``power_on(8)``, ``reset_in_transfer`` (kind 2), the overlapping pair
       in ``test_reset_minimum``
     - as for each alone; the AXI reset also starting 3 cycles later and
       ending 3 cycles later than the core reset
   * - random start state
     - reset_minimum, reset_traffic
     - ``power_on(8)``, ``random_minimum_resets``
     - power-up with random contents of every register and memory
       (``+verilator+rand+reset+2``) and both resets of minimum length, no
       reservoir slot valid afterwards; eight resets of minimum length of a
       random kind at random points of random traffic and thresholds, each
       with a transfer cut in a random cycle
   * - each cycle of a transfer between the clocks
     - reset_minimum
     - ``reset_in_transfer``
     - a read and a write of a partition register for each cycle from the
       rise of valid (4 cycles before acceptance) to 2 cycles after the
       answer, for each kind of reset: 90 resets; a transfer accepted during
       a core reset is answered SLVERR, one accepted after it OKAY

In ``reset_in_transfer`` a transfer that is accepted before a core reset
and not yet answered may be answered OKAY only when the core domain had 2 or
more cycles to answer it, otherwise SLVERR. A write that an AXI reset cuts after acceptance may land or
not, and the tests read the register back and give the model what it holds.


Period
------

The sign-off runs the bench at the functional period with
``+period_ns=1.1765``. The bench must serve a faster grade (1.0 ns, with
``axi_clk`` at half the core clock) without change, so rates and latencies
are counted in cycles and only the workload window is printed in ns. The
1.0 GHz configurations of the sign-off run the same locked testbench, all
twelve runs with ``+period_ns=1.0``.

Every delay, time-out, watchdog, figure and use of ``$realtime`` in
``tb/mps_cluster_tb.sv`` and ``tb/mps_bench_pkg.sv`` was checked. The three
delays (half periods and the quarter-period sample) follow ``+period_ns``, the
two ``$realtime`` figures are the workload window, and every time-out is in
edges. The half-period rounding described in Clocks was the only fault.

The runs below used the bench binary of the top's function run of commit
``c27026e`` (``make function-cluster``, 2026-12-26), started with the
command line of each run's ``.cmd`` file and ``+period_ns`` changed. The
partition-alone benches were run the same way at both periods (``make
mute-timing-rtl saturated-latency-rtl`` with and without ``PERIOD_NS=1.0``,
commit ``2bd3613``), and each checked the same records and events and
finished at the same edge at both.

.. list-table::
   :header-rows: 1

   * - Figure (workload run)
     - ``+period_ns=1.1765``
     - ``+period_ns=1.0``
   * - ``cluster_records_per_cycle``
     - 8.000
     - 8.000
   * - ``partition_records_per_cycle``
     - 2.000
     - 2.000
   * - ``event_latency_cycles`` (latency run)
     - 10
     - 10
   * - ``workload_window_start_ns``
     - 1361.505
     - 1157.250
   * - ``workload_window_end_ns``
     - 4891.004
     - 4157.250
   * - window length, ns
     - 3529.499
     - 3000.000

The window length scales by 0.84998, within 1 ps of 1.0/1.1765. Every one
of the twelve runs passes at ``+period_ns=1.0``, and its log differs from the
run at 1.1765 ns only in times and in the sign-off's own clock lines. Before the clock fix the window at 1.1765 ns was 3528.000 ns
long, 3,000 cycles of 1.176 ns.
