Top: first floorplan and placement
==================================

The first run of ``mps_cluster`` through placement read the partition's
abstract (75 x 204.39 um, from its LEF) and built the top around it: a die of
342 x 306.72 um, the four partitions 86.976 um apart on the M5 track grid, so
the channels are 11.976 um, a record strip of 4.05 um and a shared strip of
about 96 um. The height is 56.7 um above the planned 250 um, because the
partition is taller than planned (see partition_first_placement).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Registers
     - Cell area (um2)
     - Timing at SS
   * - synthesis (partitions as black boxes)
     - 12,907
     - 4,410
     - 2,062
     - estimate -108 ps before repair
   * - placement
     - 15,988, and 4,114 taps
     - 4,410, of which 4,406 scan flip-flops
     - 2,636
     - WNS +6.7 ps, TNS 0, hold +27 ps (ideal clocks)

Worst paths at SS after placement: the register read mux into the response
register (+6.7 ps), ``evt_`` and ``spill_`` outputs (+99 ps), the hot-table
write data into its SRAM (+54 ps), records through their port buffers into
the partitions (+389 ps), partition events into the merge buffers (+500 ps).

One path was found through the reset synchronizers' test bypass: synthesis
had folded the bypass mux into the gates of the AXI ready outputs, where the
functional case value of ``test_mode`` could not reach the timer, and
``axi_rst_n`` to ``axi_awready`` read -9 ps in ``func`` and -258 ps in
``shift``. The bypass is now two fixed cells in ``mps_reset_sync``, so the
case value reaches the timer and no false path is needed in ``func``. In
``shift`` the tester holds both resets, and the path to the ready outputs has
a false path with that reason.

The merge's input buffers are held in regions just above each partition's
north pins, because the event latency allows no wire stage. Four scan
chains: one of the 89 AXI-domain flip-flops and three of 1,439 core-domain
flip-flops each, stitched by location from the west edge.
