Top: clock trees, routing and the first sign-off run
====================================================

The top went from placement to GDS and through its first full sign-off run
(``signoff run signoff/mps_cluster.toml``, 21 min 50 s on six cores, 5.8 GB
for the largest process). The run ends SIGNOFF FAIL: 26 checks pass, five
fail.

Clock trees
-----------

The tree builder balanced the partitions' clock pins by the insertion that
their timing views state, only roughly: one build left the partitions' registers
37 ps early. Each partition's clock pin is now delayed until its registers
meet the top's mean. The test clock mux's functional input had a one-buffer
tree, so a chain of 14 ``BUFx4`` brings ``axi_clk`` level with ``core_clk`` at
the mux. At SS the partitions' register means lie at 477.9 to 486.3 ps and the
AXI registers' at 478.1 ps, against 484.1 ps for the top's core registers.

IR drop at an SRAM clock buffer
-------------------------------

An earlier layout read 1.836% on VSS, at an SRAM clock ``BUFx12`` at the end
of a row, about 5.5 um of M1 from the nearest strap. Moving the buffer down
the row gave 1.889%. The SRAM clock buffers now stand under the nearest M5
strap, and the drop is 1.18% on both rails. The partitions draw 19.05 mW
each at their M6 pins, so the top's analysis carries the whole cluster's
current (macro power 82.1 mW of 84.7 mW).

Failing items
-------------

::

    FAIL  structure  unread_input: axi_araddr[0], axi_araddr[1], axi_awaddr[0], axi_awaddr[1]
    FAIL  drc        rule/M9.W.5: 14 of 'Max. width of M9 : 2000nm'
                     rule/V1.S.3: 38 of 'Min. corner-to-corner spacing between two V1 instances'
    FAIL  slack      setup/shift/SS: -0.16345 ns, core_rst_n to u_hot_table.init_index[6]
    FAIL  levels     build/signoff/mps_partition/report.json says FAIL
    ERROR record     runs/signoff.csv has no row for mps_cluster

- The byte offset of the AXI addresses is unread by design; the
  configuration now allows it with that reason.
- The top's M9 straps were drawn 12 um wide to fill the bumps; the deck
  allows 2 um, so each must become several straps.
- All 38 V1 markers touch a V1 row of the grid's M1-to-M5 via stacks, beside
  a router via or a V1 inside a scan flip-flop. The partition's grid had the
  same markers until it gained M2 rails.
- In ``shift`` the reset input's delay is referred to a register's clock
  arrival (0.48 ns), which the bound of ``set_max_delay -ignore_clock_latency``
  then charges. With the input delay on the clock alone the same layout
  reads +351.3 ps.
