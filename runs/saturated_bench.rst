Testbench for the saturated latency
===================================

Release 2.1 filters a record whose latency field is 4,095, the core's
saturated count, whatever ``MIN_LATENCY`` holds. The record is counted in
``RECORDS_OFFERED`` and ``RECORDS_FILTERED``, reaches neither table nor
reservoir and makes no event, and ``CL_ID`` reads 0x4d505321 (Interface
specification, Filter and Cluster registers). The testbench change is the
bench patch (``eco/bench.patch``). ``make metal-source`` applies it after the
RTL patch to the copy in ``build/metal/src``, so ``tb/`` stays as release 2.0
has it.

Model and test
--------------

The reference model filters a record of latency 4,095 in every setting, and
``CLUSTER_ID`` is 0x4d505321, which every ``CL_ID`` read of the register,
reset and spill tests checks. Two older parts of the bench drew 4,095 and had
to change with the rule:

* The hazards test used 4,095 as the top bucket's latency when it saturates
  the counts and sums. It now uses 4,094, which lies in the same bucket and
  still saturates the sum (260 records of 4,094 exceed 1,048,575).
* The partition's mute bench drew latencies over all 12 bits. On the patched
  RTL it failed in 4 of 30 Verilator seeds, each time with one record more
  filtered than it expected. It now draws 0 to 4,094 and passed 60 of 60
  seeds.

The new test, ``saturated``, runs after the drops test in the same run
(``+test=drops +next=saturated``), so the bench keeps its twelve runs. It
begins with a core reset and a ``CL_ID`` read. Each partition draws keys from
8 PCs and 8 pages, with thresholds of 3 (histogram) and 4 (latency), so that
keys cross while both kinds of record flow. Latencies follow a cycle of
eight: 4,095 three times, 4,094 twice, 4,095 with one of bits 11:1 cleared,
one from the usual mix and one drawn below 4,095. The cycle is stepped so
that every lane and hart meets every kind.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Phase
     - ``MIN_LATENCY`` of partitions 0 to 3
     - Traffic and checks
   * - spaced
     - 0, 4,095, 0, 4,094
     - One record a partition every 8 cycles, 200 each, which keeps the
       reservoir model exact. The counters are checked, and then frozen
       readouts of hart 0 of partitions 0 and 3 and of hart 1 of partitions
       1 and 2 are compared slot by slot.
   * - dense
     - 0, 4,095, 0, 4,095, then swapped
     - Both lanes every cycle for 400 cycles, with eight counter reads in
       traffic. Afterwards ``RECORDS_OFFERED`` must equal the sum of the
       other three, and every counter the model.
   * - more than one reason
     - 4,094, 4,094, 0, 0
     - As dense, for 300 cycles, with ``LEVEL_MASK`` 0x7f, hart 0 muted in
       partition 2 and hart 1 in partition 3.

Lane 1 repeats lane 0's key in every eighth dense cycle, so a filtered record
meets a record that it would have been combined with. Each event is matched
against the model's as it arrives, with its count and detail, so an event
of a filtered record, or a table count that one raised, fails the run.

Runs
----

The twelve runs in Verilator, outside the sign-off, on the patched RTL:

.. list-table::
   :header-rows: 1

   * - Bench
     - Runs passed
     - First error
   * - without the bench patch
     - 7 of 12
     - ``CL_ID (0x0000) reads 0x4d505321, expected 0x4d505320``, and in the
       hazards run ``p0 RECORDS_FILTERED (0x1024) reads 0x00000810, expected
       0x00000000``
   * - patched
     - 12 of 12
     -

Run one after another, the patched twelve took 8.9 s, against the
sign-off's limit of 40 s. The drops run grew from 12,493 to 37,481 edges and
from 0.3 s to 0.9 s. The ``drops,next=saturated`` run also passed with 24
seeds, and ``saturated`` alone with 24 more and random initial values.

The sign-off's ``design``, ``bench``, ``coverage`` and ``mutants`` checks were
then run on both levels of the change, one after the other, with
``--out build/probe/bench21_part`` and ``build/probe/bench21_cluster``:

.. list-table::
   :header-rows: 1

   * - Level
     - Result
     - Time
     - Simulation of the twelve runs
     - Lines, branches
     - Mutants caught (all, control)
   * - partition
     - PARTIAL, all four checks pass
     - 2 min 28 s
     - 14.5 s
     - 457 of 458, 191 of 193
     - 29 of 30, 19 of 20
   * - top
     - PARTIAL, all four checks pass
     - 4 min 53 s
     - 11.6 s
     - 835 of 838, 384 of 390
     - 29 of 30, 20 of 20

