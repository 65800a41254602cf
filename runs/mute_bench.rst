Testbench for the hart mute
===========================

Release 1.1 adds two bits to the partition's ``CTRL`` register, bit 3 to mute
hart 0 and bit 4 to mute hart 1 (Interface specification, Filter). The
testbench change is kept as a patch on release 1.0's bench and applied with
the RTL patch to the copy of the sources that the change's sign-off reads, so
the release 1.0 bench is left as it is.

Model and test
--------------

The reference model filters a record of a muted hart, reads the bits back in
``CTRL`` and takes them from every ``CTRL`` write. The register test now
expects ``CTRL`` to hold bits 4:0 and writes 0 to bits 31:5, which the
specification requires. The frozen readout sets and clears the freeze bit by
a read, modify and write of ``CTRL``, and checks the value that it reads.

The mute test runs after the register test in the same run (``+test=registers
+next=mute``), so the bench keeps its twelve runs. It begins with a core
reset and checks that ``CTRL`` reads 0x1, then writes and reads back each
mute bit alone, both, all five bits, and hart 0 muted with ``enable``
clear. Six ``CTRL`` writes per partition then follow while both harts of
every core send two records a cycle, with every histogram operation crossing
its threshold, so that every qualifying record makes an event. Partition 0 mutes hart 0, neither, hart 1, neither, both and
neither. Partition 1 moves directly between the four states, and partitions
2 and 3 take random states. A core reset then follows in traffic with mute
bits set. Last, with records spaced eight cycles apart so that the reservoir
model stays exact, the harts are unmuted in traffic and the readouts of the
unmuted harts are compared with the model slot by slot. Records of harts that
are both frozen and muted must then be counted as filtered and not as
skipped.

The bench sees only the cluster's ports, so ``cfg_resp_valid`` is not
visible to it. From before each group of writes, the records are held back
from the model. With the traffic stopped, ``RECORDS_FILTERED`` and, for
each hart, ``RES_SEEN`` + ``RES_SKIPPED`` (its qualifying records) are read.
The model then looks for the one edge between the write's acceptance and
its answer from which the held records, filtered with the new bits, give
these counts. It takes every held record with the old bits before that edge
and the new bits from it, and the events, counters and reservoir are checked
against that. Edges that give the same counts differ only in cycles without
a record of a changed hart, so they give the same model. Over the 523 writes
that changed the bits in the sign-off runs and the extra runs below, the
edges found always included the third edge after acceptance, and in 276 of
them were that edge alone.

The four record counters are also read back to back in the traffic after
the writes. A record is counted three edges after its sample, so each value
must lie between the model's counts of the records sampled up to three
edges before acceptance and four edges before the answer. With the traffic
stopped, the four are read again, must add up (``RECORDS_OFFERED`` equals
the sum of the other three) and must equal the model.

Runs
----

The sign-off's ``design`` and ``bench`` checks were run on the change's
partition and top configurations, and ``design``, ``bench``, ``coverage``
and ``mutants`` on the partition:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Checks
     - Result
     - Simulation time of the twelve runs
   * - partition
     - design, bench
     - 12 of 12 runs pass
     - 8.2 s
   * - top
     - design, bench
     - 12 of 12 runs pass
     - 10.9 s
   * - partition
     - design, bench, coverage, mutants
     - pass, in 2 min 51 s
     - 8.5 s

::

    PASS  coverage     3 of 3 items passed, 84 s
    PASS  mutants      2 of 2 items passed, 170 s
            note: survivor 7 (all): ... mps_lat_key.sv:11: g_bank[3].u_lat_bank.u_key.hash[7] inverted
            note: survivor 102 (control): ... mps_partition_registers.sv:235: '!rst_n' stuck at 0, in the logic of u_registers.u_response_gate.enable

Lines were covered at 99.8% and branches at 99.0%. Mutants were caught 29 of
30 over all modules and 19 of 20 in the control logic. The two survivors are
release 1.0's, which the record Surviving mutants explains. No drawn mutant
lies in the new logic.

The mute test also passed alone with thirteen other seeds, after the
latency, hazards and random tests, and in the four-state simulator, alone
and after the register test. Run one after another in Verilator
outside the sign-off, the twelve runs took 15.6 s, against the sign-off's
limit of 40 s.

Faults in the new logic
-----------------------

