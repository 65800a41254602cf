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
