Protocol models
===============

Two Murphi models check the protocols of Oleander-MPS ahead of their RTL. The
first covers the messages of the credit-based spill link between the spill
engine and the mesh stop, reset included. The second covers one bank's
read-modify-write pipeline cycle by cycle, with its conflict queue, lane
admission, forwarding and initialization sweep. Both are written from the
interface specification at the smallest size at which requests collide. Every
fault that they show is also a testbench case.

.. list-table::
   :header-rows: 1

   * - Model
     - File
     - States
     - Run time (2 threads)
     - Result
   * - Spill link
     - ``model/spill_link.m``
     - 3,405
     - below 1 s
     - no error
   * - Bank pipeline
     - ``model/bank_rmw.m``
     - 336,756
     - about 90 s
     - no error


Running the models
------------------

``make model`` translates each model with rumur (Debian package ``rumur``),
compiles the verifier with ``cc -O2 -mcx16`` and runs it on two threads. The
translated C, the verifiers and their logs are placed in ``build/model``. The
target fails when a verifier reports a failed assertion or invariant, a
deadlock, a liveness property that cannot be reached from some state, or a
cover property that is never reached, and also when a run takes more than five
minutes. The cover properties make sure that the collisions each model is
written for do occur, so a model that stops reaching them fails instead of
passing. The models are run outside CI.

A field that holds no value is undefined rather than cleared. This keeps the
state count small, and the verifier reports any read of an undefined value as
an error, so the models also show that no idle register is ever used.


Spill link model
----------------

Contents
~~~~~~~~

The model has three parts: the spill engine, the mesh stop and the wires
between them. The engine stages batches, takes one credit for each batch and
sends it as a first beat and a last beat (``spill_last``). Its credit count is
0 after reset. ``spill_link_reset`` travels on the wires to the mesh stop as a
rise message and a fall message in order with the beats, and credits travel
back as a count. Each beat carries the batch's sequence number and the reset
epoch in which it was sent, which the checks use and the design does not.

Rules fire in any order, so every delay of the wires, the engine and the mesh
stop is covered, including any gap between the two beats of a write. A core
reset can begin at any point. The reset is released only after the mesh stop
has seen ``spill_link_reset`` and the last credit that it returned before has
arrived, which is what the minimum reset length has to guarantee (see
Decisions).

.. list-table::
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - Mesh stop slots (credits)
     - up to 15
     - 2
   * - Staging buffer
     - 32 batches
     - 2 batches
   * - Core resets in one run
     - any number
     - 2
   * - Batch identity
     - line address
     - sequence number modulo 4 and reset epoch

The mesh stop follows the contract below. A message that its state does not
expect is an error.

.. list-table::
   :header-rows: 1

   * - Mesh stop state
     - Message or event
     - Action
   * - running, no open write
     - first beat
     - opens a write in a free slot. No free slot is an overflow.
   * - running, open write
     - last beat
     - completes the write, which must belong to the same batch as its first
       beat
   * - running
     - ``spill_link_reset`` rises
     - drops the open write and stops returning credits
   * - in link reset
     - ``spill_link_reset`` falls
     - returns one credit for each free slot
   * - any
     - a held write is delivered
     - frees its slot and, outside link reset, returns its credit
   * - running, open write
     - first beat
     - error
   * - running, no open write
     - last beat
     - error
   * - in link reset
     - any beat, or a second rise
     - error

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - Kind
     - Checks
   * - credits within slots
     - invariant
     - The engine's credits, credits on the wire, first beats on the wire,
       the open write, held writes and credits that the mesh stop still owes
       add up to at most the number of slots.
   * - no credit lost
     - invariant
     - The same sum equals the number of slots whenever no reset is in
       progress.
   * - mesh stop overflow, unexpected messages
     - assertions
     - ownership of the slots and the message contract above
   * - write completed by a beat of another batch
     - assertion
     - A write is delivered whole or not at all.
   * - batches out of order
     - assertion
     - Batches are delivered in sequence within an epoch, and every epoch
       starts at its first batch.
   * - no partial write across link reset
     - invariant
     - The open write is dropped at the rise.
   * - engine gets a credit
     - liveness
     - From every state, with the mesh stop draining, a state can be reached
       in which the engine is out of reset and holds a credit.

The resets in one run are limited to two, because a further reset would
otherwise recover a stalled link and hide the stall from the liveness check.

