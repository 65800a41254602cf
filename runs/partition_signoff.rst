Partition: clock tree, routing and the first sign-off runs
===========================================================

The partition went from placement to GDS and views and through four full
sign-off runs (``signoff run signoff/mps_partition.toml``). The first routed
layout met timing at every corner; two checks failed on the layout and were
fixed in the power grid.

V1 spacing under the M5 straps
------------------------------

The first run's ``drc`` check found 24 markers of rule ``V1.S.3`` in its 36
windows, lined up under the M5 straps at their 10.8 um pitch. The grid went
straight from the M1 rails to M5, and its stacked vias left only 2 nm of M2
around them, beside the router's own V1 cuts. The grid now has M2 rails over
the M1 rails, joined M1 to M2 and M2 to M5. The default draw and seeds 1 to 3
were then clean.

IR drop in the middle band
--------------------------

On a copy of the configuration whose bench built, the ``ir`` check read
0.706% on VDD and 0.700% on VSS against the partition's 0.6%. The worst point
was a leaf clock buffer in the ingress area, at (41.5, 8.9) um. The M5 straps
of the middle band, at 10.8 um, carried the current to the M6 pins, and M6 at
the same pitch was the bottleneck. M6 was set to half the M5 pitch, 5.4 um;
M6 carries 18% of the signal wire, so routing lost nothing.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Fourth run
   * - ``drc`` markers judged
     - 24 (V1.S.3)
     - 0
   * - IR drop, VDD
     - 0.706%
     - 0.519%
   * - setup WNS at SS, func
     - +36.4 ps
     - +28.9 ps
   * - hold WNS at FF
     - +6.7 ps
     - +6.2 ps

Fourth run
----------

The fourth run passed every check but ``record``, which needs the run's
figures in ``runs/signoff.csv``. Lines of its report::

    PASS  slack        setup +28.9 ps at SS, hold +6.2 ps at FF
    PASS  clocks       latency 278 ps at SS, skew 26 ps, clock-pin slew 40.9 ps at TT
    PASS  drc          0 judged markers in 36 of 168 windows
    PASS  ir           0.519% (3.63 mV), limit 0.6%
    PASS  power        19.05 mW, of which 9.29 mW SRAM
    PASS  mutants      90% of 30, 95% of 20 in control logic
    PASS  coverage     98.9% of lines, 97.9% of branches
    FAIL  record       runs/signoff.csv has no row for mps_partition

The final layout holds 34,372 placed cells (without fill and taps): hold
repair added 3,749 buffers after the tree and 584 at global route, mostly on
the scan hops. Utilization is 55.6%, against the planned 53%, because the
floorplan's allowance for repair and hold buffers (10%) was below what the
routed layout needed (18%). DRC is judged on 36 of the die's 168 windows in
each draw; three draws were clean, the whole die was not checked.
