Reset tests and the bench clock
===============================

Before the testbench was locked, its reset tests were held against the
cases that the requirements name (each reset alone, in mid-traffic, an
access in the first cycle after each, the minimum length alone and
together, a random start state, and each cycle of a transfer between the
clocks), and every period-dependent figure and time-out was audited. The
testbench reference (Reset tests, Period) lists where each case now stands.

Gaps found
----------

- Writes were cut by a reset only at odd delays after acceptance and reads
  only at even ones, and no reset came before acceptance.
- No access waited from the first cycle after a reset: the first-cycle
  records were there, a transfer was not, and no write was checked to land.
- The minimum resets started from a random power-up state only; none came
  from random traffic.
- The AXI readies were allowed high for 4 core cycles after an AXI-domain
  reset began, where the Interface specification has them low from its
  start.

Added
-----

``reset_in_transfer`` now raises a read and a write of a partition register
and resets in each cycle from the rise of valid (4 cycles before
acceptance) to 2 cycles after the answer, for each kind of reset (core,
AXI, both): 90 resets. A transfer accepted during a core reset must be
answered SLVERR and one accepted after it OKAY, and a write that an AXI reset
cuts before acceptance must not land. A partition write and a ``CL_ID``
read wait from the first cycle after each reset and must be answered OKAY,
the write landing, and records on every lane at the first edge that sees
``core_rst_n`` high must not be counted. ``random_minimum_resets`` gives
eight minimum resets of a random kind at random points of random traffic,
each with a transfer cut in a random cycle from -4 to +12, and checks
``SPILL_BASE_LO`` against the model after each. The harness now holds the
AXI readies low from the first cycle of an AXI-domain reset.

Faults
------

Each fault was made in a copy of the RTL outside the repository, and the
earlier and the new bench each ran all twelve entries of the run list on it.

.. list-table::
   :header-rows: 1

   * - Fault
     - Earlier bench
     - New bench, first error
   * - ``axi_arready`` without ``&& rst_n``
     - passes all 12
     - reset_minimum: ``an AXI ready output is not low while a domain is in
       reset``
   * - a read accepted during a core reset answered OKAY
     - passes all 12
     - ``read 0x2008, accepted 3 cycles after the start of a core reset of
       8, answered 00``
   * - a write request raised before acceptance
     - passes all 12
     - ``write 0x100c ..., cut by an AXI reset before acceptance, landed:
       MIN_LATENCY reads 0x003``
   * - the same, with the request also held on a refused write
     - passes all 12
     - reset_minimum hangs on the first-cycle write: ``no answer to write
       0x1010 data 0x3c1``, then ``... waiting from the first cycle after a
       reset, answered 00``
   * - ``spill_base[31:0]`` not reset
     - caught (reset_minimum, spill)
     - also reset_traffic: ``SPILL_BASE_LO reads 3e852a7d after a core
       reset``
   * - partition reset 4 stages late
     - caught (reset_minimum)
     - also reset_traffic, through the first-cycle write
   * - the AXI slave's ``request`` not reset
     - caught (stale answer)
     - the same

The first-cycle record check reuses the ``RECORDS_OFFERED`` check with the
new timing and got no fault of its own. A partition reset 1 to 3 stages
late passes both benches, because the table initialization that follows
hides it.

Bench clock
-----------

The audit of every delay, time-out, watchdog, ``FIGURE`` and ``$realtime``
in the cluster bench found one fault: each half period was a delay of
``core_period / 2``, which rounds to the picosecond, so at ``+period_ns=1.1765``
every cycle was 1.176 ns (the workload window was 3,528.000 ns for 3,000
cycles). Each edge now stands at its own multiple of the half period, and
the partition-alone benches were changed the same way. Every other time-out
counts edges.

The workload and every other run at ``+period_ns=1.0`` are in the testbench
reference (Period). After the change the window at 1.1765 ns is 3,529.499 ns
and at 1.0 ns 3,000.000 ns, a ratio of 0.84998; the rate and latency figures
are equal.

Runs
----

``signoff run signoff/mps_cluster.toml --only design,bench`` and the same for
the partition's configuration passed on the sources of commit ``5cdcf98``
(2026-12-26), and ``--only mutants`` of the top gave the earlier result (29
of 30, survivor 14, 20 of 20 in the control logic). The merged bench passed
the CI's function steps of both levels (``make function-partition
function-cluster``) and both sign-off runs of base revision 3
(``base_3.rst``).

Left open: the reset_minimum entry carries both ``+verilator+seed+1`` (from
the sign-off) and ``+verilator+seed+7``; which one takes effect was not
checked. ``random_minimum_resets`` allows hot-table drops, which one of its
traffic patterns makes.