- The partition's report at the configured path was its fourth run, which
  lacked only its record; the fifth run, which passes, now stands there.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup at SS, func / shift
     - +48.6 ps / -163.5 ps
   * - hold at FF, func / shift
     - +4.2 ps / +4.6 ps
   * - IR drop, VDD and VSS
     - 1.18% (limit 1.8%)
   * - placed cells (top's own)
     - 18,106
   * - DRC markers judged
     - 52, in 217 of 1,085 windows
   * - global route overflow
     - 0

Second run: the grid and the reset inputs
-----------------------------------------

For the second run the top's M9 became 2 um straps, VDD and VSS alternating
every 3 um over the core, with the bump map regenerated. M2 rails now cap
the rail vias, and the reset inputs take their delay at the clock's edge.
The partition had meanwhile been redrawn to 75 x 213.84 um (its sixth run),
so the top was 342 x 316.17 um. ``signoff run signoff/mps_cluster.toml
--record`` ended SIGNOFF FAIL with 29 checks passed and one failed::

    PASS  drc          deck: ran 258 rules; 0 judged markers in 224 of the die's 1120 windows
    PASS  ir           drop/VDD: 0.67186 % (at most 1.8); drop/VSS: 0.83086 %
    PASS  slack        setup/shift/SS: 0.34354 ns, core_rst_n to mbist_fail$_SDFF_PP0_/D
    PASS  slack        hold/func/FF: 0.003008 ns, axi_wdata[0] to u_axi_slave.request_wdata[0]$_DFFE_PP_/D
    FAIL  slack        hold/shift/FF: -0.004822 ns, axi_wdata[0] to u_axi_slave.request_wdata[0]$_DFFE_PP_/D;
                       15 of 10497 endpoints miss, by 0.02621 ns in all

The M9 and V1 markers are gone and the drop fell from 1.18% to 0.83%, since
the narrow straps now cover the whole core rather than two columns a bump.
The reset paths pass in both modes.

In ``shift`` the AXI registers run on ``core_clk`` behind the test clock
mux, and their clock arrives about 40 ps after the mean of the core
registers, to which the shift constraints refer the AXI inputs. The flow
repaired hold in ``func`` only, where both ends are on ``axi_clk``, so 15
AXI data inputs missed hold in shift at FF. A stage between the tree and the
route now reads the shift constraints alone and repairs hold with a 10 ps
margin before the route stage repairs ``func``.

This run's row in ``runs/signoff.csv`` was not kept, because the partition
and the top were redrawn before the next run.

Third run: SIGNOFF PASS
-----------------------

The partitions were then widened to 81 um with 3.96 um channels, so the top
is 342 x 299.97 um, and a stage between the tree and the route repairs hold
in ``shift`` (82 buffers on 48 ends). The partition's ninth run, which
passes, stood at the configured report path. ``signoff run
signoff/mps_cluster.toml --record`` (six cores) ends SIGNOFF PASS, 30 checks
passed, and its figures are the top's rows in ``runs/signoff.csv``. Items of
its report, shortened::

    PASS  slack        setup/func/SS: 0.063697 ns, scan_en to u_partition1/scan_en
    PASS  slack        hold/func/FF: 0.007806 ns, within the hot table's scan chain
    PASS  slack        hold/shift/FF: 0.005606 ns, axi_wdata[14] to u_axi_slave.request_wdata[14]$_DFFE_PP_/D
    PASS  slack        setup/shift/SS: 0.32873 ns, core_rst_n to mbist_fail$_SDFF_PP0_/D
    PASS  ir           drop/VDD: 0.76357 % (at most 1.8), 5.34 mV at u_partition0; drop/VSS: 0.74614 %
    PASS  power        total: 84.82 mW on the run test=workload, mode func, corner TT
    PASS  drc          deck: ran 258 rules; 0 judged markers in 210 of the die's 1050 windows
    PASS  levels       mps_partition: build/signoff/mps_partition/report.json says PASS
    PASS  coverage     lines: 99.64 %, 831 of 834; branches: 98.454 %, 382 of 388
    PASS  mutants      all: 28 of 30 caught; control: 20 of 20 caught

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Third run
   * - die
     - 342 x 306.72 um
     - 342 x 299.97 um
   * - setup at SS, func / shift
     - +48.6 ps / -163.5 ps
     - +63.7 ps / +328.7 ps
   * - hold at FF, func / shift
     - +4.2 ps / +4.6 ps
     - +7.8 ps / +5.6 ps
   * - IR drop, VDD / VSS
     - 1.18% / 1.18%
     - 0.76% / 0.75%
   * - clock skew / insertion at SS
     - 27.7 ps / 484 ps
     - 17.9 ps / 464 ps
   * - placed cells (top's own, fill and taps aside)
     - 18,106
     - 20,365
   * - DRC markers judged
     - 52, in 217 of 1,085 windows
     - 0, in 210 of 1,050 windows

The picture ``top_routed.png`` beside this record is the third run's layout,
drawn by the flow's picture step (``make final-cluster``) and reduced to 800
pixels wide with ImageMagick's ``convert``. DRC is judged on a sample of
windows in each run; ``--only drc --seed 1`` drew 210 other windows of the
third run's layout and found no judged marker. The whole die was not
checked.

Fourth run: the wider top, SIGNOFF FAIL
---------------------------------------

With the partitions at 89.91 x 177.93 um, the top takes its width from them:
377.568 x 280.26 um, partitions at a 93.888 um pitch, channels of 3.978 um,
and an 8 x 6 bump map over the new outline. The fourth run, on the layouts
of commit ``187f0e8`` (before the scan chains were ordered by clock net),
passed every check but ``slack``::

    FAIL  slack        40 of 42 items passed
            fail hold/shift/TT: -0.000588 ns, axi_wdata[26] to u_axi_slave.request_wdata[26]$_DFFE_PP_/D; 3 of 10497 endpoints miss
            fail hold/shift/FF: -0.004518 ns, axi_wdata[26] to u_axi_slave.request_wdata[26]$_DFFE_PP_/D; 8 of 10497 endpoints miss

In shift the AXI registers are clocked through the test clock mux, 44 ps
after the mean of the core registers that the input budgets count from
(315.6 against 271 ps at FF), so these inputs need the most hold. The shift
hold stage had left them at +10 ps on its placement estimate, and routing
took 14.5 ps of that. That stage now repairs the AXI inputs against an input
delay 10 ps earlier than the constraints' own; the scan hops keep the common
margin. Its ``--record`` figures were overwritten by the fifth run.

Fifth run: SIGNOFF PASS
-----------------------

The fifth run, on the design sources of commit ``96a5c24`` (the scan chains
ordered by clock net at both levels, the AXI inputs' shift margin, and each
partition's clock delay sized among both threshold voltages), reading the
partition's twelfth run, ends SIGNOFF PASS with ``--record``, 30 checks
passed. Items of its report, shortened::

    PASS  slack        setup/func/SS: 0.10094 ns, u_registers.counter[0]$_SDFFE_PP0P_/QN to u_registers.counter[30]$_SDFFE_PP0P_/D
    PASS  slack        hold/func/FF: 0.009846 ns, u_registers.partition_rdata[127]$_DFFE_PP_/QN to u_event_merge...head_pc[30]$_DFF_P_/SI
    PASS  slack        setup/shift/SS: 0.23116 ns, core_rst_n to u_spill_engine.read_pointer[1]$_SDFFE_PP0P_/D
    PASS  slack        hold/shift/FF: 0.009846 ns, the same path as in func
    PASS  clocks       port_skew/func/SS/core_clk: 0.015387 ns (at most 0.058825); latency 508 ps, skew 28.1 ps
    PASS  ir           drop/VDD: 0.822 % (at most 1.8), 5.75 mV at u_partition2; drop/VSS: 0.84614 %, 5.92 mV at u_partition1
    PASS  power        total: 84.02 mW on the run test=workload, mode func, corner TT
    PASS  drc          deck: ran 258 rules; 0 judged markers in 221 of the die's 1102 windows
    PASS  coverage     lines: 99.64 %, 831 of 834; branches: 98.454 %, 382 of 388
    PASS  mutants      all: 29 of 30 caught; control: 20 of 20 caught

.. list-table::
   :header-rows: 1

   * - Figure
     - Third run
     - Fifth run
   * - die
     - 342 x 299.97 um
     - 377.568 x 280.26 um
   * - setup at SS, func / shift
     - +63.7 ps / +328.7 ps
     - +100.9 ps / +231.2 ps
   * - hold at FF, func / shift
     - +7.8 ps / +5.6 ps
     - +9.8 ps / +9.8 ps
   * - IR drop, VDD / VSS
     - 0.76% / 0.75%
     - 0.82% / 0.85%
   * - clock skew / insertion at SS
     - 17.9 ps / 464 ps
     - 28.1 ps / 508 ps
   * - placed cells (top's own, fill and taps aside)
     - 20,365
     - 18,245
   * - wire length
     - 282.3 mm
     - 297.5 mm
   * - DRC markers judged
     - 0, in 210 of 1,050 windows
     - 0, in 221 of 1,102 windows

The IR drop rose by 0.06 (VDD) and 0.10 (VSS) points, although the cluster
draws less (84.02 against 84.82 mW). The worst points lie at partition 2's
and partition 1's supply pins, about 31 and 30 um from the nearest bump of
their own net, where the third run's lay at partition 0. The cause was not
analysed further; both rails stay within the top's 1.8%.

The picture ``top_routed.png`` beside this record is the fifth run's layout,
drawn by the flow's picture step and reduced to 800 pixels wide with
ImageMagick's ``convert``.
