Release 1.1: the hart mute as a change to release 1.0
======================================================

Release 1.1 adds the mute bits of ``CTRL`` (Interface specification,
Filter). The change was made on release 1.0's final partition database by the
change stage (``make eco-partition``, ``flow/partition/eco.tcl``), as the
implementation plan describes it (Release 1.1: hart mute), and both levels
were signed off again with their change configurations
(``signoff/mps_partition_eco.toml``, ``signoff/mps_cluster_eco.toml``).
The figures below come from those runs, made with ``--record`` on the sources
of commit ``4bd8155``. The release run of commit ``79c3b19`` (the README,
Release 1.1) repeated them from a clean clone: the change stage wrote the
same DEF byte for byte, and both levels' figures equalled the record.

.. image:: partition_eco.png
   :width: 250
   :alt: the changed partition with the change's cells marked

.. image:: partition_eco_detail.png
   :width: 300
   :alt: the area of the change, gates in yellow and the two new registers in red

The change
----------

The netlist difference of the release's and the patched synthesis found six
changed endpoints: the two new registers ``u_registers.mute[1:0]``,
``u_ingress.qualify[1:0]`` and ``u_registers.cfg_rdata[4:3]``. Their new
cones hold 173 gates, fed by 103 nets of the start. Lines of the stage's
log::

    eco: 2 new registers, 6 endpoints, 173 gates, 103 nets into the cones
    eco: 65 cells swept
    eco: 7200 scan registers on the chains
    eco: u_registers.mute\[0\]$_DFFE_PP_ on clock net clknet_leaf_0__07779_, in scan chain 5 ahead of u_registers.freeze\[1\]$_DFFE_PP_
    eco: u_registers.mute\[1\]$_DFFE_PP_ on clock net clknet_leaf_4__07779_, in scan chain 7 ahead of u_registers.min_latency\[9\]$_DFFE_PP_
    eco: 175 cells added, 65 removed, 338 nets with new pins
    worst slack max 41.19
    worst slack min 7.50
    The run ends: pass.

The stage takes 9 seconds; its detailed route rerouted the changed nets in
one second. No repair buffer was needed: the new paths met setup and hold on
the global routes.

Two trial runs of the stage came before the review of the change (Design
review, Review of the hart mute change). The first put both new registers
into scan chain 5 (902 flops) and buffered three nets of the start that
feed the new cones, adding 178 cells; the review's cases M3 and M5 led to a
chain for each register and to holding every start net during repair.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (partition run 12)
     - Release 1.1 (change run)
   * - cells added, removed, moved, resized
     -
     - 175, 65, 0, 0 (bounds 183, 172, 0, 0)
   * - nets rerouted
     -
     - 417 (bound 690)
   * - placed cells
     - 31,717
     - 31,827
   * - setup at SS, func
     - +44.8 ps
     - +44.8 ps
   * - setup at TT and FF, func
     - +217.5 ps, +290.0 ps
     - +218.0 ps, +288.6 ps
   * - setup in shift, SS
     - +4,703.5 ps
     - +4,703.5 ps
   * - hold at FF, func and shift
     - +7.3 ps
     - +7.3 ps
   * - hold at SS and TT, func and shift
     - +22.9 ps, +18.9 ps
     - +22.9 ps, +18.3 ps
   * - IR drop at the workload's power, VDD and VSS
     - 0.422%, 0.437%
     - 0.422%, 0.437%
   * - power, workload at TT
     - 18.93 mW
     - 18.93 mW
   * - clock skew, latency at SS
     - 24.7 ps, 253.9 ps
     - 24.7 ps, 253.9 ps
   * - DRC judged markers, LVS
     - 0 in 36 windows, clean
     - 0 in 36 windows, clean
   * - wire
     - 286.7 mm
     - 288.0 mm

Lines of the change run's report::

    PASS  frozen       7 of 7 items passed
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass placement: 0 changes
            pass clock_tree: 0 changes
            pass listed: 0 frozen.except names that match no change
    PASS  equiv        6 of 6 items passed
            pass registers: 7202 of 7202 registers' next states proved equal to the synthesised netlist
            pass macros: 1235 of 1235 macro inputs proved equal to the synthesised netlist
    PASS  rtl          7 of 7 items passed
            pass registers: 6214 of 7202 registers' next states proved equal to the RTL
            pass random: 0 differences from the RTL in 64 random runs of 20000 cycles
    PASS  goals        10 of 10 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS mps_partition_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``rtl`` check proves 6,214 of the 7,202 registers' next states against the
RTL, against 6,372 of 7,200 in release 1.0's run, and rests the others on its
random runs, as there. The points that it leaves to the random runs
(``rtl/points.txt`` of the release run) lie in the same groups as release
1.0's, the histogram and latency banks' forwarding registers, event slots and
SRAM write data and the reservoir's multipliers and entry data, most of the
difference in the reservoir's entry data (411 points against 257). None is
in the change's logic: ``mute``, ``qualify`` and ``cfg_rdata`` are all
proved. Why the proofs of the reservoir's entries ended undecided more often
was not analysed; ``equiv`` proves all 7,202 registers against the patched
synthesis.

