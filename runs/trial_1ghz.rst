Trial placement at 1.0 GHz
==========================

Base revision 3's RTL (commit e9d2a82's sources, unchanged) was synthesized
and placed with the 1.0 GHz constraints and SLVT allowed in layout, before
any fix, from commit d9a234a (the spare grid still at 31 um). The worst setup
path of each group of the Implementation plan was read at the slow corner
with wires estimated from the placement, by ``make path-groups-partition``
and ``make path-groups-cluster`` with ``PATH_GROUPS_STAGE=place`` (ideal
clocks, before timing repair) and ``PATH_GROUPS_STAGE=cts`` (the built tree
and the repair of setup and hold, which may swap cells to SLVT). Synthesis
itself had estimated the partition 113.9 ps short and the top 75.7 ps short
with ideal clocks and wires by fan-out.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Group
     - Placed (ps)
     - After the tree (ps)
     - Ends under 50 ps
     - Worst path after the tree
   * - bank loop, SRAM read to SRAM write
     - +56.5
     - +4.2
     - 77
     - ``g_bank[1].u_hist_bank`` regfile ``rdata_out[48]`` to ``wdata_in[21]``
   * - bank, SRAM read to event register
     - +39.7
     - +30.1
     - 38
     - ``g_bank[0].u_lat_bank`` regfile to ``u_event_slot.data[57]``
   * - register block counters
     - +97.7
     - +87.1
     - 0
     - ``u_event_slot.dropped`` to ``u_registers.counter[191]``
   * - ingress filter and hash
     - +100.1
     - +129.4
     - 0
     - ``scan_en`` to ``u_ingress.addr[21]``
   * - crossbar to the banks
     - +70.5
     - +64.0
     - 0
     - ``u_ingress.lat_bank[1]`` to ``g_bank[3].u_lat_bank.u_issue.forward``
   * - conflict queues and forwarding
     - +68.1
     - +45.7
     - 1
     - ``scan_en`` to a queue slot's clock gate
   * - reservoir
     - +29.5
     - +40.3
     - 7
     - ``u_reservoir.decide2_product0`` to an entry's clock gate
   * - event path to the north edge
     - +92.5
     - +72.6
     - 0
     - ``evt_ready`` to ``u_event_queue.evt_wait[2]``
   * - north outputs
     - +148.9
     - +93.7
     - 0
     - ``u_event_queue.evt_pc[6]`` to ``evt_pc[6]``
   * - north inputs
     - +80.3
     - +45.7
     - 1
     - ``scan_en`` to a queue slot's clock gate
   * - record inputs
     - +188.2
     - +159.3
     - 0
     - ``rec1_hart`` to ``u_ingress.rec_hart[1]``

The bank loop is the worst group after the tree. Its path runs from the
regfile's read data through the forwarding select, the counter and sum
adders (full adders, swapped to SLVT by the repair) and the threshold
compare to the write data. Three hold buffers stand on the write data's last
gate, because the same pin has short paths from the forwarding register;
they cost this path about 80 ps and the loop still closes. The repair
changed 6,294 cells, 3,906 of them to another threshold voltage, and left
2,535 SLVT cells in the partition's database after the tree.

Top
---

.. list-table::
   :header-rows: 1

   * - Group
     - Placed (ps)
     - After the tree (ps)
     - Ends under 50 ps
     - Worst path after the tree
   * - event merge and buffers
     - +163.1
     - +94.0
     - 0
     - ``scan_en`` to ``u_event_merge.u_output_gate``
   * - hot table, from its SRAMs
     - +331.6
     - +296.7
     - 0
     - read data to the BIST compare
   * - hot table, into its SRAMs, aging sweep and queue
     - +89.2
     - +37.4
     - 1
     - ``u_bank.entry[47]`` to ``wd_in[22]``
   * - spill
     - +77.9
     - +39.5
     - 2
     - ``u_registers.spill_threshold[3]`` to ``u_half_gate``
   * - register block
     - +7.5
     - +76.2
     - 0
     - ``age_interval[5]`` to ``interval_left[26]``
   * - AXI
     - +375.8
     - +138.0
     - 0
     - ``scan_en`` to ``u_axi_slave.request_wdata[5]``
   * - north outputs
     - +65.0
     - +17.1
     - 39
     - ``u_event_merge.evt_page[23]`` to ``evt_page[23]``
   * - AXI outputs
     - +520.4
     - +501.5
     - 0
     - ``u_axi_slave.state[1]`` to ``axi_arready``
   * - into the partitions
     - +64.7
     - +9.8
     - 2
     - ``scan_en`` to ``u_partition3/scan_en``
   * - out of the partitions
     - +203.4
     - +69.7
     - 0
     - ``u_partition3/scan_out[6]`` to ``scan_out[30]``

The hot table's read-modify-write has a register between the read and the
write, so no path runs from an SRAM's read to its write port; the report's
first group list asked for one and stopped with "no path in the group",
as a misspelt group must.

Outcome
-------

Every group is positive after the tree, so no RTL change was made and the
layout went on to routing. The trial layout, routed, was signed off at
1.0 GHz at the partition: setup +22.5 ps at SS (the bank loop,
``g_bank[0].u_lat_bank`` regfile ``rdata_out[7]`` to ``wdata_in[16]``), hold
+8.0 ps, and every check passed but ``record``, which needs the
configuration's first recorded run. Its register data pins gave the slack
that the spare grid at 1.0 GHz is derived from (Implementation plan, Spare
grid at 1.0 GHz). The top of this trial was not signed off; the layout was
built again with the 17.2 um spare grid.
