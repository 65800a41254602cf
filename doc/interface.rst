Oleander-MPS interface specification
====================================

Oleander-MPS samples and counts the retired loads of a four-core cluster.
Each core drives one partition (``mps_partition``) with two load records a
cycle. The partition filters the records, keeps a reservoir sample for each of
the core's two harts, and counts every qualifying record in a histogram table
and a latency table. A table entry whose count reaches its threshold sends a
hot-entry event. The cluster top (``mps_cluster``) merges the four event
streams onto the trace fabric port, keeps the events in a shared hot table,
ages that table by halving, and spills hot entries to memory through the mesh
stop. This document gives what is seen at the ports and registers, fully
enough to verify the design from it.

All widths are in bits. Counters wrap unless said otherwise, and "saturate"
means that a value stops at its largest code.

Products
~~~~~~~~

``NUM_BANKS`` is the number of banks per table. The design is built as two
products that differ only in it and in the part number that ``CL_ID`` reads.
It is fixed when the design is built (by the macro ``MPS_NUM_BANKS``, which
gives 4 when it is not defined), and no port or register changes it. Every
rule in this document holds for both products, with the values below where a
rule depends on ``NUM_BANKS``.

.. list-table::
   :header-rows: 1

   * - Product
     - ``NUM_BANKS``
     - Entries a partition (histogram, latency)
     - SRAMs a partition
     - SRAMs in the cluster
     - Part number (``CL_ID`` bits 31:8)
   * - four-bank (releases 1.0 to 3.1)
     - 4
     - 512, 256
     - 9
     - 39
     - 0x4d5053 ("MPS")
   * - eight-bank (release 4.0)
     - 8
     - 1,024, 512
     - 17
     - 71
     - 0x4d5038 ("MP8")


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Level
     - Description
   * - ``core_clk``
     - both
     - Core clock, 850 MHz (period 1.1765 ns) in functional mode, or
       1.0 GHz (1.000 ns) in the 1.0 GHz grade of release 3.0, and 100 MHz in
       scan shift.
   * - ``axi_clk``
     - top
     - AXI4-Lite clock, 425 MHz (500 MHz in the 1.0 GHz grade). It is
       divided by two from ``core_clk`` outside the cluster, and each of its
       rising edges coincides with a rising edge of ``core_clk``. The skew
       between the two clock ports must stay within 20 ps (see Clock skew at
       the ports).
   * - ``core_rst_n``
     - top: asynchronous, active low; partition: synchronous, active low
     - Resets the core domain. At the top it is synchronized to ``core_clk``
       and sent to each partition through a register.
   * - ``axi_rst_n``
     - top, asynchronous, active low
     - Resets the AXI domain. It is synchronized to ``axi_clk``.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

``core_rst_n`` must be held low for at least 8 ``core_clk`` cycles and
``axi_rst_n`` for at least 4 ``axi_clk`` cycles (8 ``core_clk`` cycles), with
the clocks running. Every register behind each reset is cleared within that
time: the top's synchronizer takes 2 cycles, the distribution register 1 and
the partition's input register 1, and every logic register is reset in the
cycle after the synchronized reset reaches it. A pulse shorter than the
minimum is not supported.

A reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core-domain reset clears the partitions, their tables and reservoirs, the
event merge, the hot table, the spill engine, every core-domain register to its
reset value, and every counter. The spill link's credit count becomes 0 and
``spill_link_reset`` is asserted until the synchronized reset is released. In
the AXI domain, every transfer that was accepted and not yet answered is
answered with SLVERR, and ``axi_awready``, ``axi_wready`` and ``axi_arready``
stay low until the core domain has left reset.

An AXI-domain reset clears the AXI slave only. Core-domain state, including
the tables and registers, is unchanged. A response that the core domain gives
to a request accepted before the AXI-domain reset is discarded, because each
request carries an epoch bit that changes at every AXI-domain reset. After the
reset the slave accepts new transfers as soon as its ready outputs rise.

While either domain is in reset, ``axi_awready``, ``axi_wready`` and
``axi_arready`` are low. Records that arrive while a partition is in reset or
initializing its tables are ignored and are not counted by any counter.

Initialization
~~~~~~~~~~~~~~

After a core-domain reset, each partition clears its table entries and the
valid bits of its reservoir slots, and the top clears its hot table. A
partition is ready after 256 ``core_clk`` cycles (``STATUS.init_busy`` reads 0)
and the top after 256 cycles (``CL_STATUS.init_busy`` reads 0). The same
initialization runs after a memory BIST run ends.

Clock skew at the ports
~~~~~~~~~~~~~~~~~~~~~~~

Register data passes between ``axi_clk`` and ``core_clk`` on coincident edges
without synchronizers. The clock controller that drives both ports must keep
their rising edges within 20 ps of each other at the cluster's pins. The
constraints add these 20 ps to the setup and hold uncertainty between the two
clocks in both directions.


Top-level ports (``mps_cluster``)
---------------------------------

Records, south edge
~~~~~~~~~~~~~~~~~~~