::

    PASS  mutants      2 of 2 items passed, 146 s
            note: survivor 7 (all): .../rtl/partition/mps_lat_key.sv:11: g_bank[3].u_lat_bank.u_key.hash[7] inverted
            note: survivor 102 (control): .../rtl/partition/mps_partition_registers.sv:235: '!rst_n' stuck at 0, in the logic of u_registers.u_response_gate.enable

    PASS  mutants      2 of 2 items passed, 290 s
            note: survivor 14 (all): .../rtl/common/mps_mbist.sv:44: u_hot_table.gen_bank[0].u_bank.u_sram.bist_pattern inverted

The three survivors are the ones that the record Surviving mutants explains,
and none lies in the new logic. No drawn mutant falls on the new term of the
filter or on the revision byte. The nearest, at the top, is
``u_partition3.u_ingress.qualify[0]`` stuck at 1 where the reservoir takes
it, and the workload run catches it.

Faults in the new logic
-----------------------

Each fault was applied to a copy of the patched RTL under ``/tmp``, and the
twelve runs and the partition bench below were repeated on it. The message
is the first error of the ``drops,next=saturated`` run, which failed on
every fault. ``eco/`` and ``build/metal/src`` were not touched.

.. list-table::
   :header-rows: 1
   :widths: 30 26 44

   * - Fault
     - Runs failed (partition bench)
     - Message
   * - term dropped, as release 2.0
     - drops,next=saturated (fails)
     - ``event that the model did not make: p0 lat pc=220cf0cdeb69 ...
       count=4 detail=040000000000``
   * - compared with 4,094 (``12'hffe``)
     - drops,next=saturated, hazards (fails)
     - ``event that the model did not make: p0 hist pc=220cf0cdeb69 ...
       count=3 detail=000000002ffd``
   * - lane 0 only
     - drops,next=saturated (fails)
     - ``event that the model did not make: p2 lat pc=5870d993ef90 ...``
   * - hart 0 only
     - drops,next=saturated (fails)
     - ``event that the model did not make: p2 lat pc=5870d993ef90 ...``
   * - lanes swapped (the other lane's latency)
     - reset_traffic, reset_minimum, drops,next=saturated, hazards, random
       (fails)
     - ``event that the model did not make: p0 lat pc=220cf0cdeb69 ...``
   * - only while ``MIN_LATENCY`` is not 0
     - drops,next=saturated (fails)
     - ``event that the model did not make: p0 lat pc=220cf0cdeb69 ...``
   * - only while ``MIN_LATENCY`` is 0
     - drops,next=saturated (fails)
     - ``event that the model did not make: p3 lat pc=ae0bf820c4c0 ...``
   * - bits 10:0 compared (2,047 filtered too)
     - reset_traffic, drops,next=saturated, random (fails)
     - ``evt_wait 0 for an event after 135 cycles: p2 lat pc=761a74aded89
       ...``
   * - the term in ``accepted`` (not counted as offered)
     - drops,next=saturated (fails)
     - ``p0 RECORDS_OFFERED (0x1020) reads 0x0000007c, expected
       0x000000c8``
   * - revision byte 0x20
     - reset_traffic, reset_minimum, registers,next=mute,
       drops,next=saturated, spill (passes)
     - ``CL_ID (0x0000) reads 0x4d505320, expected 0x4d505321``
   * - revision byte 0x12
     - the same five (passes)
     - ``CL_ID (0x0000) reads 0x4d505312, expected 0x4d505321``

Six of the nine filter faults fail no other run. The partition bench
has no ``CL_ID``, so it passes the two revision faults.

Partition bench
---------------

``tb/mps_partition_saturated_tb.sv``, which the bench patch adds, drives the
partition's own ports. It holds ``core_rst_n`` low for 8 cycles, waits for
initialization and sets both thresholds to 1, so that every processed record
makes one event in each table with a count of 1 and its own latency as
detail. ``MIN_LATENCY`` is then set to 0, 4,095, 4,094 and 0 in turn, and
read back. Under each, both lanes carry records in two cycles of every four
for 192 cycles, with the latencies of the cluster test. Lane 0 carries hart 0
and then hart 1 in each burst, and lane 1 one hart a burst. PCs are drawn
unique, so every event names its record.

While records flow, ``RECORDS_OFFERED`` and ``RECORDS_FILTERED`` are read
back to back. Each must lie between the count of the records sampled up to
five edges before the request and that of those sampled up to the answer.
After 40 idle cycles, the counters must show:

* ``RECORDS_OFFERED`` and ``RECORDS_FILTERED`` as the filter gives them,
  and ``RES_SEEN`` + ``RES_SKIPPED`` of each hart equal to its qualifying
  records
* ``RECORDS_PROCESSED`` + ``RECORDS_DROPPED`` equal to the qualifying records
* ``EVENTS_SENT`` equal to the events seen at ``evt_valid``, and
  ``EVENTS_SENT`` + ``EVENTS_DROPPED`` equal to twice ``RECORDS_PROCESSED``

An event whose record was filtered fails at once, as does a second event of
one record in one table or a wrong page, count or detail.

``make saturated-latency-rtl CHECK_SOURCE=build/metal/src`` runs the bench
on the patched RTL, and ``make saturated-latency`` then runs it on the
netlist that ``CHECK_PARTITION_NETLIST`` names, with the cell and SRAM
models, ``scan_en`` and ``test_mode`` at 0. The logs go to
``build/checks/saturated_latency/``. The targets fail when the bench or the
netlist is missing, when the simulator fails and when a log lacks
``BENCH PASS``. They were seen to fail with ``CHECK_SOURCE`` left at the
checkout, with a missing netlist, and with the simulator replaced by
``false``.

.. list-table::
   :header-rows: 1

   * - Design
     - Result
   * - patched RTL
     - BENCH PASS, 431 events, last edge 1,464, 0.3 s
   * - synthesized netlist of the patched partition (25,884 cells), zero
       delay
     - BENCH PASS, 431 events, last edge 1,464, 0.9 s for both targets
   * - synthesized netlist with the term dropped
     - BENCH FAIL, ``hist event pc=a307663a2146 from a filtered record:
       latency 4095, lane 0, hart 0, MIN_LATENCY 0``
   * - synthesized netlist with hart 0 only
     - BENCH FAIL, ``hist event pc=812a343f278f from a filtered record:
       latency 4095, lane 0, hart 1, MIN_LATENCY 0``

::

    MIN_LATENCY 0: 192 offered, 72 filtered, 60 and 60 qualifying, 174 events
    MIN_LATENCY 4095: 192 offered, 192 filtered, 0 and 0 qualifying, 0 events
    MIN_LATENCY 4094: 192 offered, 144 filtered, 24 and 24 qualifying, 80 events
    MIN_LATENCY 0: 192 offered, 72 filtered, 60 and 60 qualifying, 177 events
    4 settings checked, 431 events, finished at edge 1464
    BENCH PASS

The netlists were synthesized under ``/tmp`` with the flow's script and
settings. The two faulty ones were run through ``make saturated-latency``
with ``CHECK_SOURCE`` at a copy without the fault, so the RTL step passed and
the netlist step failed. The bench also passed with eight seeds in Verilator
on the patched RTL.

Record by record
----------------

The partition bench now checks every record against the reference model
(``partition_model`` of the bench package) in place of the counts. The model
takes every edge, and the bench notes each record's fate
in the model (filtered, processed or dropped), its lane and its hart.

Both lanes now carry a record once every eight cycles, 96 times per setting,
with the latencies, lanes and harts of the earlier bench. The two records of
one cycle are kept in different banks of each table, because a bank holds one
event and its second event a cycle later is lost unless the arbiter passes
the first on that edge. No event is then lost, and the reservoir model
stays exact. A last setting, crowded, sends both lanes on every cycle for 128
cycles with ``MIN_LATENCY`` at 0 and every key in one bank of each table. The
queues fill, and lane 1 is dropped unless it is filtered. Latency events are
off in that setting, so the histogram bank makes at most one event a cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Output
     - Check
   * - ``evt_*``
     - Each event must come from a processed record, be the model's event
       with its count and detail, and be launched four edges after its
       record's sample plus ``evt_wait``. After the setting, each processed
       record must have made one event in each table (in the histogram table
       alone when crowded), and every other record none.
   * - ``RECORDS_OFFERED``, ``RECORDS_FILTERED`` in traffic
     - Each read must equal the model's count of the records sampled up to
       one edge from three before the request to three before the answer.
   * - counters, traffic stopped
     - ``RECORDS_*``, ``EVENTS_*`` and ``RES_SKIPPED_h`` equal the model's,
       ``RES_SEEN_h`` equals the model's while it is exact, and each hart's
       ``RES_SEEN`` + ``RES_SKIPPED`` equals its qualifying records in the
       model.
   * - reservoir
     - With both harts frozen and drained, all 256 words are read. Each slot
       must equal the model's, or, after the crowded setting, where the model
       is not exact, hold a qualifying record of its hart, and the model then
       takes the readout.

The clock period is read from ``+period_ns`` and is 1.1765 ns when the
plusarg is absent. Every time-out is counted in edges. ``make
saturated-latency`` passes ``PERIOD_NS`` (default 1.1765) as the plusarg.

The netlist run read the routed netlist of release 2.1's partition from its
sign-off run (``build/signoff/mps_partition_metal/layout/final.v``, 31,465
cells, the same function as the sources), copied to
``build/partition_final.v`` and named with ``CHECK_PARTITION_NETLIST``. Both
the RTL and the netlist passed at 1.1765 ns and at 1.0 ns, each with 5
settings, 1,024 records, 708 events and 800 reads in traffic, last edge
14,140. The RTL also passed with eight seeds at each period and the netlist
with three seeds at 1.0 ns, and the bench passed in Verilator on the RTL at
both periods.

::

    MIN_LATENCY 0: 192 offered, 72 filtered, 60 and 60 qualifying, 0 dropped, 240 events
    MIN_LATENCY 4095: 192 offered, 192 filtered, 0 and 0 qualifying, 0 dropped, 0 events
    MIN_LATENCY 4094: 192 offered, 144 filtered, 24 and 24 qualifying, 0 dropped, 96 events
    MIN_LATENCY 0: 192 offered, 72 filtered, 60 and 60 qualifying, 0 dropped, 240 events
    MIN_LATENCY 0, crowded: 256 offered, 96 filtered, 80 and 80 qualifying, 28 dropped, 132 events
    5 settings, 1024 records, 708 events and 800 reads in traffic checked at period 1.1765 ns, finished at edge 14140
    BENCH PASS

The netlist runs of the targets have no delays. Runs with SDF from the
sign-off's parasitics are described in the record of the mute bench
(Testbench for the hart mute, Delays).

Each fault below was applied to a copy of the RTL under ``build/faults``,
and ``make saturated-latency-rtl`` was run with ``CHECK_SOURCE`` at the copy.
The earlier bench was run by hand on the same copies. The message is the
first error of the new bench.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 48

   * - Fault
     - Earlier bench
     - This bench
     - Message
   * - term dropped (``!= 12'hfff``)
     - fails
     - fails
     - ``event from a filtered record pc=21468dd1e795 of hart 0 on lane 0
       sampled at edge 280 (latency 4095, MIN_LATENCY 0): p0 hist ...``
   * - term on lane 0 only
     - fails
     - fails
     - ``event from a filtered record pc=d1088f89ab1b of hart 0 on lane 1
       sampled at edge 312 (latency 4095, MIN_LATENCY 0): p0 lat ...``
   * - lane 1 needs room also when lane 0 is filtered (``mps_bank_arbiter.sv``)
     - passes
     - fails
     - ``event from a dropped record pc=a637f1ddb3eb of hart 1 on lane 1
       sampled at edge 11905 (latency 1467, MIN_LATENCY 0): p0 hist ...``
   * - ``RECORDS_FILTERED`` counted one edge late
     - passes
     - fails
     - ``MIN_LATENCY 0: RECORDS_FILTERED reads 18 in traffic, the model 19 to
       19 (request at edge 475)``
   * - latency bit 0 cleared in the reservoir word
     - passes
     - fails
     - ``MIN_LATENCY 0: hart 0 slot 0 holds bff6b79b452e3369
       000003eee8499393, the model bff7b79b452e3369 000003eee8499393``
   * - the two lanes' harts swapped after the filter
     - fails
     - fails
     - ``MIN_LATENCY 0: RES_SEEN_0 reads 24, the model 54``
   * - ``evt_wait`` one higher
     - passes
     - fails
     - ``event launched 4 edges after its record's sample with evt_wait 1:
       p0 hist pc=b79b452e3369 ...``

The two mute faults of the mute bench's record pass this bench, which mutes
no hart. A copy of the routed netlist with lane 1's hart taken from
``rec0_hart`` failed the netlist step of ``make saturated-latency`` with
``MIN_LATENCY 0: RES_SEEN_0 reads 42, the model 54``.

Not run
-------

The sign-off's ``gatesim`` was not run. The saturated-latency targets run the
netlist without delays. The crowded setting is the only one with record
drops, and the reservoir model there keeps the slots' records but not their
places. The events of the cluster test are checked against the model, but
with the hot table's queue full the hot table is checked by its invariants
alone.
