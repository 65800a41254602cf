Surviving mutants
=================

The sign-off's ``mutants`` check draws 30 mutants of each level's RTL (and 20
of its control logic) and runs the testbench against each. At the ninth
partition run and the third top run, four mutants survived in all: two at
the partition and two at the top. Each now has a test that catches it or a
reason, shown by a run, that it changes no output of the cluster. The RTL
was not changed.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 14 36

   * - Mutant
     - Level
     - Change
     - Outcome
     - Shown by
   * - 12
     - top
     - ``rtl/cluster/mps_axi_slave.sv:91``, ``state[1]`` stuck at 1 in the
       select that drives ``axi_rdata``. While idle, ``axi_rdata`` is
       cleared when ``axi_araddr`` is unmapped or the core domain is in
       reset.
     - caught
     - The Interface specification (AXI4-Lite transfers) now states that
       ``axi_rdata`` holds the last response's data while ``axi_rvalid``
       is low, whatever the address and through a core-domain reset, and
       that an AXI-domain reset clears it. The bench checks this in every
       cycle of every run, and the register test drives an unmapped and a
       mapped ``axi_araddr`` with ``axi_arvalid`` low, then each reset
       alone, after a read.
   * - 14
     - top
     - ``rtl/common/mps_mbist.sv:44``, ``bist_pattern`` inverted in the BIST
       of one hot-table SRAM
     - no output changes
     - The pattern feeds both the BIST writes and the compare of that SRAM,
       so March C- runs with the opposite data. It passes a good memory and
       still finds a stuck bit. The hot table is cleared by the full sweep
       after every BIST run.
   * - 7
     - partition
     - ``rtl/partition/mps_lat_key.sv:11``, ``hash[7]`` inverted in bank 3's
       latency-table key
     - no output changes
     - The bit is inverted for every read, write and forwarding compare of
       that bank, so its table is only renumbered. Its entries are all zero
       after initialization, which runs with traffic blocked.
   * - 102
     - partition
     - ``rtl/partition/mps_partition_registers.sv:232``, ``!rst_n`` stuck at
       0 in the enable of the response register's clock gate. The gate stays
       closed during reset, so ``cfg_rdata`` keeps its old value instead of
       0.
     - no cluster output changes
     - ``cfg_rdata`` differs only while ``cfg_resp_valid`` is low, where the
       Interface specification leaves it free, and the top takes it only
       with ``cfg_resp_valid``. The sign-off's bench sees the cluster's
       ports alone, so it can't observe this.

Mutant 12 was seen to fail the new checks on a copy of the RTL with the
change applied, in the simulator::

    ERROR edge 6844: axi_rdata changed from 4d505301 to 00000000 while axi_rvalid is low
    ERROR edge 51159: axi_rdata reads 00000000 after a core reset with no read since CL_ID, expected 4d505301

The sign-off's own mutant run then reports it caught, by the
``reset_minimum`` run in Verilator.

The reasons for 14, 7 and 102 were shown by runs of the original RTL and of
a copy with each mutant, limited to the drawn instance, in the simulator.
A monitor wrote every cluster output and every port of the four partitions
in each cycle, and the traces were compared:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Runs compared
     - Cluster outputs
     - Partition ports
   * - 7
     - the 12 runs of the partition's bench list
     - equal in every cycle
     - equal in every cycle; inside bank 3, 1,712 of 1,979 writes of the
       workload went to another word, so the mutant was active
   * - 14
     - the 12 runs of the top's bench list, and an ``mbist_fault`` run with
       the fault in that SRAM
     - equal in every cycle; BIST still reports the fault
     - equal in every cycle; 2,560 BIST writes carried the inverted data
   * - 102
     - the 12 runs of the partition's bench list
     - equal in every cycle
     - partition 0's ``cfg_rdata`` differs in 100 cycles of
       ``reset_minimum`` and 14 of ``hazards``, all with
       ``cfg_resp_valid`` low