Top
---

The top's own layout is release 1.0's: ``make release-1.0`` holds its final
DEF to that release's digest, and its GDS is merged again with the changed
partition's. Its change run read the changed partition's abstract (equal byte
for byte to release 1.0's), timing views and GDS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (top run 5)
     - Release 1.1 (change run)
   * - cells added, removed, resized
     -
     - 0, 0, 0
   * - setup at SS, func and shift
     - +100.9 ps, +231.2 ps
     - +100.9 ps, +231.2 ps
   * - hold at FF, func and shift
     - +9.8 ps, +9.8 ps
     - +9.8 ps, +9.8 ps
   * - hold at SS, func and shift
     - +36.6 ps, +35.1 ps
     - +36.7 ps, +35.2 ps
   * - IR drop at the workload's power, VDD and VSS
     - 0.822%, 0.846%
     - 0.822%, 0.846%
   * - power, workload at TT
     - 84.02 mW
     - 84.03 mW
   * - DRC judged markers, LVS
     - 0 in 221 windows, clean
     - 0 in 221 windows, clean

Lines of the change run's report::

    PASS  frozen       4 of 4 items passed
            pass ports: 0 changes
            pass netlist: 0 changes
            pass clock_tree: 0 changes
            pass logic: 0 changes
    PASS  levels       1 of 1 items passed
            pass mps_partition: build/signoff/mps_partition_eco/report.json says PASS
    PASS  equiv        4410 of 4410 registers' next states proved equal to the synthesised netlist
    PASS  rtl          4410 of 4410 registers' next states proved equal to the RTL
    SIGNOFF PASS mps_cluster_eco: 31 passed; not applicable: antenna, faults, record

The frozen check starts from release 1.0's final netlist, since it takes no
start that equals the final DEF byte for byte, which the top's does. It
therefore judges ports, netlist, clock tree and logic, and the digest stands
for placement, pins and outline.

Own checks
----------

``make checks-eco`` ran the own checks on both change runs (in the working
tree at 11:32 UTC, and again in the release run). Lines of the release
run's log::

    PASS func   slow  setup     44.8 ps (tns 0.0)  hold     21.4 ps (tns 0.0)  copies 4  unannotated 0, partly 0
    PASS func   fast  setup    358.4 ps (tns 0.0)  hold      6.1 ps (tns 0.0)  copies 4  unannotated 0, partly 0
    PASS shift  fast  setup    696.7 ps (tns 0.0)  hold      6.0 ps (tns 0.0)  copies 4  unannotated 0, partly 0
    PASS scan shift of mps_partition: 8 chains, 965 shift cycles
    PASS scan shift of mps_cluster: 36 chains, 1503 shift cycles
    PASS utilization 51.9%, SLVT 0.0% of the cluster's cells (at most 28%)
    PASS static IR drop at 1.25 times the workload's power
    PASS clock gating of mps_cluster: 26103 of 33218 registers behind 257 gates
    36 mute writes checked, finished at edge 3070
    BENCH PASS

The scan shift check found chains 5 and 7 of the partition at 901 flops,
inverted, and the others at 900. Flat hold at FF in ``func`` reads 6.1 ps,
against 5.4 ps on release 1.0's layouts. At 1.25 times the workload's power
the drops add to 1.556% (VDD) and 1.604% (VSS) over all levels, as in
release 1.0.

Mutants
-------

The change run of the top had a new survivor, mutant 4, the hot table's sum
bit 11 of SRAM 0 stuck at 0 (caught in release 1.0 by the ``random`` run by
chance). The ``spill`` run now compares every bit of the sum in each hot
SRAM (``runs/mutants.rst``, Hot-table sum in release 1.1), and the release
run caught it:

.. list-table::
   :header-rows: 1

   * - Run
     - Partition, all and control
     - Top, all and control
   * - change runs (commit ``4bd8155``)
     - 29 of 30, 19 of 20 (survivors 7, 102)
     - 28 of 30, 20 of 20 (survivors 4, 14)
   * - release run (commit ``79c3b19``)
     - 29 of 30, 19 of 20 (survivors 7, 102)
     - 29 of 30, 20 of 20 (survivor 14)

No drawn mutant fell in the change's logic. Thirteen faults of the new logic
made by hand, and the mute bits applied one edge late or early, are each
caught (``runs/mute_bench.rst``).

DRC draws
---------

Beside the change run's own draw, four further draws of the ``drc`` check
were made on the changed partition (``signoff run
signoff/mps_partition_eco.toml --only drc --seed N``, each with its own
``--out``):

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows judged
     - Judged markers
   * - change run, and ``--seed`` 11, 12, 13, 14
     - 36 of 162 in each
     - 0 in each

Draws can overlap, and the whole die was not checked.

Not checked
-----------

- The change's own netlist comparison rests on random simulation for the
  endpoints that it finds unchanged; the sign-off's ``equiv`` proof covers
  them after the layout.
- No shift-mode simulation through the two lengthened chains was run by the
  sign-off itself; the own ``scan-shift`` check covers them (``make
  checks-eco``).