Left out
~~~~~~~~

The model has no beat data, no line addresses and no ``SPILL_WRPTR``. The
aging sweep only stages batches. The credit counter's limit of 15 and
``CL_STATUS.credit_overflow`` are not modeled, because the model checks that
credits never exceed the slots. The exact cycle timing is left open, so the
two beats of a batch in consecutive cycles are one of the orders covered. The
AXI-domain reset does not touch the spill link and is not modeled.

Decisions
~~~~~~~~~

The model rests on the following rules, which the interface specification must
state.

1. ``spill_link_reset`` is driven from a register in the same stage as
   ``spill_valid``, and ``spill_valid`` is low in every cycle in which
   ``spill_link_reset`` is high. The mesh stop samples both through the same
   delay, so a beat launched before the rise reaches it before the rise.
2. The credit counter is held at 0 while ``spill_link_reset`` is high, and
   ``spill_credit`` is ignored then. The counter counts ``spill_credit`` from
   the first cycle after ``spill_link_reset`` falls, because both are released
   by the same edge.
3. At the rise the mesh stop drops the open write and stops returning credits.
   It still delivers the complete writes that it holds, in order and ahead of
   any write sent after the release. After the fall it returns one credit for
   each free slot at once and one for each held write when that write is
   delivered. It never returns a credit for a slot that still holds a write.
4. Every credit that the mesh stop returned before it saw the rise must reach
   ``spill_credit`` while the cluster is still in reset. The round trip of the
   link (``spill_link_reset`` to the mesh stop and ``spill_credit`` back) must
   therefore be shorter than the minimum core reset of 8 cycles.
5. The mesh stop has at most 15 slots, so the credit count never reaches its
   limit.
6. A batch whose first beat left before the reset is lost. The first write
   after a reset is a new write to ``SPILL_BASE``, and held writes from before
   the reset reach memory before it.


Bank pipeline model
-------------------

Contents
~~~~~~~~

The model is one bank of one table. A single rule advances one core clock
cycle, and its parameters are the operations that the two lanes bring to this
bank in that cycle. The rule computes the next state from the present
registers, as the RTL does:

- The operation in the modify stage takes the forwarding register when the
  select register is set and the SRAM read data otherwise, applies its
  increment and writes the SRAM at the edge that ends the cycle.
- Lane 0 is admitted first. An operation fits while ``q + n - 1`` stays within
  the queue depth, where ``q`` is the queue fill at the start of the cycle and
  ``n`` counts the operations admitted to the bank in the cycle. A lane 1
  operation with the same key as an admitted lane 0 operation is combined with
  it and needs no room.
- The bank starts the head of its queue, or the first arrival when the queue
  was empty at the start of the cycle (the direct path). The other arrivals
  join the queue.
- The select register for the next cycle is set when the started operation's
  address equals the address in the modify stage. Both come from registers.
- At the edge, the SRAM read of the started operation returns the array as it
  was before the write of the same edge.
- After reset the sweep writes every entry to 0, one a cycle in ascending
  order, and no operation arrives until it is done.

The other table appears only through its verdict on lane 1 when lane 1 has the
same key as lane 0 in this table, since that verdict decides whether the two
operations combine. Elsewhere a record that the other table refuses is the
same as no record for this bank.

.. list-table::
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - Entries per bank
     - 128 (histogram) or 64 (latency)
     - 2
   * - Tag
     - 12 or 16 bits
     - 2 values
   * - Counts
     - 8 bits each, saturating, programmable threshold
     - one count from 0 to 2, threshold 3
   * - Conflict queue
     - 4 operations
     - 2 operations
   * - Core resets during a run
     - any number
     - 1 after power-up

An operation on an entry is the specification's read-modify-write in
miniature. A matching tag adds the increment and another tag replaces the
entry. A total at the threshold or above sends an event and clears the count.
The replacement makes the result depend on the order of operations, so a
reordering shows up as a wrong value. The SRAM powers up with any contents.

Checks
~~~~~~

At admission the model applies each operation to a reference copy of the table
in admission order, following the specification's rule for combining, and
stores the resulting entry and a sequence number with the operation.