With the new checks, the sign-off runs of the final layouts count 29 of 30
mutants caught at each level, and 19 of 20 (partition) and 20 of 20 (top) in
the control logic. The partition's report lists mutant 7 as surviving and
mutant 102 as surviving in the control draw. A bench of the partition alone,
which could see ``cfg_rdata`` at its port, was not written. The comparison
harness and its traces stayed outside the repository.

Hot-table sum in release 1.1
----------------------------

The mutants check of the top's release 1.1 configuration caught 28 of 30
mutants over all modules and 20 of 20 in the control logic. Mutant 14 is the
BIST pattern explained above. The other survivor was new::

    survivor 4 (all): build/eco/src/rtl/cluster/mps_hot_bank.sv:98: u_hot_table.gen_bank[0].u_bank.op_sum[11] stuck at 0 (Yosys's $dff, pin Q, bit 11 of 20)

``op_sum`` is the sum that an event adds to its entry in hot-table SRAM 0, or
that a new entry takes (Interface specification, Hot table). A latency event
adds bucket b5, which has 8 bits. The bit is therefore used only by a
histogram event with ``hot_hash[0]`` at 0 whose latency sum has bit 11 set.
The sum leaves the cluster only in spilled entries. The bench compares those
exactly while its hot-table model is exact, which ends when the first event
finds the hot-table queue full (``HOT_DROPPED`` above the model's count).
After that the table is checked by invariants that do not cover the sums.

Release 1.0's bench caught the mutant in ``random,seed=3``. That run dropped
no event, so its model was exact for all 14 such events. In release 1.1 the
frozen readout reads ``CTRL`` before each of its two writes. The driver draws
a random idle record for every idle lane in every cycle, from the same random
stream as the test in Verilator, so the extra cycles change the rates,
thresholds and records of the run from round 2 on. The first such event now
comes in round 4, and in the same round 8 events find the queue full, so none
is compared. Of the other runs, ``reset_traffic`` (4 such events) and
``drops`` (3) never spill them, and ``hazards`` (55) checks the table by
invariants. The counts are from a print added to a copy of the reference
model. No run of release 1.1 compares such a sum, and in release 1.0 one did
by chance.

The spill test now ends with a step for the sum. It uses one key for each
bit of the 20-bit sum in each of the two SRAMs, 40 keys at distinct positions,
with ``HIST_THRESHOLD`` at 160 and ``LAT_THRESHOLD`` at 0. Each partition
sends its ten keys in turn on both lanes, so that every cycle makes one
combined operation, with latencies chosen to give each event an exact sum. In
the first round, the event of the key for bit k carries 2\ :sup:`k` alone and
takes its entry. A sweep then spills, compares and halves every entry. In the
second round, each key's event carries every bit below 19 except bit k, which
adds to the halved entry, and a second sweep compares again. Before each
sweep the bench checks that its model holds all 40 planned entries with
their counts and sums, so the step fails if a change of traffic takes the
entries out of the compare. The step adds 4,782 cycles to the spill run.

Mutant 4 was caught by the bench rebuilt as the sign-off's mutant build,
with the changed bench, in the ``spill`` run alone. The other eleven runs
passed, as did all twelve without a mutant::

    ERROR edge 50647: spilled entry valid=1 hist p3 pc=00d28b09649d page=dc2dc669e count=160 sum=0 at position 266; expected valid=1 hist p3 pc=00d28b09649d page=dc2dc669e count=160 sum=2048

The spill run also caught it with ``+seed`` at 1, 2, 5, 9 and 17, and passed
with those seeds without it. Every bit of ``op_sum`` stuck at 0 and at 1 in
each SRAM (80 faults) was then applied to a copy of the patched RTL, and the
twelve runs were repeated in Verilator:

.. list-table::
   :header-rows: 1

   * - Bench
     - Caught
     - Survived
   * - release 1.1, before the change
     - 61 of 80
     - stuck at 0 of bits 11 to 19 in SRAM 0 and of bits 10 to 19 in SRAM 1
   * - with the sum step
     - 80 of 80
     - none; the 19 are caught by the ``spill`` run alone

The sign-off's ``design`` and ``bench`` checks pass on both release 1.1
configurations:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Result
     - Simulation time of the twelve runs, before and after
   * - partition
     - 12 of 12 runs pass
     - 9.6 s, 10.8 s
   * - top
     - 12 of 12 runs pass
     - 11.8 s, 11.4 s

The mutants, coverage and gate-level checks were not rerun with the changed
bench, and the step was not run in the four-state simulator. The fault
harness stayed outside the repository.


Releases 2.0 and 2.1
--------------------

The sign-off runs of release 2.0 and of release 2.1's metal configurations
draw the same mutants and leave the same survivors: 7 and 102 in the
partition (29 of 30, 19 of 20 control) and 14 at the top (29 of 30, 20 of
20). No drawn mutant falls in the revision cells or in release 2.1's term
``rec_latency[lane] != 12'hfff``; eleven hand faults of that logic are each
caught by the changed bench (``saturated_bench.rst``).


Sources after the fold of release 2.1
-------------------------------------

With release 2.1 folded into the sources (the ingress filters a record of
latency 4,095, and ``CL_ID`` reads 0x4d505330), the mutants check was run at
both levels on 26 December 2026, from the root of the checkout::

    signoff run signoff/mps_partition.toml -j 4 --only mutants --out build/mutants_partition
    signoff run signoff/mps_cluster.toml -j 4 --only mutants --out build/mutants_cluster

Both passed, in 202 s and 520 s. The draw and its survivors are those of
releases 2.0 and 2.1:

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Replaced as proved
   * - partition
     - 29 of 30
     - 19 of 20
     - 95
   * - top
     - 29 of 30
     - 20 of 20
     - 95, 103

::

    note: survivor 7 (all): rtl/partition/mps_lat_key.sv:11: g_bank[3].u_lat_bank.u_key.hash[7] inverted (Yosys's $xor, pin Y, bit 7 of 9)
    note: survivor 102 (control): rtl/partition/mps_partition_registers.sv:235: '!rst_n' stuck at 0, in the logic of u_registers.u_response_gate.enable
    note: survivor 14 (all): rtl/common/mps_mbist.sv:44: u_hot_table.gen_bank[0].u_bank.u_sram.bist_pattern inverted

No test was added, because none of the three changes an output of the
cluster, which is all that the bench sees:

.. list-table::
   :header-rows: 1
   :widths: 8 12 40 40

   * - Mutant
     - Level
     - Reason
     - Shown by
   * - 7
     - partition
     - The inverted bit is bit 4 of the index that ``mps_lat_key`` gives
       the operation being started, which sets both the read address and
       the write address of that operation and the key that forwarding
       compares. Bank 3's latency table is therefore only renumbered.
       Initialization, after reset and after every BIST run, writes every
       word through its own index, and records are blocked until it ends.
     - Cluster outputs equal in every cycle of the 12 runs of the
       partition's bench list.
   * - 102
     - partition
     - ``cfg_rdata`` keeps its old value through a partition reset instead
       of 0, and differs only while ``cfg_resp_valid`` is low. The top
       loads it only with ``cfg_resp_valid`` (below).
     - A structural read of the top's RTL, a proof on the two register
       blocks, and cluster outputs equal in every cycle of the 12 runs.
   * - 14
     - top
     - The pattern feeds both the BIST writes and the compare of hot-table
       SRAM 0, so March C- runs with the opposite data. It still reads
       both values at every word, and the table is initialized after every
       BIST run. ``mbist_fail`` changes only with ``mbist_done``.
     - Cluster outputs equal in every cycle of the 12 runs of the top's
       bench list, and of an ``mbist_fault`` run with the stuck bit in
       that SRAM, in which BIST still reports the fault.

Where the top reads cfg_rdata
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the partition, ``cfg_resp_valid`` and ``cfg_rdata`` are loaded on the
same condition, ``respond``, so they change together. Only the reset branch
of ``cfg_rdata`` sits behind the mutated term
(``rtl/partition/mps_partition_registers.sv``, lines 229 to 245)::

    cfg_resp_valid <= respond;
    ...
    .enable      (respond || !rst_n),
    ...
    always_ff @(posedge response_clk) begin
      if (!rst_n) begin
        cfg_rdata <= '0;
      end else begin
        cfg_rdata <= read_value;

In the top, each partition's ``cfg_rdata`` is wired only to
``u_registers`` (``rtl/cluster/mps_cluster.sv``, lines 245, 293, 331, 369
and 407). There it has one reader, a register enabled by the same
partition's ``cfg_resp_valid``, and the response takes that register only
in the next cycle, when ``partition_answer`` is set
(``rtl/cluster/mps_cluster_registers.sv``, lines 99 to 101, 119 and 129
to 130)::

    end else if (waiting && partition_answer[waiting_partition]) begin
      response <= 1'b1;
      response_rdata <= partition_rdata[waiting_partition];
    ...
        partition_answer[p] <= cfg_resp_valid[p];
    ...
      if (cfg_resp_valid[p]) begin
        partition_rdata[p] <= cfg_rdata[p];

The top's RTL was also read by Yosys, with the partition as a black box, and
flattened. The cone one step from the partitions' ``cfg_rdata`` holds four
cells and nothing else, each a ``$dffe`` on ``core_clk`` whose ``EN`` is
``cfg_resp_valid[p]`` and whose ``Q`` is ``u_registers.partition_rdata[p]``.

A proof then covered the two register blocks together. Two copies of
``mps_cluster_registers`` were built, one answered by partition 0's
``mps_partition_registers`` and the other by a copy with the mutant, with
every other input free and shared (both resets, ``scan_en`` and the other
partitions' responses included) and every register starting at 0. Each clock
gate was modelled as a latch and an AND gate, with the clock as an input.
The property was that every output of both blocks is equal in both copies.
ABC's ``dprove`` proved it in 7 s, and a cover reached a ``cfg_rdata`` that
differs between the copies in step 5. On a wrong top, in which
``response_rdata`` took ``cfg_rdata`` directly in the cycle after
``cfg_resp_valid``, the same proof failed in frame 9. A copy of the top in
which ``partition_rdata`` loads in every cycle still proved equal, because
the response reads it only in the cycle after ``cfg_resp_valid``.

Traces
~~~~~~

The three mutants were run from the sign-off's mutated RTL with a copy of
the harness that printed every cluster output, and partition 0's event,
BIST and response ports, in every cycle. Each of the twelve runs of the
level's bench list was run with ``+verilator+seed+1 +verilator+rand+reset+1``
as the mutant check runs it, with and without the mutant. All runs passed.
As a check of the comparison, partition mutant 0 (caught by ``hazards``)
gave 2,068 differing lines of cluster outputs in that run.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Runs compared
     - Cluster outputs
     - Partition 0's ports
   * - 7
     - the 12 runs of the partition's bench list
     - equal in every cycle
     - equal in every cycle
   * - 102
     - the 12 runs of the partition's bench list
     - equal in every cycle
     - ``cfg_rdata`` differs in 115 cycles of ``reset_minimum``, 14 of
       ``drops`` with ``saturated``, and 14 of ``hazards``, always with
       ``cfg_resp_valid`` low in both runs; the other ports are equal
   * - 14
     - the 12 runs of the top's bench list, and ``mbist_fault`` with
       ``+sram_fault=u_hot_table.gen_bank[0]``
     - equal in every cycle, and BIST reports the fault
     - not traced (the top's mutated RTL is flat)

The Interface specification leaves ``cfg_rdata`` free while
``cfg_resp_valid`` is low, so no bench checks it there, the partition-alone
benches included, and mutant 102 stays a survivor of the partition's report.
Mutants 7 and 14 were not proved, since the sign-off's own proof of them
stays undecided. The proof and trace harnesses stayed outside the
repository.

The recorded sign-off runs of base revision 3 (``base_3.rst``), with the
completed testbench, drew the same mutants and counted the same: 29 of 30
and 19 of 20 at the partition (survivors 7 and 102), 29 of 30 and 20 of 20
at the top (survivor 14), as did the CI's function steps of the merged bench.