Each fault below was applied by hand to a copy of the patched RTL, and the
twelve runs were repeated in Verilator. Every fault failed at least the run
that holds the mute test, and the mute test alone also failed on each. The
message is the first one of the ``registers,next=mute`` run.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Fault
     - Runs that failed
     - Message
   * - mute bit 0 stuck at 0 at the filter
     - registers,next=mute
     - ``p0 mute 00 to 01: no landing edge from 53114 to 53120 gives
       RECORDS_FILTERED 91 and qualifying records 201 and 204``
   * - mute bit 1 stuck at 0 at the filter
     - registers,next=mute
     - ``p1 mute 00 to 10: no landing edge from 53128 to 53134 gives
       RECORDS_FILTERED 102 and qualifying records 190 and 204``
   * - mute bit 0 stuck at 1 at the filter
     - all 12
     - ``event that the model did not make: p0 lat pc=45cfa294e97b ...``
   * - mute bit 1 stuck at 1 at the filter
     - all 12
     - ``p0 RECORDS_FILTERED (0x1024) reads 0x0000000a, expected
       0x00000001``
   * - mute condition inverted
     - all 12
     - ``p0 RECORDS_FILTERED (0x1024) reads 0x00000014, expected
       0x00000001``
   * - hart index swapped (``mute[!hart]``)
     - registers,next=mute
     - ``p0 mute 00 to 01: no landing edge from 53114 to 53120 gives
       RECORDS_FILTERED 272 and qualifying records 201 and 23``
   * - reset value 2'b11
     - 11 of 12 (not mbist)
     - ``p0 CTRL (0x1000) reads 0x00000019, expected 0x00000001``
   * - reset value 2'b01
     - 11 of 12 (not mbist)
     - ``p0 CTRL (0x1000) reads 0x00000009, expected 0x00000001``
   * - no reset
     - reset_minimum, registers,next=mute
     - ``p0 CTRL after a core reset with muted harts (0x1000) reads
       0x00000019, expected 0x00000001``
   * - read-back bits swapped
     - registers,next=mute
     - ``p0 CTRL (0x1000) reads 0x00000011, expected 0x00000009``
   * - read-back bits missing
     - registers,next=mute
     - ``p0 CTRL (0x1000) reads 0x00000007, expected 0x0000001f``
   * - write takes bits 5:4
     - registers,next=mute
     - ``p0 CTRL (0x1000) reads 0x0000000f, expected 0x0000001f``
   * - write takes bits 3:2
     - registers,next=mute, drops, mbist, mbist_fault, reservoir, random
     - ``p0 CTRL (0x1000) reads 0x0000000d, expected 0x00000005``

Landing edge at the partition's ports
-------------------------------------

The edge on which a write lands can't be told at the cluster's ports. A
fault that gives the filter the bits one cycle late (an extra register)
passed all twelve runs, and the mute test then reports its writes landing
on the fourth edge after acceptance instead of the third. A short bench of
the partition alone, ``tb/mps_partition_mute_tb.sv``, is added by the bench
patch to check that edge against ``cfg_resp_valid``.

