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
