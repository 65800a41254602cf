Scan, clock gating and memory BIST on the final netlists
========================================================

The requirements ask for full scan, clock gating and memory BIST, shown by
simulation on the final netlists. The table names, for each item, the run on
the final netlists that shows it and what that run reports. Sign-off runs
simulate the testbench on each level's final netlist from three random start
states and from all ones. The project's own checks ran on the final netlists
of the final layouts of both levels, which the partition's twelfth
and the top's fifth sign-off runs judge (design sources of ``96a5c24``).

.. list-table::
   :header-rows: 1
   :widths: 14 26 24 36

   * - Item
     - Shown by
     - Run
     - Figure
   * - full scan, chains
     - the floorplan checks of both levels, which trace every chain from
       ``scan_in`` to ``scan_out`` through buffers and lockup latches
     - ``make check-partition`` and the top's floorplan check, on the placed
       layouts of the current build
     - partition: 8 chains of 900 flops, 7,200 of 7,200 scan flops. Top:
       chain 32 of 89 flops (the AXI domain alone) and chains 33 to 35 of
       1,439 flops, 4,406 of 4,406 scan flops. No plain flop but the four
       reset synchronizer stages.
   * - full scan, shift
     - a random pattern shifted through every chain, ``scan_en`` and
       ``test_mode`` at 1, 10 ns period, every bit checked once the chain is
       full
     - ``make scan-shift`` on the final netlists
     - partition: 8 of 8 chains, 964 shift cycles, 0 wrong and 0 unknown
       bits. Cluster: 36 of 36 chains over 33,206 scan flops, 1,503 shift
       cycles, 0 wrong and 0 unknown bits.
   * - clock gating, registers behind the gates
     - each register's clock pin traced back through the tree's buffers and
       inverters to a clock gate or a clock port
     - ``make clock-gating`` on the final netlists
     - 26,095 of 33,210 registers (78.6%) behind 257 clock gates. A partition
       has 5,638 of 7,200 (78.3%) behind 58 gates, the top 3,543 of its own
       4,410 (80.3%) behind 25. The other registers take ``core_clk``
       straight from the tree (7,024) or the AXI clock through the test clock
       mux (91).
   * - clock gating, gates opening and closing
     - every clock gate's enable sampled at each ``core_clk`` edge, and its
       gated clock's pulses counted, in two testbench runs on the netlists
     - ``make clock-gating``, runs ``workload`` and ``hazards``
     - ``workload`` (5,951 cycles): 125 of 257 gates open and close, and the
       gated clocks pulse in 0.105 of the cycles in a partition and 0.030 at
       the top. ``hazards`` (33,473 cycles): all 257 gates open and close.
   * - memory BIST, passing run
     - the testbench's ``mbist`` run: two BIST runs over all SRAMs, with
       records arriving during the first, then the tables checked empty and
       in use again
     - sign-off ``gatesim`` on the final netlist, the partition's twelfth and
       the top's fifth runs
     - ``final/test=mbist``: passes from seed1, seed2, seed3 and ones at both
       levels. ``mbist_done`` rises and ``mbist_fail`` stays low.
   * - memory BIST, injected fault
     - the testbench's ``mbist_fault`` run: the SRAM model named by
       ``+sram_fault`` holds bit 0 of its last word at 1 on reads
     - sign-off ``gatesim`` on the final netlist, the partition's twelfth and
       the top's fifth runs
     - ``final/test=mbist_fault``: passes from the same four start states.
       ``mbist_fail`` rises with ``mbist_done`` for a stuck bit in
       ``g_bank[0].u_hist_bank`` (partition) and in
       ``u_partition3.g_bank[3].u_lat_bank`` (top), and a second start edge
       late in the run neither restarts it nor clears the failure.
   * - test outputs after reset
     - a four-state simulation from unknown state through the minimum
       resets, then 1,000 cycles with every control output sampled
     - ``make unknown-outputs`` on the RTL and the final netlists
     - ``mbist_done``, ``mbist_fail`` and the other control outputs are
       known in all 1,000 cycles at both levels.

The four reset synchronizer stages are the only flops off the chains. In
test mode their outputs are bypassed by the raw reset inputs, which the
tester holds high through the shift.


Clock gating check
------------------