The bench holds ``core_rst_n`` low for 8 cycles, polls ``STATUS`` until
initialization ends and checks that ``CTRL`` reads 0x1. It then makes 36
``CTRL`` writes in traffic. From 2 to 6 cycles before each request until 2
to 6 cycles after its answer, both lanes carry a record on every edge, one
of each hart. The bench notes the edge that raises ``cfg_resp_valid``,
which must be the edge after the one that accepts the request. With the
traffic stopped for 16 cycles, it reads ``RECORDS_OFFERED``,
``RECORDS_FILTERED`` and, for each hart, ``RES_SEEN`` + ``RES_SKIPPED``
(the hart's qualifying records). These must equal the counts given by the
old mute bits for the records sampled before the noted edge and by the new
bits for the records sampled on it and later. Because every edge samples
one record of each hart, a write that lands one edge early or late changes
the count of each hart whose bit changed by one. ``RECORDS_PROCESSED`` +
``RECORDS_DROPPED`` must equal the qualifying records, and ``CTRL`` must
read back the written value.

The twelve writes of one pass go through every change between the four
mute states: each hart muted and unmuted alone, both together, one hart
changed while the other stays muted, and the two swaps. The pass is run
three times: lane 0 carrying hart 0, lane 0 carrying hart 1, and the harts
placed on the lanes at random in each cycle. ``evt_valid`` is not checked,
because the counts already fix the landing edge of each changed bit.

``make mute-timing`` runs the bench on the patched RTL and then on the
changed partition's final netlist (``build/eco/mps_partition/final.v``)
with the cell and SRAM models, ``scan_en`` and ``test_mode`` at 0. It
writes its logs to ``build/checks_eco/mute_timing/`` and fails when the
simulator fails or a log lacks ``BENCH PASS``. The target was also seen to
fail with the simulator's command replaced by a missing program, and by
one that ran and printed nothing.

.. list-table::
   :header-rows: 1

   * - Design
     - Result
     - Last edge
   * - patched RTL
     - BENCH PASS, 36 writes, each landing on the edge that raised
       ``cfg_resp_valid``
     - 3,070
   * - final netlist, zero delay
     - BENCH PASS, 36 writes, each landing on the edge that raised
       ``cfg_resp_valid``
     - 3,070

The whole target took 1.9 s. The netlist run also passed with three other
seeds, and the bench runs unchanged in Verilator on the patched RTL.

::

    mute 00 to 01, lanes straight: answered at edge 299, counts fit landing edge 299
    mute 11 to 01, lanes straight: answered at edge 685, counts fit landing edge 685
    36 mute writes checked, finished at edge 3070
    BENCH PASS

Each fault below was applied to a copy of the patched RTL outside the
build folder, and the bench was run on it. The first two were also run
through ``make mute-timing`` with ``ECO_SRC`` pointed at the copy, and the
target failed on both. The message is the first error of each run.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Fault
     - Writes failed
     - Message
   * - register between ``mute`` and the filter in ``mps_ingress.sv`` (one
       edge late)
     - 36 of 36
     - ``mute 00 to 01, lanes straight, answered at edge 299: offered,
       filtered and qualifying 20, 5, 5 and 10, expected 20, 6, 4 and 10,
       which fits landing edge 300``
   * - mute bits loaded on the edge that accepts the request (one edge
       early)
     - 36 of 36
     - ``mute 00 to 01, lanes straight, answered at edge 299: offered,
       filtered and qualifying 20, 7, 3 and 10, expected 20, 6, 4 and 10,
       which fits landing edge 298``
   * - register on lane 1 only
     - 25 of 36
     - ``mute 00 to 10, lanes straight, answered at edge 456: offered,
       filtered and qualifying 22, 3, 11 and 8, expected 22, 4, 11 and 7,
       which fits landing edge 457``
   * - lane index for the hart (``mute[lane]``)
     - 18 of 36 (none with lane 0 carrying hart 0)
     - ``mute 00 to 01, lanes crossed, answered at edge 1232: offered,
       filtered and qualifying 18, 6, 9 and 3, expected 18, 6, 3 and 9,
       which fits no landing edge from 1229 to 1238``

Record by record
----------------

The partition bench now checks every record against the reference model
(``partition_model`` of the bench package), as the cluster bench does for
each partition, in place of the counts. The model takes every edge, idle ones
too. Each ``CTRL`` write is scheduled in the model on the
edge after the one that takes the request, which is the edge that the
specification says must raise ``cfg_resp_valid``, so the model does not learn
the landing edge from the partition. The bench notes each record's fate in
the model (filtered, processed or dropped) and its hart.

Both lanes of one edge carry the same PC and page, with latencies drawn in
two different buckets. Their operations then combine in both tables, and
with ``HIST_THRESHOLD`` at 0 and ``LAT_THRESHOLD`` at 1 each edge makes at
most one latency event, whose bucket counts show which of its two records
were processed. The output passes one event a cycle, so none is lost. The
checks are:

* Each event must be one that the model made, with its count and detail. It
  must be launched four edges after its records' sample plus ``evt_wait``,
  because the cluster's seven cycles include the merge's buffer and output
  register.
* With the traffic stopped, each record must appear in its edge's event
  exactly when the model processed it. On a miss, the bench also lists the
  landing edges that the events fit.
* Every counter (``RECORDS_*``, ``EVENTS_*``, ``RES_SKIPPED_h``) must equal
  the model's, ``RES_SEEN_h`` must lie in the model's range, and each hart's
  ``RES_SEEN`` + ``RES_SKIPPED`` must equal the model's qualifying records
  of that hart. ``CTRL`` must read back the written value, and each write
  must be answered on the edge after the one that takes the request.

The clock period is read from ``+period_ns`` and is 1.1765 ns when the
plusarg is absent. Every time-out is counted in edges, so no other figure
depends on the period. ``make mute-timing`` passes ``PERIOD_NS`` (default
1.1765) as the plusarg.

The netlist run read the routed netlist of release 2.1's partition from its
sign-off run (``build/signoff/mps_partition_metal/layout/final.v``, 31,465
cells, the same function as the sources), copied to
``build/partition_final.v`` and named with ``CHECK_PARTITION_NETLIST``::

    make CHECK_PARTITION_NETLIST=build/partition_final.v mute-timing saturated-latency
    make CHECK_PARTITION_NETLIST=build/partition_final.v PERIOD_NS=1.0 mute-timing saturated-latency

.. list-table::
   :header-rows: 1

   * - Design
     - Period (ns)
     - Result
     - Last edge
   * - RTL
     - 1.1765
     - BENCH PASS, 36 writes, 772 records, 288 events
     - 2,455
   * - RTL
     - 1.0
     - BENCH PASS, 36 writes, 772 records, 288 events
     - 2,455
   * - routed netlist, zero delay
     - 1.1765
     - BENCH PASS, 36 writes, 772 records, 288 events
     - 2,455
   * - routed netlist, zero delay
     - 1.0
     - BENCH PASS, 36 writes, 772 records, 288 events
     - 2,455

::

    mute 00 to 01, lanes straight: landing edge 310, 22 records as the model, events fit landing edge 310
    mute 11 to 01, lanes straight: landing edge 622, 20 records as the model, events fit landing edge 622
    36 mute writes, 772 records and 288 events checked at period 1.1765 ns, finished at edge 2455
    BENCH PASS

The RTL also passed with eight seeds at each period, and the netlist with
three seeds at 1.0 ns. The bench also passed in Verilator on the RTL at both
periods.

Each fault below was applied to a copy of the RTL under ``build/faults``,
and ``make mute-timing-rtl`` was run with ``CHECK_SOURCE`` at the copy. The
count-based bench of the section above was run by hand on the same copies.
The message is the first error of the new bench.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 48

   * - Fault
     - Count-based bench
     - This bench
     - Message
   * - register between ``mute`` and the filter in ``mps_ingress.sv`` (one
       edge late)
     - fails
     - fails
     - ``event that the model did not make: p0 lat pc=dcc749cbcd58 ...
       count=2 detail=000100010000 wait=0, from record of hart 0 on lane 0
       sampled at edge 310 (latency 97) filtered, ...``, then ``mute 00 to
       01, lanes straight: 1 of 22 records differ from the model, and the
       events fit landing edge 311``
   * - lane 1 filtered by lane 0's hart (``mute[rec_hart[0]]``)
     - fails
     - fails
     - ``mute 00 to 01, lanes straight: record of hart 1 on lane 1 sampled at
       edge 310 (latency 285) is processed in the model, but not processed
       by its edge's event``
   * - the two lanes' harts swapped after the filter (reservoir and skip
       counts)
     - fails
     - fails
     - ``mute 00 to 01, lanes straight: RES_SKIPPED_0 reads 7, the model 0``
   * - ``evt_wait`` one higher
     - passes
     - fails
     - ``event launched 4 edges after its records' sample with evt_wait 1:
       p0 lat pc=3f97de1909b3 ...``

