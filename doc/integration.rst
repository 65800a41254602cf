Integration notes
=================

Oleander-MPS is delivered as one hardened block, ``mps_cluster``, which holds
four copies of the hardened partition ``mps_partition``. It sits beside the
cluster's four core tiles, takes their retired-load records on its south
edge, and talks to the trace fabric and the mesh stop on its north edge and to
the configuration master on its west edge. Ports, registers and protocols are
given in the Interface specification; sizes and budgets in the implementation
plan.


Views
-----

``make handoff`` builds the views that integration takes, under
``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - Contents
   * - GDS
     - partition and top
     - the routed layout, with the kit's cells and the SRAM macros merged
   * - LEF
     - partition and top
     - abstract with pins, obstructions and supply pins
   * - Liberty
     - partition
     - one view per corner, each written in a session of its own from a
       constraints file without driving cells
   * - netlist
     - partition and top
     - the final Verilog netlist
   * - SPEF
     - partition and top
     - parasitics for each corner
   * - SDC
     - partition and top
     - the constraints of each mode

Only views that match the signed-off run are handed over; the README states
which run that is.


Clocks and resets
-----------------

The clock controller drives ``core_clk`` and ``axi_clk``, with ``axi_clk``
at half the frequency of ``core_clk`` and each of its rising edges on a rising
edge of ``core_clk``. The two ports must stay within 20 ps of each other at the
cluster's pins, because register data passes between the two clocks without
synchronizers. The configuration master is clocked by the same ``axi_clk``.

``core_rst_n`` and ``axi_rst_n`` are asynchronous and active low. They must be
held low for at least 8 ``core_clk`` cycles and 4 ``axi_clk`` cycles with the
clocks running. Either may be pulsed alone.


Spill link
----------

The mesh stop owns the credits of the spill link. It returns one credit for
each 64-byte write that it can take, after reset and after every write that
it has consumed, and never returns more than 15 credits in all. While
``spill_link_reset`` is high it drops any write that it has only half
received, and after ``spill_link_reset`` falls it returns all its credits
again. A write is two beats in consecutive cycles, the second with
``spill_last``. The mesh stop has at most 15 write slots. When
``spill_link_reset`` rises it drops the open write and stops returning
credits, and still delivers its complete writes in order. After the fall it
returns one credit for each free slot, and one for each held write as that
write is delivered. The round trip of the link, from ``spill_link_reset`` to a
returned credit, must be shorter than the 8-cycle minimum core reset.


Trace fabric
------------

The event stream has no back-pressure. The fabric timestamps each event on
arrival; software subtracts a fixed offset of 7 cycles and the event's
``evt_wait`` to find the cycle in which the record entered its partition.


Power
-----

Supply comes from VDD and VSS bumps on a 50 um checkerboard array over the
cluster, landing on M9 straps. M8 and M9 carry power only. The bump map and
grid description are part of the hand-off.


Test
----

``test_mode`` selects ``core_clk`` for the AXI domain and bypasses the reset
synchronizers. In scan shift, ``scan_en`` and ``test_mode`` are 1 and
``core_clk`` runs at up to 100 MHz. The chains are ``scan_in[35:0]`` to
``scan_out[35:0]``: eight for each partition (bits 8p to 8p+7) and four for
the top (bits 32 to 35). A rising edge on ``mbist_start`` runs memory BIST
over all 39 SRAMs; ``mbist_done`` and ``mbist_fail`` report the result.