Nothing showed the gates on the final netlist before this check. The script
traces the clock pin of every flop of the flattened cluster netlist, all
four partition copies included, and counts the registers whose clock passes
a clock gate. It then runs the testbench on the final netlists with the
kit's clock gate models wrapped, so that each gate reports how often its
enable opened and closed at a ``core_clk`` edge and how many pulses its gated
clock gave. The check fails when a gate drives no register, when a run does
not pass, when a gate of the netlist gives no report, or when a gate does not
both open and close within one run. The runs and their seen failure:

::

    mps_cluster: 33210 registers, 257 clock gates
    level           registers   gated   share  gates
    top                  4410    3543   80.3%     25
    u_partition0         7200    5638   78.3%     58
    all                 33210   26095   78.6%    257
    ungated registers by clock source: AO22x2_ASAP7_75t_L 91, port 7024
    workload run on the netlists, 5951 cycles
    level           gates   opened   closed   both  gated clock pulses per cycle
    top                25     4284     4285     21                         0.030
    u_partition0       58    14977    14979     26                         0.105
    hazards run on the netlists, 33473 cycles
    top                25    17239    17240     25                         0.025
    u_partition0       58    10092    10094     58                         0.033
    PASS clock gating of mps_cluster: 26095 of 33210 registers behind 257 gates

The ``workload`` run alone leaves 132 gates that never open: the four tail
gates of the merge buffers and the 32 conflict-queue slot gates of each
partition. These gates open only when records meet on a bank or
events wait in the merge, which the workload avoids by sending every record
to a distinct bank. The ``hazards`` run makes both, so the check takes it as
its second run.

The check was seen to fail on a partition netlist whose event queue gate had
its enable tied high. That gate pulsed in all 5,951 cycles of the workload
and never closed, and the ``hazards`` run failed the testbench at edge 841
on an event that the reference model did not make::

    FAIL clock gating of mps_cluster: 26095 of 33210 registers behind 257 gates, 2 faults
      the hazards run did not pass, see .../clock_gating/hazards.log
      88 clock gates never opened and closed in one run, first u_partition0.g_bank[0].u_lat_bank.u_issue.u_queue.g_slot[1].u_clock_gate.u_icg

The whole check takes about 50 s.


Release 1.1
-----------

The change of release 1.1 adds two scan flip-flops, ``u_registers.mute[1:0]``,
on the configuration clock gate's tree, each in a chain of its own just ahead
of a register of the same leaf (chains 5 and 7 of each partition, now 901
flops and inverted). The same checks ran on the changed levels' sign-off runs
(``make checks-eco``): the shift check traced and shifted all 8 chains of the
partition and all 36 chains of the cluster without a wrong or unknown bit,
and the clock-gating check found 26,103 of 33,218 registers (78.6%) behind
257 gates, a partition 5,640 of 7,202 behind 58, each gate opening and closing
in the ``workload`` or ``hazards`` run on the final netlists.


Release 2.0
-----------

Release 2.0 folds the mute registers into the RTL, so the partition's 7,202
scan flip-flops are all stitched by location as the others are (chains 0 and
7 of 901 flops, the rest 900), and adds spare cells to both levels. Each
spare cluster holds one scan flip-flop (``spare_c<cluster>_sdfh_0``, 18 a
partition and 52 at the top), clocked by the core clock with its data, scan
input and scan enable tied low. The spares are outside the scan chains, and
full scan covers the design's own registers alone: the stitch leaves every
cell of the spare prefix out and traces each chain after stitching, and the
floorplan checks and the shift check count spare flip-flops apart and fail
on a spare in a chain. ``make spare-chain-faults`` splices a spare into a
chain of the partition and sees all three checks fail, and pass on the
clean input. A register added later from a spare in metal would be on no
chain.

What is not shown
-----------------

- Scan capture is not simulated. The shift check and the sign-off's ``shift``
  mode show that the chains shift and meet timing at 100 MHz, but no test
  pattern was generated or captured.
- Both simulations run without timing (no delays from the layout). Timing of
  the clock gates' enables is covered by the sign-off's setup and hold in
  ``func``.
- The clock gates' test enable (``scan_en``) is shown only in shift, where it
  opens every gate so that the gated registers shift.
