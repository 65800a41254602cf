Runs
====

One row for each run that decided something. Figures are at the SS corner
with scan, OCV and uncertainty in. Each record beside this file gives the
reports, the diagnosis and what followed.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - first RTL
     - partition
     - placement
     - +50.9
     - 0
     - +17.3
     - 0
     - not run
     - 8,359
     - partition_first_placement
   * - reworked RTL
     - partition
     - placement
     - 0 (met)
     - 0
     - not run
     - 0
     - not run
     - 7,677
     - partition_first_placement
   * - routed, run 1
     - partition
     - sign-off
     - +36.4
     - 0
     - +6.7
     - 0
     - 24
     - 15,329 (die)
     - partition_signoff
   * - routed, run 4
     - partition
     - sign-off
     - +28.9
     - 0
     - +6.2
     - 0
     - 0
     - 15,329 (die)
     - partition_signoff
   * - first placement
     - top
     - placement
     - +6.7
     - 0
     - +27
     - 0
     - not run
     - 104,897 (die)
     - top_first_placement
   * - fifth run
     - partition
     - sign-off, SIGNOFF PASS
     - +28.9
     - 0
     - +6.2
     - 0
     - 0
     - 15,329 (die)
     - partition_signoff
   * - first sign-off run
     - top
     - sign-off, SIGNOFF FAIL
     - +48.6 (func), -163.5 (shift)
     - -8,499 (shift)
     - +4.2
     - 0
     - 52
     - 104,898 (die)
     - top_signoff
   * - sixth run, 75 x 213.84 um
     - partition
     - sign-off, SIGNOFF PASS
     - +42.4
     - 0
     - +5.3
     - 0
     - 0
     - 16,038 (die)
     - partition_signoff
   * - seventh run, 81 x 197.64 um
     - partition
     - sign-off, SIGNOFF FAIL (IR 0.84%)
     - +32.1
     - 0
     - +3.3
     - 0
     - 0
     - 16,009 (die)
     - partition_signoff
   * - eighth run, straps at the band edges
     - partition
     - sign-off, SIGNOFF FAIL (IR 0.64%)
     - +23.8
     - 0
     - +3.7
     - 0
     - 0
     - 16,009 (die)
     - partition_signoff
   * - ninth run, SRAM clock buffers under straps
     - partition
     - sign-off, SIGNOFF PASS
     - +25.1
     - 0
     - +4.7
     - 0
     - 0
     - 16,009 (die)
     - partition_signoff
   * - second sign-off run
     - top
     - sign-off, SIGNOFF FAIL (hold in shift)
     - +70.7 (func)
     - 0
     - -4.8 (shift, FF)
     - 0
     - 0
     - 108,130 (die)
     - top_signoff
   * - third sign-off run
     - top
     - sign-off, SIGNOFF PASS
     - +63.7
     - 0
     - +5.6 (shift, FF)
     - 0
     - 0
     - 102,587 (die)
     - top_signoff
   * - own checks on the signed-off layouts
     - both
     - ``make checks``, all passed
     - +25.1 (flat)
     - 0
     - +4.7 (flat, FF)
     - 0
     - not run
     - not measured
     - own_checks
   * - tenth run, 2:1 outline 89.91 x 177.93 um
     - partition
     - sign-off, SIGNOFF FAIL (``record`` only)
     - +49.7
     - 0
     - +6.7
     - 0
     - 0
     - 15,998 (die)
     - partition_signoff
   * - eleventh run, ties shared
     - partition
     - sign-off, SIGNOFF PASS
     - +46.0
     - 0
     - +6.8
     - 0
     - 0
     - 15,998 (die)
     - partition_signoff
   * - chains ordered by clock net, first try
     - partition
     - sign-off, ``rtl`` failed on 40 registers
     - not kept
     -
     -
     -
     -
     - 15,998 (die)
     - partition_signoff
   * - twelfth run
     - partition
     - sign-off, SIGNOFF PASS
     - +44.8
     - 0
     - +7.3
     - 0
     - 0
     - 15,998 (die)
     - partition_signoff
   * - fourth sign-off run, 377.568 x 280.26 um
     - top
     - sign-off, SIGNOFF FAIL (hold in shift)
     - +88.1 (func)
     - 0
     - -4.5 (shift, FF)
     - 0
     - 0
     - 105,817 (die)
     - top_signoff
   * - fifth sign-off run
     - top
     - sign-off, SIGNOFF PASS
     - +100.9
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 105,817 (die)
     - top_signoff
   * - cells added by each stage, before and after the fixes
     - both
     - layout
     -
     -
     -
     -
     -
     -
     - cell_counts
   * - surviving mutants
     - both
     - bench
     -
     -
     -
     -
     -
     -
     - mutants
   * - own checks on the final layouts
     - both
     - ``make checks``, all passed
     - +44.8 (flat)
     - 0
     - +5.4 (flat, FF)
     - 0
     - not run
     - not measured
     - own_checks
   * - four further DRC draws a level
     - both
     - ``--only drc --seed 11`` to ``14``
     -
     -
     -
     -
     - 0 judged
     -
     - Oleander-MPS overview, Release 1.0
   * - release 1.1 change stage, trial runs
     - partition
     - change stage; both new registers on chain 5, three buffers on start
       nets (178 cells added)
     - +41.2 (stage's own)
     - 0
     - +7.5
     - 0
     - not run
     - 15,998 (die)
     - eco_hart_mute
   * - release 1.1 change run
     - partition
     - sign-off, SIGNOFF PASS
     - +44.8
     - 0
     - +7.3
     - 0
     - 0
     - 15,998 (die)
     - eco_hart_mute
   * - release 1.1 change run
     - top
     - sign-off, SIGNOFF PASS
     - +100.9
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 105,817 (die)
     - eco_hart_mute
   * - own checks on the changed levels
     - both
     - ``make checks-eco``, all passed
     - +44.8 (flat)
     - 0
     - +6.0 (flat, FF)
     - 0
     - not run
     - not measured
     - eco_hart_mute
   * - release 2.0, first partition run
     - partition
     - sign-off, SIGNOFF FAIL on the die-area goal alone (core one site
       narrower, 15,988 um2)
     - +36.4
     - 0
     - +8.3
     - 0
     - 0
     - 15,988 (die)
     - release_2_0
   * - release 2.0
     - partition
     - sign-off, SIGNOFF PASS
     - +40.3
     - 0
     - +6.4
     - 0
     - 0
     - 15,998 (die)
     - release_2_0
   * - release 2.0
     - top
     - sign-off, SIGNOFF PASS
     - +65.5
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - 105,817 (die)
     - release_2_0
   * - own checks of release 2.0
     - both
     - ``make checks``, all passed
     - +40.3 (flat)
     - 0
     - +6.4 (flat, FF)
     - 0
     - not run
     - not measured
     - release_2_0
   * - release 2.1 metal change
     - partition
     - sign-off, SIGNOFF PASS
     - +40.3
     - 0
     - +6.6
     - 0
     - 0, and five further draws
     - 15,998 (die)
     - metal_revision
   * - release 2.1 metal change
     - top
     - sign-off, SIGNOFF PASS
     - +65.5
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - 105,817 (die)
     - metal_revision
   * - base revision 3, first top run
     - top
     - sign-off, SIGNOFF FAIL (port_buffers on ``core_rst_n``)
     - +92.4
     - 0
     - +10.7 (FF)
     - 0
     - 0
     - 105,817 (die)
     - base_3
   * - base revision 3
     - partition
     - sign-off, SIGNOFF PASS
     - +20.5
     - 0
     - +7.2 (FF)
     - 0
     - 0
     - 15,998 (die)
     - base_3
   * - base revision 3
     - top
     - sign-off, SIGNOFF PASS
     - +57.9
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 105,817 (die)
     - base_3
   * - own checks of base revision 3
     - both
     - ``make checks``, all passed
     - +20.5 (flat)
     - 0
     - +6.0 (flat, FF)
     - 0
     - not run
     - not measured
     - base_3
   * - trial placement at 1.0 GHz, base revision 3's RTL
     - partition
     - tree and repair, then routed and signed off at 1.0 GHz (``record`` unmet: no row yet)
     - +4.2 placed, +22.5 signed off
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 15,998 (die)
     - trial_1ghz
   * - trial placement at 1.0 GHz, base revision 3's RTL
     - top
     - tree and repair
     - +9.8 placed
     - 0
     - not run
     - 0
     - not run
     - 105,817 (die)
     - trial_1ghz
   * - release 3.0 at 1.0 GHz
     - partition
     - sign-off, SIGNOFF PASS
     - +25.0
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - 15,998 (die)
     - release_3_0
   * - release 3.0 at 850 MHz, the same layout
     - partition
     - sign-off, SIGNOFF PASS
     - +129.7
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - 15,998 (die)
     - release_3_0
   * - release 3.0 at 1.0 GHz
     - top
     - sign-off, SIGNOFF PASS
     - +56.1
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 105,817 (die)
     - release_3_0
   * - release 3.0 at 850 MHz, the same layout
     - top
     - sign-off, SIGNOFF PASS
     - +232.6
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 105,817 (die)
     - release_3_0
   * - own checks of release 3.0
     - both
     - ``make checks`` and ``make checks-1ghz``, all passed after the clock-tree check's fix
     - +25.0 (flat, 1.0 GHz)
     - 0
     - +6.9 (flat, FF)
     - 0
     - not run
     - not measured
     - release_3_0
   * - first recovery trial, SRAM arcs at the logic's SS ratio alone
     - both
     - recovery in the development build, partition signed off at both grades
     - +25.0 (partition, 1.0 GHz)
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - 15,998 (die)
     - release_3_1
   * - release 3.1 at 1.0 GHz, recovered
     - partition
     - sign-off, SIGNOFF PASS
     - +25.0
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - 15,998 (die)
     - release_3_1
   * - release 3.1 at 850 MHz, the same layout
     - partition
     - sign-off, SIGNOFF PASS
     - +128.6
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - 15,998 (die)
     - release_3_1
   * - release 3.1 at 1.0 GHz, recovered
     - top
     - sign-off, SIGNOFF PASS
     - +56.1 (shift +92.3)
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 105,817 (die)
     - release_3_1
   * - release 3.1 at 850 MHz, the same layout
     - top
     - sign-off, SIGNOFF PASS
     - +92.3 (shift; func +232.6)
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 105,817 (die)
     - release_3_1
   * - derivative, first placement at 850 MHz
     - partition
     - placement, read by path group
     - +23.3 (reservoir)
     - 0
     - +17.3
     - 0
     - not run
     - 27,532 (die)
     - release_4_0
   * - derivative, first route, inner stacks 18 um off the outer ones
     - partition
     - detailed route failed, 1,554 violations on M4 at three stacks' pins
     - -59.5 before repair, +46.8 after (global route)
     - not read
     - -15.8 before repair, +9.2 after
     - 84
     - 1,554
     - 27,532 (die)
     - release_4_0
   * - derivative, 8 and 12 um between the stacks
     - partition
     - placement failed: no rows in the channel for spares or hold buffers
     - not reached
     - not reached
     - not reached
     - not reached
     - not run
     - 27,532 (die)
     - release_4_0
   * - derivative, placement density 0.50
     - partition
     - detailed route failed, 1,472 violations
     - +23.5 (tree)
     - not read
     - +7.9 (tree)
     - 28
     - 1,472
     - 27,532 (die)
     - release_4_0
   * - derivative, core 115.83 um wide, inner stacks on the M5 pitch
     - partition
     - detailed route failed, 859 violations at the west inner stack alone
     - +23.5 (tree)
     - not read
     - +8.1 (tree)
     - 86
     - 859
     - 27,525 (die)
     - release_4_0
   * - derivative, west inner stack shifted 12, 24 and 36 nm
     - partition
     - route clean at 12 and 24 nm, 808 violations at 36 nm
     - not read
     - not read
     - not read
     - not read
     - 0, 0 and 808
     - 27,525 (die)
     - release_4_0
   * - release 4.0, SRAMs hung by at least a BUFx8
     - partition
     - sign-off, SIGNOFF PASS
     - +50.6
     - 0
     - +7.2 (FF)
     - 0
     - 0
     - 27,525 (die)
     - release_4_0
   * - release 4.0
     - top
     - sign-off, SIGNOFF PASS
     - +97.5 (shift +216.2)
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - 164,411 (die)
     - release_4_0
   * - own checks of release 4.0
     - both
     - ``make BANKS=8 checks``, all passed
     - +50.6 (flat)
     - 0
     - +7.2 (flat, FF)
     - 0
     - not run
     - not measured
     - release_4_0
   * - release 5.0, four-bank partition, floorplan
     - partition
     - floorplan stopped, the netlist 1.18% over the frozen core
     - not read
     - not read
     - not read
     - not read
     - not run
     - 15,998 (die)
     - release_5_0
   * - release 5.0, four-bank recovery with release 3.1's margins
     - top
     - partial sign-off at 1.0 GHz
     - +75.2 (shift +68.2)
     - 0
     - +2.2 (FF)
     - 0
     - not run
     - 105,817 (die)
     - release_5_0
   * - release 5.0, four-bank base, partial sign-off
     - both
     - ``slack``, ``power``, ``ir`` at both grades
     - +21.4 partition, +101.9 top, at 1.0 GHz
     - 0
     - +7.0, +2.2 (FF)
     - 0
     - not run
     - 15,998 and 105,817 (die)
     - release_5_0
   * - release 5.0, four-bank partition, recovered
     - partition
     - sign-off, SIGNOFF PASS at both grades
     - +21.4 (1.0 GHz), +130.1 (850 MHz)
     - 0
     - +7.0 (FF)
     - 0
     - 0
     - 15,998 (die)
     - release_5_0
   * - release 5.0, four-bank top, recovered
     - top
     - sign-off, SIGNOFF PASS at both grades
     - +101.9 (1.0 GHz), +146.8 (850 MHz, shift)
     - 0
     - +2.2 (FF)
     - 0
     - 0
     - 105,817 (die)
     - release_5_0
   * - release 5.0, derivative
     - partition
     - sign-off, SIGNOFF PASS
     - +54.4
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 27,525 (die)
     - release_5_0
   * - release 5.0, derivative
     - top
     - sign-off, SIGNOFF PASS
     - +67.3 (shift +139.4)
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 164,411 (die)
     - release_5_0