.. list-table::
   :header-rows: 1

   * - Property
     - Kind
     - Checks
   * - entry differs from admission-order result
     - assertion at every write
     - Each written entry equals the reference result of its operation, so
       no update is lost, doubled or applied out of order.
   * - idle entry matches reference
     - invariant
     - An entry with no operation in flight equals the reference entry.
   * - operation started out of admission order
     - assertion
     - Operations start in admission order, lane 0 before lane 1.
   * - queue within depth
     - invariant
     - A push beyond the depth is also an index error.
   * - lane 0 record refused
     - assertion
     - Lane 0 is always admitted (see Decisions).
   * - pipeline drains
     - liveness
     - From every state, a state with an empty queue and modify stage can be
       reached.

The covers are a forwarded back-to-back hit, a forwarded hit that replaces the
tag, a combined operation and a full queue.

Left out
~~~~~~~~

Events are modeled only as the clearing of the count. The bank's event
register, ``EVENTS_DROPPED``, the event arbiter and ``evt_wait`` are left out,
and so are count saturation, the latency sum, the filter, the hashes, the
reservoir and memory BIST with the initialization that follows it. The other
table's queue is a free choice, as described above.

Decisions
~~~~~~~~~

The model rests on the following rules, which the interface specification must
state or the RTL must follow.

1. The forwarding select is registered. It compares the address of the
   operation being started (queue head or direct arrival) with the address of
   the operation in the modify stage, not with the address held in the
   forwarding register, which at that time still belongs to the write before.
2. The SRAM is written at the edge that ends the modify cycle, which is the
   edge at which the next operation reads. Operations two or three cycles
   apart then read the array itself and need no bypass. A write port driven
   from one more register would need a second forwarding stage for hits two
   cycles apart.
3. The initialization sweep writes indexes in ascending order. Operations
   reach a bank no earlier than the cycle after its last sweep write, so a
   gate that follows the sweep must fall at the edge of that write and not one
   cycle before. With the partition's gate at its record input and held for
   256 cycles, the banks of 128 and 64 entries meet this with a margin.
4. Two operations are combined only after lane 1 has been admitted in both
   tables. A lane 1 record that the other table refuses adds nothing to lane
   0's operation.
5. A combined pair is one operation at the threshold. From a total of one
   below the threshold it sends one event whose ``evt_count`` is the threshold
   plus one, and clears the entry. The reference model must combine in the
   same way, since applying the two records one at a time gives an event at the
   threshold and leaves a count of 1.
6. Every bank starts one operation each cycle, so ``q + n - 1`` with ``n = 1``
   never exceeds the depth and lane 0 is always admitted. Only lane 1 records
   are counted in ``RECORDS_DROPPED``. Lane 1's room check must count lane 0's
   claim.
7. The direct path is taken only when the queue was empty at the start of the
   cycle.
8. A core reset discards the queue and the operation in the modify stage
   without its write. The sweep that follows rewrites every entry.


Faults shown by the models
--------------------------

Each fault below is a change to the model that a first RTL could make. Each
was checked and fails as listed, and its bench case is the input sequence of
the counterexample in testbench terms. Cycles are counted at the partition's
record ports and the operations reach the bank two cycles later. ``P`` is any
PC and ``P'`` is ``P ^ 48'h0001_0000_0001``, which has the same latency bank,
index and tag as ``P`` but another key, so the two are never combined. In the
latency cases ``HIST_THRESHOLD`` is 0, so only latency events are sent.