The lane fault was also put into a copy of the routed netlist (the input
buffer of ``rec1_hart`` driven from ``rec0_hart``). ``make mute-timing``
with ``CHECK_PARTITION_NETLIST`` at that copy passed the RTL step and failed
the netlist step with the same message.

Delays
~~~~~~

The cell models carry specify blocks with zero path delays and timing checks
with zero limits, and the simulator can annotate SDF. The targets run the
netlist with specify blocks off, so their netlist case has no delays. As a
trial outside the targets, SDF was written by the timer from the routed
netlist, the sign-off's SS and FF parasitics and the Liberty views of the
check targets. Every cell and macro instance was annotated. The SRAM views
have one corner only, so their delays are estimates.

.. list-table::
   :header-rows: 1

   * - Delays
     - Period (ns)
     - Mute bench
     - Saturated bench
     - Timing check violations
   * - SS, maximum
     - 1.1765
     - BENCH PASS
     - BENCH PASS
     - 0
   * - FF, minimum
     - 1.1765
     - BENCH PASS
     - BENCH PASS
     - 0
   * - FF, minimum
     - 1.0
     - BENCH PASS
     - BENCH PASS
     - 0
   * - SS, maximum
     - 1.0
     - BENCH FAIL, ``event with unknown fields`` at edge 311
     - BENCH FAIL, ``event with unknown fields`` at edge 284
     - setup, at the register file of ``g_bank[0].u_lat_bank``

At SS the partition is signed off at 1.1765 ns, so the failure at 1.0 ns is
expected and says nothing of the RTL. The benches change their inputs and
sample the outputs at the falling edge, so in a delayed run each port gets
half a period, near its budget at SS.

Not checked
-----------

The mute bench makes no record drops, because the two lanes of an edge
combine, and it does not read the reservoir. Neither bench is one of the
sign-off's bench runs. The targets run the netlist without delays, and the
delayed runs above were made by hand. The gate-level runs of the sign-off
(``gatesim``) were not run.
