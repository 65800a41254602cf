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

Sixth to ninth runs: the outline at RTL freeze
----------------------------------------------

Each of these runs is ``signoff run signoff/mps_partition.toml --record`` on
six cores, after the flow from the floorplan to GDS and views.

The sixth run kept the 75 um width and raised the floorplan's allowance for
repair, hold and port buffers from 10% to the 18% that the fifth layout
needed: 75.0 x 213.84 um, 53.2% of the routed core. It ended SIGNOFF PASS
(setup +42.4 ps at SS, hold +5.3 ps at FF, IR 0.516%). A review of the
outline then showed that the top's channels, not the core tiles, held the
partition to 75 um, and the channels were narrowed to 3.96 um so that each
partition is 81 um wide.

The seventh run, at 81.0 x 197.64 um, failed one check::

    FAIL  ir           drop/VDD: 0.81157 % (at most 0.6), 5.68 mV at sram_clock_buffer4279 (14.31, 126.09)
                       drop/VSS: 0.84171 % (at most 0.6), 5.89 mV at sram_clock_buffer4285 (66.69, 62.1)

The drop map peaked in the rows beside the SRAM pins, between the SRAM
columns and the middle band of M5 straps. Those rows have no strap of their
own (the SRAM buses turn from M4 to M5 there), and the middle band, centred,
now began 3.2 um further in than at 75 um. The band's outer pairs were set
at its edges. The eighth run still failed, at 0.635% (VDD) and 0.612%
(VSS), at ``sram_clock_buffer4281`` (10.96, 62.37), the leaf buffer that
drives one SRAM's clock pin and stands beside it. The SRAM clock buffers now
stand under the nearest M5 strap, as at the top.

The ninth run ends SIGNOFF PASS, 28 checks passed. Items of its report,
shortened::

    PASS  slack        setup/func/SS: 0.025063 ns, a histogram bank's rdata_out[0] to its wdata_in
    PASS  slack        hold/func/FF: 0.004743 ns, a queue slot's data[95] to another slot's data[93]
    PASS  clocks       port_skew/func/SS/core_clk: 0.01503 ns (at most 0.058825); latency 279 ps, skew 25 ps
    PASS  clocks       slew/func/TT: 40.409 ps (at most 60)
    PASS  ir           drop/VDD: 0.426 % (at most 0.6), 2.98 mV at input3492 (30.564, 1.35)
    PASS  power        total: 18.98 mW on the run test=workload, mode func, corner TT
    PASS  drc          deck: ran 258 rules; 0 judged markers in 36 of the die's 180 windows
    PASS  coverage     lines: 99.78 %, 453 of 454; branches: 98.953 %, 189 of 191
    PASS  mutants      all: 29 of 30 caught; control: 19 of 20 caught
    PASS  goals        die_area_um2: 16009 (at least 16008, at most 16010)

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth run
     - Sixth run
     - Ninth run
   * - die
     - 75.0 x 204.39 um
     - 75.0 x 213.84 um
     - 81.0 x 197.64 um
   * - utilization of the routed core
     - 55.6%
     - 53.2%
     - 52.9% (8,158 of 15,412 um2)
   * - placed cells, fill and taps aside
     - 34,372
     - 34,539
     - 34,195
   * - setup WNS at SS, func
     - +28.9 ps
     - +42.4 ps
     - +25.1 ps
   * - hold WNS at FF
     - +6.2 ps
     - +5.3 ps
     - +4.7 ps
   * - IR drop, VDD
     - 0.519%
     - 0.516%
     - 0.426%
   * - power, workload at TT
     - 19.05 mW
     - 19.18 mW
     - 18.98 mW

DRC is judged on 36 of the die's 180 windows in each run. On the ninth
run's layout, ``signoff run signoff/mps_partition.toml --only drc --seed 1``
and ``--seed 2`` drew other windows and found no judged marker; the whole
die was not checked.

Tenth to twelfth runs: the 2:1 outline
--------------------------------------

The partition was reshaped to about 2:1 on the area frozen at RTL freeze
(89.91 x 177.93 um, core 87.75 x 175.77 um, 2.00 times as tall as wide).
The tenth run, on commit ``1f2e9d9``, passed every check but ``record``,
whose figures still were those of the ninth run (setup +49.7 ps, hold +6.7
ps). The tie cells of each SRAM were then merged into one, and the
eleventh run, on ``d1a1623``, ended SIGNOFF PASS with ``--record`` (setup
+46.0 ps, hold +6.8 ps).

The scan chains were then ordered by clock net after the tree (Cells
against the estimate). The first run of that layout, in a second checkout,
failed the ``rtl`` check::

    FAIL  rtl          4 of 6 items passed
            fail registers: 40 of 7200 registers' next states differ from the RTL: u_registers.cfg_rdata[11], ...
            error macros: 373 of 1235 macro inputs are undecided, with differences elsewhere

The reordering had moved the first pin on the way from a chain's last flop
to its scan output, and at some chains that pin was a repair buffer that
also drove logic. The pin that moves is now found back from the port over
buffers that drive nothing else. ``--only rtl,equiv`` on the rebuilt
layout passed, and the twelfth run, on ``a8a37f2`` (the partition's inputs
are the same at ``96a5c24``), ends SIGNOFF PASS with ``--record``, 28 checks
passed. Items of its report, shortened::

    PASS  slack        setup/func/SS: 0.044794 ns, g_bank[0].u_hist_bank...macro_128x64.u_macro/rdata_out[36] to .../wdata_in[3]
    PASS  slack        hold/func/FF: 0.007313 ns, g_bank[3]...g_slot[2].data[105]$_DFF_P_/QN to g_bank[2]...g_slot[0].data[61]$_DFF_P_/SI
    PASS  clocks       port_skew/func/SS/core_clk: 0.015871 ns (at most 0.058825); latency 254 ps, skew 24.7 ps
    PASS  ir           drop/VDD: 0.422 % (at most 0.6), 2.95 mV; drop/VSS: 0.43686 %, 3.06 mV
    PASS  power        total: 18.93 mW on the run test=workload, mode func, corner TT
    PASS  drc          deck: ran 258 rules; 0 judged markers in 36 of the die's 162 windows
    PASS  mutants      all: 29 of 30 caught; control: 19 of 20 caught
    PASS  goals        die_area_um2: 15998 (at least 15850, at most 16170; the project's 15997 to 15999)

.. list-table::
   :header-rows: 1

   * - Figure
     - Ninth run
     - Twelfth run
   * - die
     - 81.0 x 197.64 um
     - 89.91 x 177.93 um
   * - core, height over width
     - 2.48
     - 2.00
   * - utilization of the routed core
     - 52.9%
     - 51.8% (7,926 of 15,424 um2)
   * - placed cells, fill and taps aside
     - 34,195
     - 31,717
   * - wire length
     - 279.2 mm
     - 286.7 mm
   * - setup WNS at SS, func
     - +25.1 ps
     - +44.8 ps
   * - hold WNS at FF
     - +4.7 ps
     - +7.3 ps
   * - IR drop, VDD / VSS
     - 0.426% / 0.404%
     - 0.422% / 0.437%
   * - clock skew / insertion at SS
     - 25 ps / 279 ps
     - 24.7 ps / 254 ps
   * - power, workload at TT
     - 18.98 mW
     - 18.93 mW

The picture ``partition_routed.png`` beside this record is the twelfth
run's layout.