Each core ``N`` (0 to 3) has two record lanes ``L`` (0 and 1), named
``coreN_recL_*``. A lane is valid-only and carries at most one record a cycle.
The record ports go straight to the partition's input registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``coreN_recL_valid``
     - 1
     - A record is present in this cycle.
   * - ``coreN_recL_pc``
     - 48
     - Program counter of the load.
   * - ``coreN_recL_addr``
     - 48
     - Data address. The page is ``addr[47:12]``.
   * - ``coreN_recL_level``
     - 3
     - Level that served the miss (0 to 7).
   * - ``coreN_recL_latency``
     - 12
     - Load latency in core cycles.
   * - ``coreN_recL_hart``
     - 1
     - Hart of the core that retired the load.

Event stream, north edge
~~~~~~~~~~~~~~~~~~~~~~~~

The event stream is valid-only, at most one event a cycle, driven from
registers. At the top only ``evt_valid`` is reset.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``evt_valid``
     - 1
     - An event is present.
   * - ``evt_partition``
     - 2
     - Partition (core) that sent the event.
   * - ``evt_table``
     - 1
     - 0 for the histogram table, 1 for the latency table.
   * - ``evt_pc``
     - 48
     - PC of the entry.
   * - ``evt_page``
     - 36
     - Page of a histogram entry; 0 for a latency entry.
   * - ``evt_count``
     - 10
     - The entry's total count when it crossed its threshold.
   * - ``evt_detail``
     - 48
     - Histogram: ``{28'd0, latency_sum[19:0]}``. Latency: the six bucket
       counts ``{b5, b4, b3, b2, b1, b0}``, 8 bits each.
   * - ``evt_wait``
     - 5
     - Cycles that the event waited beyond the minimum path, in the partition
       and in the merge together. Saturates at 31.

Spill link, north edge
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``spill_valid``
     - out
     - 1
     - A beat is present.
   * - ``spill_data``
     - out
     - 256
     - Beat data: two hot-table entries, the lower in ``[127:0]``.
   * - ``spill_last``
     - out
     - 1
     - Second beat of a 64-byte write.
   * - ``spill_addr``
     - out
     - 42
     - Line address (byte address bits 47:6) of the write, the same on both
       beats.
   * - ``spill_link_reset``
     - out
     - 1
     - High while the core domain is in reset.
   * - ``spill_credit``
     - in
     - 1
     - One credit returned in each cycle in which it is high.

AXI4-Lite, west edge
~~~~~~~~~~~~~~~~~~~~

The slave is clocked by ``axi_clk`` and reset by ``axi_rst_n``. The address is
16 bits and the data 32 bits. The ports are ``axi_awvalid``, ``axi_awready``,
``axi_awaddr[15:0]``, ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``,
``axi_wstrb[3:0]``, ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``,
``axi_arvalid``, ``axi_arready``, ``axi_araddr[15:0]``, ``axi_rvalid``,
``axi_rready``, ``axi_rdata[31:0]`` and ``axi_rresp[1:0]``. Protection bits are
not used and have no ports.

Clocks, resets and test, west edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``core_clk``, ``axi_clk``
     - in
     - 1
     - Clocks.
   * - ``core_rst_n``, ``axi_rst_n``
     - in
     - 1
     - Asynchronous resets, active low.
   * - ``test_mode``
     - in
     - 1
     - Test mode. The AXI domain is then clocked by ``core_clk`` and both
       reset synchronizers are bypassed by their raw inputs.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable; also the test enable of every clock gate.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36
     - Scan chains: bits 8p to 8p+7 belong to partition p, bits 32 to 35 to
       the top. ``scan_out`` is tied low in the RTL.
   * - ``mbist_start``
     - in
     - 1
     - A rising edge starts memory BIST of every SRAM of the cluster.
   * - ``mbist_done``
     - out
     - 1
     - High once every BIST controller has finished. Falls at the second
       edge after the edge that samples the next start.
   * - ``mbist_fail``
     - out
     - 1
     - High with ``mbist_done`` if any SRAM failed.


Partition ports (``mps_partition``)
-----------------------------------

Every partition port is on ``core_clk``. The record ports ``rec0_*`` and
``rec1_*`` have the fields of the top's ``coreN_recL_*`` ports and lie on the
south edge. All other ports lie on the north edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Clock.
   * - ``core_rst_n``
     - in
     - 1
     - Synchronous reset, active low, registered once inside the partition.
   * - ``evt_valid``, ``evt_ready``
     - out, in
     - 1
     - Event handshake; an event moves in a cycle with both high.
   * - ``evt_table``, ``evt_pc``, ``evt_page``, ``evt_count``, ``evt_detail``
     - out
     - 1, 48, 36, 10, 48
     - As at the top.
   * - ``evt_wait``
     - out
     - 5
     - Cycles waited beyond the minimum in the partition, saturating at 31.
   * - ``cfg_valid``
     - in
     - 1
     - A register request. The top sends a new request only after the
       response to the previous one.
   * - ``cfg_write``
     - in
     - 1
     - 1 for a write.
   * - ``cfg_addr``
     - in
     - 10
     - Word address (byte offset bits 11:2).
   * - ``cfg_wdata``
     - in
     - 32
     - Write data.
   * - ``cfg_resp_valid``
     - out
     - 1
     - One-cycle pulse that answers a request, read or write.
   * - ``cfg_rdata``
     - out
     - 32
     - Read data, valid with ``cfg_resp_valid``; 0 for a write.
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - As at the top.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - Scan chains; ``scan_out`` is tied low in the RTL.
   * - ``mbist_start``, ``mbist_done``, ``mbist_fail``
     - in, out, out
     - 1
     - As at the top, for the partition's own SRAMs, but without the top's
       registers on ``mbist_start`` and ``mbist_done`` and on the reset.
       ``mbist_done`` rises at the 2,562nd edge after the edge that first
       samples ``mbist_start`` high and falls at the edge that samples the
       next start. A start first sampled at the second edge after the edge
       that first samples ``core_rst_n`` high, or later, starts a run, and an
       earlier one is ignored.


Record processing in a partition
--------------------------------

Filter
~~~~~~

A valid record is counted in ``RECORDS_OFFERED`` when the partition is out of
reset and initialized. The first record counted is the one sampled at the
edge at which ``STATUS.init_busy`` falls. It qualifies when ``CTRL.enable`` is 1, its hart is
not muted (``CTRL.mute``, bit 3 for hart 0 and bit 4 for hart 1),
``LEVEL_MASK[level]`` is 1, ``latency >= MIN_LATENCY`` and its latency is not
all ones (4,095, the core's saturated count, filtered from release 2.1 on
whatever ``MIN_LATENCY`` holds). A record that does not qualify is
counted in ``RECORDS_FILTERED`` and has no other effect: it reaches neither
the reservoir nor the tables, and makes no event. Every qualifying record is
offered to the reservoir of its hart and to both tables.

The mute bits are new in release 1.1. They reset to 0, so ``CTRL`` still
resets to 0x1. Release 1.0 ignored bits 31:3 on a write, so software written
for it sees no difference only if it writes 0 to bits 4:3. Software that
writes ones there mutes harts, and a routine that writes ``CTRL`` whole clears
mute bits that other software set.

Like the other filter registers, the mute bits are read when a record is
filtered, one cycle after it is sampled at the south edge. A write takes
effect on the edge that raises ``cfg_resp_valid`` for it. Records sampled on
that edge or later see the new value, and records sampled earlier complete as
before.

Keys and hashes
~~~~~~~~~~~~~~~

``page = addr[47:12]``. The histogram key is ``{pc, page}`` and the latency
key is ``pc``. Let ``fold(x)`` be the XOR of the 16-bit slices of ``x``, the
last one padded with zeros at the top.

.. list-table::
   :header-rows: 1

   * - Value
     - Definition
   * - ``hist_hash[15:0]``
     - ``pc[15:0] ^ pc[31:16] ^ pc[47:32] ^ {page[7:0], page[15:8]} ^
       page[31:16] ^ {12'd0, page[35:32]}``
   * - ``hist_bank``
     - ``hist_hash[2:0] % NUM_BANKS``
   * - ``hist_index[6:0]``
     - ``hist_hash[9:3]``
   * - ``hist_tag[11:0]``
     - ``pc[11:0] ^ pc[23:12] ^ pc[35:24] ^ pc[47:36] ^ page[11:0] ^
       page[23:12] ^ page[35:24]``
   * - ``lat_hash[15:0]``
     - ``pc[15:0] ^ pc[31:16] ^ pc[47:32]``
   * - ``lat_bank``
     - ``lat_hash[2:0] % NUM_BANKS``
   * - ``lat_index[5:0]``
     - ``lat_hash[8:3]``
   * - ``lat_tag[15:0]``
     - ``{pc[7:0], pc[15:8]} ^ pc[31:16] ^ {pc[39:32], pc[47:40]}``

The bank of each table is taken from the low bits of its hash as follows.
The index bits are the same in both products.

.. list-table::
   :header-rows: 1

   * - ``NUM_BANKS``
     - ``hist_bank``
     - ``lat_bank``
   * - 4
     - ``hist_hash[1:0]``
     - ``lat_hash[1:0]``
   * - 8
     - ``hist_hash[2:0]``
     - ``lat_hash[2:0]``

With four banks, bit 2 of either hash has no part in an entry's place, so two
keys that differ only there use the same entry and are told apart by the tag
alone.

Operations
~~~~~~~~~~

Each qualifying record makes one operation in each table. A histogram
operation carries the tag, a count increment for the slot ``min(level, 3)``
and the latency to add. A latency operation carries the tag and a count
increment for the record's latency bucket.

.. list-table::
   :header-rows: 1

   * - Bucket
     - Latency (cycles)
   * - b0
     - below 32
   * - b1
     - 32 to 63
   * - b2
     - 64 to 127
   * - b3
     - 128 to 255
   * - b4
     - 256 to 511
   * - b5
     - 512 and above

When both lanes of one cycle qualify and have the same key in a table, their
two operations in that table are combined into one, which carries both
increments and both latencies. The combination is per table: two records with
the same PC and different pages combine in the latency table only.

Admission
~~~~~~~~~

Each bank has a conflict queue of 4 operations. In each cycle a bank starts
one operation: the head of its queue, or, when the queue is empty, the first
operation that arrives in that cycle. An arriving operation that is not
started joins the queue. A record is admitted only if both of its operations
fit, counting the claims of lane 0 before those of lane 1 in the same cycle:
lane 0 is decided first, and lane 1 then sees lane 0's operations if lane 0
was admitted. An operation that combines with an admitted operation of lane 0
needs no room. If lane 0 is not admitted, lane 1 is decided alone and its
operations are not combined.

For a bank with ``q`` queued operations at the start of the cycle and ``n``
operations admitted to it in the cycle, the queue holds
``q + n - 1`` operations at the end of the cycle when ``q + n > 0``. An
operation fits if this stays at most 4.

An admitted record is counted in ``RECORDS_PROCESSED``. A record that is not
admitted makes no operation in either table, is counted once in
``RECORDS_DROPPED``, and is still offered to its reservoir.

Operations of one bank are started in the order in which they were admitted,
lane 0 before lane 1 in one cycle. The direct path is used only when the
queue is empty at the start of the cycle. Because a bank starts one operation
every cycle, lane 0's record always fits, and only records of lane 1 are ever
dropped. A combined operation is one operation at the threshold compare, so
its event can carry a count one above the threshold. A core-domain reset
discards queued operations and the one being modified, without its write.

Table entries
~~~~~~~~~~~~~

Each histogram bank holds 128 entries and each latency bank 64, so a
partition holds ``128 * NUM_BANKS`` histogram entries and ``64 * NUM_BANKS``
latency entries. Every entry is 0 after initialization.

.. list-table::
   :header-rows: 1

   * - Histogram entry bits
     - Field
   * - 63:52
     - tag
   * - 51:44
     - count of level 3 and above (c3)
   * - 43:36
     - count of level 2 (c2)
   * - 35:28
     - count of level 1 (c1)
   * - 27:20
     - count of level 0 (c0)
   * - 19:0
     - latency sum

.. list-table::
   :header-rows: 1

   * - Latency entry bits
     - Field
   * - 63:48
     - tag
   * - 47:0
     - bucket counts ``{b5, b4, b3, b2, b1, b0}``, 8 bits each

Read-modify-write
~~~~~~~~~~~~~~~~~

An operation on an entry does the following, in one step, in the order in
which the bank starts operations:

1. If the entry's tag equals the operation's tag, each count is increased by
   its increment and saturates at 255, and the latency sum is increased by
   the operation's latencies and saturates at 1,048,575. Otherwise the entry
   is replaced: its tag becomes the operation's tag and its counts and sum
   become the operation's increments and latencies.
2. The total is the sum of the entry's counts (c0 to c3, or b0 to b5). If the
   table's threshold register is not 0 and the total is at least the
   threshold, the entry has crossed its threshold: an event is made with
   ``evt_count`` equal to the total and ``evt_detail`` from the updated entry,
   and the entry is written with its tag and all counts and the sum set to 0.
   The event carries the PC (and page) of the record whose operation crossed
   the threshold, also when other keys with the same entry and tag were
   counted in it.
3. Otherwise the updated entry is written.

Back-to-back operations on one entry, and operations two or three cycles
apart, see every earlier operation's result; the bank never stalls for them.
The entry is written at the edge that ends its modify cycle, so only the
operation in the next cycle needs the forwarded entry. Its select is
registered and compares the starting operation's address with the address
being modified. The initialization sweep clears the entries in ascending
index order, and no operation starts before the cycle after the last sweep
write.

Events in the partition
~~~~~~~~~~~~~~~~~~~~~~~

Each bank holds one event at a time, so the partition has ``2 * NUM_BANKS``
event slots (8 or 16). An event made while its bank still holds an event is
dropped and counted in ``EVENTS_DROPPED``; the entry is still cleared. An
arbiter passes one held event a cycle to the partition's event output,
round-robin over the slots: the histogram banks 0 to ``NUM_BANKS``-1 and then
the latency banks in the same order. The output register holds an event until
``evt_ready``. ``EVENTS_SENT`` counts events that leave the partition.

``evt_wait`` counts the cycles that the record's operation waited in its
conflict queue (its position in the queue, which is exact because a bank
never stalls) and that the event waited in its bank and at the output. It
keeps counting while ``evt_valid`` waits for ``evt_ready``, so the top takes
it at the transfer; the other event fields stay stable. A bank's slot frees at
the edge that passes its event to the output, so an event made in that cycle
is kept. ``evt_count`` saturates at 1,023, while the threshold compare uses
the full total. Event data fields are not reset; ``evt_valid`` and
``evt_wait`` are.

Latency
~~~~~~~

Count the ``core_clk`` rising edge that samples a record at the cluster's
record ports as edge 1. Without bank conflicts and with no other events
waiting, the event that the record makes is launched on the cluster's
``evt_*`` ports by edge 7, and is present on them during the cycle that
follows. Events of one cycle's records leave one a cycle: the four events of
two records that cross both thresholds leave at edges 7, 8, 9 and 10. The
bound is edge 10 without bank conflicts and without contention in the merge.
The edges are the same in both products. Software subtracts the fixed offset
of 7 cycles and ``evt_wait``.

Reservoir
~~~~~~~~~

Each hart ``h`` has a sampler that keeps 64 records, in one 256x64 SRAM shared
by both harts. Word ``h*128 + slot*2`` of the SRAM holds
``{valid, level[2:0], latency[11:0], pc[47:0]}`` and the next word holds
``{16'd0, addr[47:0]}``.

A qualifying record is offered to its hart's sampler unless the sampler is
frozen (``CTRL.freeze`` bit ``h``), another record was already offered to a
sampler in the same cycle (lane 0 has priority), or the write queue lacks two
free words for it and for each record still being decided. A record that is
not offered is counted in ``RES_SKIPPED_h`` and leaves the sampler unchanged.
``CTRL.freeze`` is read one cycle after the filter registers, so a write's
freeze bits already apply to records sampled one edge before it takes
effect.

An offered record of hart ``h`` is handled as follows, with ``n`` the hart's
count of offered records before it (``RES_SEEN_h``, 24 bits, saturating):

1. The hart's 32-bit LFSR steps once: ``lsb = s[0]; s = s >> 1; if (lsb) s ^=
   32'h80200003``.
2. If ``n < 64``, the record is written to slot ``n``. Otherwise
   ``r = (s[23:0] * (n + 1)) >> 24``, and the record is written to slot ``r``
   if ``r < 64``; else it is not written.
3. ``RES_SEEN_h`` increases by 1.

The LFSRs are ``32'h00000001`` (hart 0) and ``32'hfffffffe`` (hart 1) after
reset. A write of ``RES_SEED`` loads hart 0's LFSR with the value (or 1 if the
value is 0) and hart 1's with its inverse (or 1 if that is 0).

Reservoir readout
~~~~~~~~~~~~~~~~~

A read of partition offset ``0x800 + 8*w + 4*k`` returns bits ``[32k+31:32k]``
of SRAM word ``w`` (0 to 255). A readout that meets a record's write on the
same word returns either the old or the new word; the order is free. To read
consistent records, software sets ``CTRL.freeze`` for the hart, waits for
``STATUS.drained`` of that hart, reads, and clears ``CTRL.freeze``, each time
by a read, modify and write of ``CTRL`` that keeps its other bits. While the
freeze bit is set, the hart's qualifying records are counted as skipped.
Writes to the readout window are ignored and answered normally.


Partition registers
-------------------

Offsets are bytes from the partition's window. A read of an offset that is not
listed returns 0. A write to a counter clears it, whatever the data.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - CTRL
     - RW
     - 0x1
     - bit 0 enable; bit 1 freeze hart 0; bit 2 freeze hart 1; bit 3 mute
       hart 0 and bit 4 mute hart 1 (release 1.1; 0 in release 1.0). Bits
       31:5 read 0 and must be written with 0.
   * - 0x004
     - STATUS
     - RO
     -
     - bit 0 init_busy; bit 1 hart 0 drained; bit 2 hart 1 drained. A hart is
       drained when it is frozen and none of its records is being decided or
       waits in the write queue. ``init_busy`` is set by the initialization,
       not by the BIST run before it.
   * - 0x008
     - LEVEL_MASK
     - RW
     - 0xff
     - bits 7:0, one per level
   * - 0x00c
     - MIN_LATENCY
     - RW
     - 0x0
     - bits 11:0
   * - 0x010
     - HIST_THRESHOLD
     - RW
     - 0x40
     - bits 9:0; 0 disables histogram events
   * - 0x014
     - LAT_THRESHOLD
     - RW
     - 0x40
     - bits 9:0; 0 disables latency events
   * - 0x018
     - RES_SEED
     - WO
     -
     - loads the reservoir LFSRs; reads 0
   * - 0x020
     - RECORDS_OFFERED
     - counter
     - 0
     -
   * - 0x024
     - RECORDS_FILTERED
     - counter
     - 0
     -
   * - 0x028
     - RECORDS_PROCESSED
     - counter
     - 0
     -
   * - 0x02c
     - RECORDS_DROPPED
     - counter
     - 0
     -
   * - 0x030
     - EVENTS_SENT
     - counter
     - 0
     -
   * - 0x034
     - EVENTS_DROPPED
     - counter
     - 0
     -
   * - 0x038
     - RES_SKIPPED_0
     - counter
     - 0
     -
   * - 0x03c
     - RES_SKIPPED_1
     - counter
     - 0
     -
   * - 0x040
     - RES_SEEN_0
     - RO
     - 0
     - 24 bits
   * - 0x044
     - RES_SEEN_1
     - RO
     - 0
     - 24 bits
   * - 0x800 to 0xffc
     - reservoir
     - RO
     -
     - readout window

``RECORDS_OFFERED``, ``RECORDS_FILTERED``, ``RECORDS_PROCESSED``,
``RECORDS_DROPPED`` and the skip counters update together, three cycles after
the record is sampled, so ``RECORDS_OFFERED`` equals ``RECORDS_FILTERED +
RECORDS_PROCESSED + RECORDS_DROPPED`` in every cycle apart from clears.
``EVENTS_SENT`` and ``EVENTS_DROPPED`` follow one cycle later. In the
partition a clearing write keeps the increment of the same cycle. Writes to
read-only registers are ignored. ``STATUS.drained`` is 0 while its hart is
not frozen. The filter registers are read when a record is filtered and the
thresholds when its operation modifies the entry.

``cfg_resp_valid`` follows ``cfg_valid`` by 2 cycles for a register and by 3
for a reservoir readout. A readout during an initialization is answered
after it ends, and one during a BIST run as the run ends, before the
initialization that follows.

The reservoir's single port serves the initialization sweep first, then a
readout, then queued writes, so a readout returns the word as it was before
any write still queued for it. A record is offered at the third edge after it
is sampled and decided two edges later; it is offered only if the queued
words plus two for each record being decided are at most 6. Lane 1 is
offered only when lane 0 is not a candidate; when the room test fails, the
candidate is skipped. A ``RES_SEED`` write in the same cycle as an offer wins,
and the offered record takes its step from the old state.

After a BIST run the tables and reservoir words are cleared, ``RES_SEEN`` and
the LFSRs return to their reset values, and configuration and counters keep
their values. Operations queued or in flight when BIST starts are discarded,
though they were counted; events already held are delivered.
``STATUS.init_busy`` falls 257 edges after ``core_rst_n`` rises at the
partition's port.


Cluster top
-----------

Event merge
~~~~~~~~~~~

The top takes each partition's events into a two-entry buffer beside the
partition's north pins. ``evt_ready`` to a partition is high while its buffer
has a free entry at the start of the cycle. An arbiter passes one buffered
event a cycle to the ``evt_*`` output register, round-robin over partitions 0
to 3. The top adds ``evt_partition`` and adds its own waiting cycles to
``evt_wait``. Every merged event is also offered to the hot-table queue (8
events); an event that finds it full is counted in ``HOT_DROPPED`` and is still
sent on ``evt_*``. ``EVENTS_MERGED`` counts events sent on ``evt_*``.

Hot table
~~~~~~~~~

The hot table has 512 entries in two 256x128 SRAMs. For an event the top
computes ``hot_hash[15:0] = pc[15:0] ^ pc[31:16] ^ pc[47:32] ^ page[15:0] ^
page[31:16] ^ {12'd0, page[35:32]} ^ {13'd0, table, partition}``. The entry is
in SRAM ``hot_hash[0]`` at index ``hot_hash[8:1]``.

.. list-table::
   :header-rows: 1

   * - Hot entry bits
     - Field
   * - 127
     - valid
   * - 126
     - table
   * - 125:124
     - partition
   * - 123:76
     - pc
   * - 75:40
     - page
   * - 39:20
     - count, saturating
   * - 19:0
     - sum, saturating

The sum added by an event is ``evt_detail[19:0]`` for a histogram event and
bucket b5 (``evt_detail[47:40]``) for a latency event. An event updates its
entry as follows:

1. A valid entry with the event's partition, table, pc and page gets the
   event's count and sum added.
2. An entry that is not valid takes the event's key, count and sum.
3. A valid entry with another key is replaced by the event if its count is
   below the event's count. Otherwise the event is counted in
   ``HOT_CONFLICTS`` and leaves the table unchanged.

Events update the table in the order in which they were merged. Every
read-modify-write of an entry ends before any other operation reads that
entry, so no update is lost.

An event is offered to the hot-table queue in the cycle in which it is on
``evt_*``. It is counted in ``HOT_DROPPED`` if 8 events are queued at the start
of that cycle, also when one of them leaves the queue in the same cycle. The
oldest queued event leaves the queue and starts its read-modify-write in the
first cycle in which it is queued at the start of the cycle and its SRAM has
started no operation in the two cycles before. At most one event starts in a
cycle, in merge order, so an event waits for its own SRAM even while the other
SRAM is idle. An event that finds the queue empty and its SRAM idle starts in
the cycle after it is on ``evt_*``, unless a sweep step starts on that SRAM in
the cycle in which the event is on ``evt_*``. Each SRAM starts one operation every three
cycles at most, so the hot table takes at most two events every three cycles,
and one every three cycles when they all fall in one SRAM.

Aging sweep and spill
~~~~~~~~~~~~~~~~~~~~~

A sweep starts when ``CL_CTRL.sweep`` is written with 1, or every
``AGE_INTERVAL`` cycles when that register is not 0, and a sweep that is due
while one runs starts when it ends. The sweep visits index 0 to 255, and at
each index both SRAMs, SRAM 0 first. For each valid entry:

1. If ``CL_CTRL.spill_enable`` is 1 and the count is at least
   ``SPILL_THRESHOLD``, the entry as read, before halving, is copied to the
   staging buffer.
2. The count and the sum are halved (shifted right by one). An entry whose
   count becomes 0 is written as all zeros (not valid).

Sweep steps and event updates share the SRAM ports. When both wait, they take
turns. A sweep step and an event on one entry are applied one after the
other, in either order. The sweep waits before reading an index while the
staging buffer lacks room for two entries; event updates go on meanwhile.

Copied entries are packed four to a batch, in sweep order. A batch is one
64-byte write: beat 0 carries entries 0 and 1 and beat 1 entries 2 and 3,
with ``spill_last`` high on beat 1. At the end of a sweep an incomplete batch
is filled with all-zero entries and sent. A sweep that copies no entry sends
no batch. The staging buffer holds 32 batches.

A batch is sent when the credit count is above 0. It takes one credit, and its
two beats go out in two consecutive cycles. Batches go to
``spill_addr = SPILL_BASE + SPILL_WRPTR``; ``SPILL_WRPTR`` then increases by
one and wraps to 0 at ``SPILL_LINES`` (0 means 65,536 lines).

Credits
~~~~~~~

The credit count is 0 after reset and increases by one for each cycle in
which ``spill_credit`` is high, up to 15; ``spill_credit`` is registered once
before it is counted. A credit that arrives at 15 while no batch takes a
credit in the same cycle sets ``CL_STATUS.credit_overflow``, which wins over a
write that clears it in the same cycle. While ``spill_link_reset`` is high the
mesh stop drops any partial write; after it falls the mesh stop returns all
its credits. ``spill_valid`` is low whenever ``spill_link_reset`` is high, and
the credit count is held at 0 and ``spill_credit`` ignored until the cycle
after ``spill_link_reset`` falls. The first write after a reset goes to
``SPILL_BASE``. ``spill_link_reset`` follows the synchronized core-domain reset
one cycle later at both edges.

A batch takes its credit when the read of its first beat starts.
``SPILL_WRPTR`` advances with the second beat. It wraps to 0 when the
incremented value equals ``SPILL_LINES``, so a pointer already past
``SPILL_LINES`` runs on to 65,535 and then wraps. Writing ``SPILL_BASE`` or
``SPILL_LINES`` leaves ``SPILL_WRPTR`` unchanged, and ``spill_addr`` is
computed modulo 2\ :sup:`42`. ``evt_*`` and ``spill_data`` fields hold their
last value while their valid is low, apart from the edge at which
``spill_link_reset`` rises.

Details of the sweep:

- A write of ``AGE_INTERVAL`` loads its countdown, so the first periodic sweep
  starts that many cycles later. Sweeps that fall due while one runs, and
  writes of ``CL_CTRL.sweep``, merge into one pending sweep.
- ``CL_STATUS.sweep_busy`` falls and ``SWEEPS`` counts at the last write-back of
  a sweep; the padded last batch may be sent after that.
- The sweep also waits for staging room while ``spill_enable`` is 0.
- Events that arrive while the hot table initializes wait in the queue or are
  counted in ``HOT_DROPPED``. The initialization's writes are not operations
  in the queue's rule: the oldest queued event can start in the cycle after
  the last of them.
- A sweep step also starts an operation on its SRAM. A step on SRAM 1 waits
  only for SRAM 1 to be idle. A step on SRAM 0 also waits until the previous
  step's read-modify-write has ended and for staging room. When the oldest
  event and a step wait for the same idle SRAM, the one that lost the previous
  such contest starts; after a core-domain reset the event wins the first
  contest. The cycle in which a sweep starts after it is requested, and the
  cycles in which a step on SRAM 0 waits for staging room, are free, so an
  event offered while a sweep runs, or after it until the queue is next empty,
  can be kept or dropped wherever these choices allow both.


Cluster registers
-----------------

AXI byte address ``0x0000`` to ``0x0fff`` holds the cluster registers, and
``0x1000 * (p + 1)`` to ``0x1000 * (p + 1) + 0xfff`` partition ``p``'s
registers, for ``p`` from 0 to 3. Other addresses answer DECERR. A write
whose ``axi_wstrb`` is not ``4'b1111`` is ignored and answered SLVERR.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - CL_ID
     - RO
     - see below
     - bits 31:8 part number; bits 7:4 base revision; bits 3:0 metal revision
   * - 0x004
     - CL_CTRL
     - RW
     - 0x0
     - bit 0 spill_enable; bit 1 sweep (write 1 to start a sweep; reads 0)
   * - 0x008
     - CL_STATUS
     - RO, bit 2 W1C
     -
     - bit 0 sweep_busy; bit 1 init_busy; bit 2 credit_overflow; bit 3
       sweep waiting for staging room. ``init_busy`` is set by the
       initialization, not by the BIST run before it.
   * - 0x00c
     - AGE_INTERVAL
     - RW
     - 0x0
     - cycles between sweep starts, 32 bits; 0 stops periodic sweeps
   * - 0x010
     - SPILL_THRESHOLD
     - RW
     - 0x1
     - bits 19:0
   * - 0x014
     - SPILL_BASE_LO
     - RW
     - 0x0
     - line address bits 31:0
   * - 0x018
     - SPILL_BASE_HI
     - RW
     - 0x0
     - line address bits 41:32 in bits 9:0
   * - 0x01c
     - SPILL_LINES
     - RW
     - 0x0
     - bits 15:0
   * - 0x020
     - SPILL_WRPTR
     - RO
     - 0x0
     - bits 15:0
   * - 0x024
     - CREDITS
     - RO
     - 0x0
     - bits 3:0
   * - 0x040
     - EVENTS_MERGED
     - counter
     - 0
     -
   * - 0x044
     - HOT_DROPPED
     - counter
     - 0
     -
   * - 0x048
     - HOT_CONFLICTS
     - counter
     - 0
     -
   * - 0x04c
     - SPILL_BATCHES
     - counter
     - 0
     -
   * - 0x050
     - SWEEPS
     - counter
     - 0
     - sweeps completed

A write to a counter clears it; an increment in the same cycle as the
clearing write is lost. Writes to read-only or unlisted offsets answer OKAY
and change nothing. A read of an offset that is not listed returns 0 with
OKAY.

``CL_ID`` tells products and releases apart. The part number names the
product (see Products). The base revision is raised when the base layers
change and the metal revision when a change is made in metal alone.

.. list-table::
   :header-rows: 1

   * - Release
     - ``CL_ID``
     - Change
   * - 1.0
     - 0x4d505301
     - first release
   * - 1.1
     - 0x4d505301
     - hart mute (``CTRL`` bits 4:3); reads as release 1.0
   * - 2.0
     - 0x4d505320
     - base revision 2: hart mute, spare cells, the revision field
   * - 2.1
     - 0x4d505321
     - metal revision 1: records of latency 4,095 filtered
   * - 3.0
     - 0x4d505330
     - base revision 3: the filter of release 2.1 in the base layers
   * - 4.0
     - 0x4d503840
     - eight-bank product: part number "MP8", base revision 4
   * - 5.0
     - 0x4d505350, 0x4d503850
     - base revision 5 of both products: the top's BIST controller leaves
       reset with the partitions', and ``evt_wait`` counts to 31 in the
       partition

Releases 1.0 and 1.1 predate the field and read the same value, so software
cannot tell them apart by ``CL_ID``; bits 7:4 read 0 in both.


AXI4-Lite transfers
-------------------

The slave handles one transfer at a time. When a write (address and data) and
a read are both waiting, the write goes first. Each transfer is passed to the
core domain, which answers it; the slave then gives the response. The
response time is not fixed.

A transfer accepted by the slave is always answered, once: with the register's
response, or with SLVERR when a core-domain reset begins before the core
domain answers. A transfer of the old epoch is never answered after an
AXI-domain reset.

A write waits only when ``axi_awvalid`` and ``axi_wvalid`` are both high.
Each ready output is high for one cycle for each accepted transfer and low
while the slave is idle or busy. Address bits 1:0 are ignored. DECERR takes
precedence over a ``wstrb`` SLVERR; both are answered by the slave itself
and keep their code through a core-domain reset. Read data is 0 with an
error response. While ``axi_rvalid`` is low, ``axi_rdata`` holds the data of
the last read response, whatever the address inputs show and through a
core-domain reset. An AXI-domain reset sets it to 0.

The slave's ready outputs fall with the synchronized AXI-domain reset at
once, and stay low for at least two ``axi_clk`` cycles after ``axi_rst_n``
rises, because the release passes the two synchronizer stages. The AXI domain sees a core-domain reset through a register, so the
readies fall within two ``axi_clk`` edges of it; a transfer accepted in that
window is answered SLVERR.

The epoch is not cleared by the AXI-domain reset. During that reset the AXI
side's epoch loads the inverse of the epoch of the last request that the core
domain accepted, and only a core-domain reset clears the core side's copy.
The core side drops a response when its request falls or when a request of
the other epoch is raised, so a stale answer never blocks a new request.

A partition request (``cfg_valid``) is a one-cycle pulse. The top waits for
its response without a time-out.


Memory BIST
-----------

A rising edge on ``mbist_start`` (after reset) starts a March C- test of every
SRAM of the level, at speed, all SRAMs together. These are the
``2 * NUM_BANKS + 1`` SRAMs of each partition (one in each bank and the
reservoir) and the top's own three. ``mbist_done`` rises when all have
finished and ``mbist_fail`` is high with it if any read returned a wrong
value. While BIST runs, records are ignored and not counted. When it ends,
the tables, reservoir and hot table are initialized again as after reset.

Memory BIST is started only while the cluster is idle: no records, no sweep
and no spill, and no event on ``evt_*`` in the 32 cycles before, so that the
hot-table queue has drained. Events still queued when BIST starts may be
lost or may update the table after its initialization. A sweep that runs when BIST starts is dropped without padding,
the staging buffer is emptied, and the credit count and ``SPILL_WRPTR`` are
kept.

A run makes 2,560 cycles of reads and writes over 256 addresses (an SRAM
with fewer words skips the addresses above its size). ``mbist_done`` rises at
the 2,564th edge after the edge that samples the rising edge of
``mbist_start``: one edge sees the start, 2,560 make the reads and writes,
two finish the last compare and one loads the output register. A rising edge
of ``mbist_start`` during a run is ignored. A core-domain reset during a run
ends it.

The BIST controllers of the top and of the partitions leave a core-domain
reset together. With ``test_mode`` low, and counting as E1 the first edge
that samples ``core_rst_n`` high, a start first sampled at E5 or later starts
a run, and one first sampled at E1 to E4, or already high when reset ends, is
ignored by every controller.