Bank pipeline
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Fault
     - Failing check
     - Bench case
   * - No forwarding
     - entry differs from admission-order result
     - After initialization, ``LAT_THRESHOLD`` = 2. In cycle 1, lane 0 has
       ``P`` and lane 1 has ``P'``, both with latency below 32. One latency
       event with ``evt_count`` 2 must follow. Repeat with ``P`` on lane 0 in
       cycles 1 and 2.
   * - Select compared with the forwarding register's address
     - entry differs from admission-order result
     - The first records after initialization, as in the case above, while the
       forwarding register still holds no write. Repeat after a write to
       another entry of the same bank.
   * - Write port driven from one more register, no second bypass
     - entry differs from admission-order result
     - ``LAT_THRESHOLD`` = 2. ``P`` on lane 0 in cycles 1 and 3, nothing in
       cycle 2. One event with ``evt_count`` 2 must follow. Repeat with cycles
       1 and 4.
   * - Records admitted one cycle before the last sweep write
     - entry differs from admission-order result
     - The SRAM models hold nonzero contents before a core reset, and
       ``HIST_THRESHOLD`` = 1. The first counted record goes to index 127 of
       its histogram bank, the entry swept last, in the first cycle in which
       records are counted. Its event must have ``evt_count`` 1 and the
       record's latency as its sum.
   * - Lane 1 combined before its admission
     - entry differs from admission-order result
     - Both lanes send records with different histogram keys of histogram bank
       ``b`` in cycles 1 to 4, which fills that bank's queue. In cycle 5, lane
       0 has ``P`` with page ``A`` and lane 1 has ``P`` with page ``B``, both
       in bank ``b``, with ``LAT_THRESHOLD`` = 2. Lane 1 is dropped
       (``RECORDS_DROPPED`` rises by 1) and no latency event follows. One
       more record of ``P`` then makes a latency event with ``evt_count``
       2.
   * - Lane 1's room check without lane 0's claim
     - index error on the queue (overflow)
     - As above for cycles 1 to 4, then both lanes to bank ``b`` for a further
       eight cycles. Lane 1 is dropped in each of them and lane 0 never.
       Processed plus dropped records equal the offered records, and every
       event matches the reference model.
   * - Direct path taken while the queue holds operations
     - operation started out of admission order
     - ``HIST_THRESHOLD`` = 2. In cycle 1, lanes 0 and 1 carry keys ``K1``
       and ``K2`` of one histogram bank and index with different tags, and in
       cycle 2 lane 0 carries key ``K3`` of the same entry. Each replaces the
       entry, so it ends with ``K3``'s tag, and a further record of ``K3`` in
       cycle 6 makes an event with ``evt_count`` 2.
   * - Reference that applies a combined pair one record at a time
     - entry differs from admission-order result
     - ``LAT_THRESHOLD`` = 4. ``P`` on lane 0 in cycles 1 to 3, then ``P``
       on both lanes in cycle 4 with one latency bucket. One event with
       ``evt_count`` 5 must follow. Then ``P`` on lane 0 in cycles 6 to 9
       makes the next event with the fourth of these records, not the
       third.

Spill link
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Fault
     - Failing check
     - Bench case
   * - Credit count reset to the number of slots
     - credits within slots
     - A core reset of minimum length while the mesh stop holds two
       undelivered writes. ``CREDITS`` reads 0 until the mesh stop returns a
       credit after the fall, never exceeds the mesh stop's slots, and
       ``CL_STATUS.credit_overflow`` stays 0.
   * - Mesh stop keeps its own count across the link reset and returns
       nothing at the fall
     - no credit lost, and a deadlock without that invariant
     - The bench's mesh stop pulses ``spill_credit`` while
       ``spill_link_reset`` is high. ``CREDITS`` stays 0. After the fall the
       mesh stop returns all its credits and the next sweep's batches leave.
   * - Credit counter released one cycle after ``spill_link_reset`` falls
     - no credit lost, and a deadlock without that invariant
     - The mesh stop returns its first credit in the first cycle after
       ``spill_link_reset`` falls. ``CREDITS`` counts it.
   * - Mesh stop keeps an open write across the link reset
     - first beat while a write is open
     - A core reset reaches the spill engine in the cycle after a first beat.
       After the release the first beat has ``spill_last`` low and
       ``spill_addr`` equal to ``SPILL_BASE``, and no half write is
       delivered. Repeat with the reset in the cycle of the first beat and in
       the cycle of the last beat.
   * - Mesh stop counts beats instead of reading ``spill_last``, and keeps an
       open write
     - write completed by a beat of another batch
     - As above. The write delivered after the release holds only data of
       the new batch.
   * - Mesh stop returns a credit for every slot at the fall, held writes
       included
     - credits within slots
     - The mesh stop holds a complete write and does not deliver it until
       after a core reset. After the fall, the engine sends no more batches
       than the mesh stop has free slots.
   * - Reset released before the last credit sent ahead of the rise has
       arrived
     - credits within slots
     - ``core_rst_n`` low for exactly 8 cycles, and the mesh stop returns a
       credit in the cycle in which it sees ``spill_link_reset`` rise.
       ``CREDITS`` after the release counts only credits returned after the
       fall.
   * - ``spill_link_reset`` one stage ahead of the beats
     - unexpected message during link reset
     - A core reset that reaches the spill engine in the cycle of a first
       beat. ``spill_valid`` is never high in a cycle in which
       ``spill_link_reset`` is high, and no beat follows the rise.
