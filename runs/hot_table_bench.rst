Hot-table queue in the reference model
======================================

Until the next base, the cluster bench compared the hot table exactly only
until the first event found the hot-table queue full. The reference model
could not tell which events were dropped, so from there on the table was
checked by invariants that do not cover the sums. In the random run
(``random,seed=3``) that happened in round index 4, and the saturated test
dropped 214 events by its first counter check.

Cause
-----

The drops come from bursts of merged events that are faster than the hot
table takes them, not from the sweep. An event is offered to the queue in
the cycle in which it is on ``evt_*`` (``rtl/cluster/mps_cluster.sv``,
``offer_valid`` from ``evt_valid``) and is dropped when 8 are already queued
(``rtl/cluster/mps_hot_table.sv``, ``push`` needs ``!queued[3]``). Only the
oldest event can leave, when its SRAM is idle, and each SRAM is busy for two
cycles after it starts an operation (``rtl/cluster/mps_hot_bank.sv``), so a
run of events on one SRAM goes at one every three cycles. In the random run
with seed 3, 30 events were merged between edges 12,308 and 12,344, a run of
oldest events fell on SRAM 1, and 8 events were dropped at edges 12,324 to
12,337, all outside sweeps. Over seeds 1 to 12 of the earlier bench no drop
happened while a sweep ran.

Fix
---

Without a sweep the rule is a plain statement in core cycles, so the
Interface specification (Hot table, Details of the sweep) now gives it: the
oldest event starts in the first cycle in which it was queued at the start
of the cycle and its SRAM started nothing in the two cycles before, one event
a cycle, in merge order. While a sweep runs, two things are left free, and
the specification says so: the cycle in which the sweep starts after it is
requested, and the cycles that an SRAM 0 step waits for staging room and for
the previous step. The turn-taking between sweep steps and events is stated
exactly.

The model (``cluster_model`` in the bench package) steps the queue and both
SRAMs cycle by cycle and keeps every state that the sweep's free choices
allow, so each event's drop is certain, impossible or either way.
``HOT_DROPPED`` is a range that a read narrows, an either-way event adds a
table candidate that skipped it, and candidates that skipped more events
than the read shows are removed. ``check_hot_dropped`` compares the register
with the model in every run and no longer falls back to invariants. The
saturated test ends with a sweep at ``SPILL_THRESHOLD`` 1, so its whole table
is compared through the spill.

Runs
----

On the sources of commit ``d7c9bb0`` (2026-12-26): ``signoff run signoff/mps_cluster.toml
--only design,bench`` passed 16 of 16 items (the runs 11.1 s together), the
partition's configuration 15 of 15 (13.0 s), and ``--only mutants`` of the
top caught 29 of 30 and 20 of 20 (the survivor is mutant 14, Surviving
mutants). No run log holds a ``note:`` line.

.. list-table::
   :header-rows: 1

   * - Random-run seeds
     - ``HOT_DROPPED`` read, equal to the model
     - Either-way events
   * - 3
     - 8
     - 0
   * - 6
     - 9
     - 0
   * - 16
     - 2
     - 0
   * - every other seed from 1 to 20
     - 0
     - 0

Between 39 and 286 events of a run fell inside sweep windows, and up to 75
queue states were kept at once. The saturated test reads 214, 427 and then
587 at each later check, each equal to the model.

Faults
------

Each fault was made in a copy outside the repository, never committed.

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
   * - queue of 7 events (RTL)
     - random: ``HOT_DROPPED reads 9, expected 8`` (edge 13,351) and an
       entry missing from the spill; saturated: ``HOT_DROPPED reads 206,
       expected 214``
   * - a start makes room in the same cycle (RTL)
     - random: ``HOT_DROPPED reads 7, expected 8``; saturated:
       ``HOT_DROPPED reads 209, expected 214``
   * - the model still applies dropped events
     - random: ``HOT_CONFLICTS reads 2, expected 3 to 3``; saturated:
       ``HOT_CONFLICTS reads 22, expected 47 to 47`` and a spilled entry
       at position 57 against the model's
   * - ``op_sum[11]`` stuck at 0 in both hot-table SRAMs (RTL; the release
       1.1 survivor, Surviving mutants)
     - the earlier bench passed both runs; now random fails at edge 14,589
       (sum 8,429, expected 10,477) and saturated at edge 38,671
   * - the sweep wins every contest (RTL)
     - hazards: ``HOT_DROPPED reads 1 where the hot-table queue cannot have
       filled``; random and saturated pass
   * - the model keeps too few candidates
     - hazards: ``hot table model: no order at position 0 gives 0 uncertain
       drops``
   * - an event passed to the model without its edge
     - ``hot table model: event merged without its edge``
   * - queue of 3, with the "cannot have filled" check removed
     - hazards: ``HOT_DROPPED reads 4, expected 0`` (edge 1,593)

What is left
------------

- During sweeps the free choices are wide: in ``hazards`` 17 events are
  either way, so ``HOT_DROPPED`` is checked there as a range, held at 0 by
  that test's own check that the queue cannot have filled. The message form
  ``expected X to Y`` with X below Y was not seen failing. With that check
  removed, the sweep-first fault passes ``hazards``, because its drops fall
  inside the allowed range; a model of the staging room would narrow it.
- Events during the hot table's initialization or BIST, and periodic
  sweeps, are outside the queue model. The tests that have them either turn
  the exact check off or send no events then.
- The ``sweep_close`` calls of ``hazards``, ``spill`` and ``registers`` pass
  no closing edge, so the model lets those sweeps run until the next event:
  safe, but less tight than in the random run and the saturated test.

Contests
--------

A review of the queue's rule (Design review, Review of base revision 3)
found that no run checked the turn-taking between sweep steps and events: a
copy of the RTL in which the previous winner of a contest wins again
(``sweep_turn <= !grant_event``) passed every run. During a sweep the
model's range for ``HOT_DROPPED`` is too wide to notice (0 to 3,447 for
3,456 events). The specification now says that the event wins the first
contest after a core-domain reset, and the model starts from that turn
state. The ``hazards`` run ends with a step (``sweep_contests``) that
resets the core, places an entry at each of the 256 SRAM 1 positions, and
then, with spill off, runs a sweep against one record a cycle for 3,456
cycles whose events all fall on those positions as conflicts. With spill off
no SRAM 0 step waits for staging room, so the turns on SRAM 1 set the pace:
the sweep must end inside the stream (it took 2,314 cycles, about 9 a
index), and ``HOT_DROPPED`` must be within 2 of the count that the turns
give (2,552). On the mutant::

    ERROR edge 38615: sweep still running after 3458 cycles of events on hot-table SRAM 1
    ERROR edge 39731: HOT_DROPPED reads 2296 after a sweep against 3456 events on SRAM 1, expected 2552

With spill turned on by hand the step fails with ``256 entries spilled by a
sweep with spill_enable at 0``. A model started from the other turn state
still passes the whole bench, so the turn state after a reset is not told
apart by any check; nor is an SRAM 0 step that waits longer than the rule
allows while events are queued for SRAM 0 (Design review, R3-6).
