Runs 15 to 17: spare cells and the area they need
=================================================

Run 15 is the base revision with the spare clusters and the area measures of
release 1.2, built from the RTL by ``make signoff RECORD=--record THREADS=8`` on
a fresh clone of commit c5b36a7 with an empty build folder and nothing
uncommitted. It ended in **SIGNOFF PASS** at 130 MHz (28 checks passed; lock,
frozen, rebuilt, levels, faults and record had nothing to judge, lock because
that clone has no lock copy beside it). Run 16 is the ECO revision, one round on
run 15's routed database in the same command, and ended in **SIGNOFF PASS** at
136.5 MHz (29 checks passed). The RTL is unchanged (freeze commit 644eb5a).
The project's own checks passed on both: the routed floorplan check, the spare
check on every stage DEF from global placement to the ECO database, the
four-state start, scan shift through all 17 chains of each routed netlist, the
SRAM pin check and, for the ECO, the frozen-supply check and the equivalence
proof against the base netlist. Run 17 is the trial of a metal-only change on a
copy of run 16's database (below). The excerpts are in ``runs/signoff/``:
``run15_full.txt``, ``run16_full.txt``, ``run15_eco_clock.txt`` and
``run17_trial.txt``.

The ``--record`` option wrote the figures of both runs to ``runs/signoff.csv``
in that clone, and a later checkout of ``runs/`` there reverted the file before
it was copied. It was written again from the figures of the two runs'
``report.json``, the same 17 and 18 figures to six digits.

.. image:: spares.png
   :width: 300

The picture is the routed base drawn from its GDS (Activ and Metal2), with a
red square of 60 um around each spare cluster (``make spare-picture``).

=================================  ====================  ====================  ====================  ====================
Figure                             Run 12, 1.1 base      Run 15, 1.2 base      Run 13, 1.1 ECO       Run 16, 1.2 ECO
=================================  ====================  ====================  ====================  ====================
Core clock                         7.692 ns              7.692 ns              7.326 ns              7.326 ns
Utilization, spares counted        52.46%                52.22%                52.46%                52.22%
Standard cells                     1,511,455 um2         1,500,106 um2         1,511,477 um2         1,500,137 um2
Energy per core cycle              661.8 pJ              667.6 pJ              660.3 pJ              666.1 pJ
Power, typical corner, workload    86.04 mW              86.79 mW              90.14 mW              90.93 mW
Setup, slow corner                 +0.219 ns             +0.250 ns             +0.091 ns             +0.122 ns
Hold, fast corner                  +0.072 ns             +0.086 ns             +0.072 ns             +0.086 ns
Static IR drop, VDD and VSS        0.111%, 0.108%        0.112%, 0.136%        0.116%, 0.113%        0.118%, 0.142%
First global route overflow        4 tracks              none                  not rerouted          not rerouted
Instances touched by the ECO                                                   3, 0.003%             5, 0.005%
Mutants, all and control           96.7%, 95%            100%, 95%             96.7%, 90%            96.7%, 90%
=================================  ====================  ====================  ====================  ====================

Utilization is 52.22% on both databases: inside 0.5 points of 52%, under the
aim of 52.4% by 8,400 um2, and 0.28 points under the limit. Energy stays under
the target of 692.3 pJ with 24.7 and 26.2 pJ to spare. The ECO round added four
hold buffers and resized one cell. The mutant figures count the gate-edge bench;
the release runs give the figures of the design's own bench.

Spares
------

``flow/spares.tcl`` put 87 clusters on the 200 um grid from (105, 130) um: 65
on the field, 20 in the five channels and 2 beside the microphonics sandwich.
No cluster stands more than 8.6 um from its node (the limit is 20 um), and the
worst point of the field is 182 um from a cluster (the check's limit is one
pitch in x and in y). The spare check read the same 1,653 cells, 24,467 um2,
with their masters, places and ties on every stage DEF of runs 15 and 16:

=========  =====  =========  =====
Kind       Cells  Kind       Cells
=========  =====  =========  =====
flop         174  xor           87
nand         174  mux           87
nor          174  aoi           87
inv          174  oai           87
buf           87  tielo        174
diode        174  tiehi        174
=========  =====  =========  =====

The spare flops sit in 10 of the 16 core chains (5 to 26 a chain), all on
``clk_core``, and run 15's core chains hold 575 flops each, one 576. The tree has
9,216 register sinks against 1.1's 9,042.

Their power, from each run's instance table (``runs/spare_power_base.txt``,
``runs/spare_power_eco.txt``): the spare flops draw 1.011 mW at 130 MHz and the
gates nothing, and the leaves that clock them give 0.686 mW in proportion to
the spare clock pins they drive, 1.70 mW in all (13.1 pJ a cycle, 9.8 uW a
flop), against the specification's estimate of 1.1 mW. The ECO revision reads
1.78 mW. The
upper levels of the tree are not apportioned. In the shift chains, 230 hold
cells stand on links into or out of spare flops.

Area
----

The area tables by class and by unit, each beside release 1.1, are
``runs/area_base.rst`` and ``runs/area_eco.rst`` (``make area-tables``). For
the base:

==============  ============  ============  ==========
Class           1.1 um2       1.2 um2       Difference
==============  ============  ============  ==========
Spare cells     0             24,467        +24,467
Flip-flops      580,777       579,659       -1,118
Clock gates     5,460         5,460         0
Clock tree      37,707        36,471        -1,236
Timing repair   143,486       116,185       -27,301
Port buffers    2,704         1,894         -809
Other logic     741,268       735,926       -5,342
Total           1,511,455     1,500,106     -11,349
==============  ============  ============  ==========

Other logic holds the ties: 438 outside the clusters against 1,918 (the
budget's grouping gave 441), which is -10,742 um2, so the rest of other logic
grew by 5,400 um2 where timing repair rebuilt less logic than in 1.1.

Each measure was judged by routing the flow to closure with and without it,
except the spares and ties, which are counted in run 15 itself. The layouts
were built from copies of the working tree on commit cc47d7f, before the flow
changes were committed, and none was signed off:

====================================  ==========  ==========  ================================
Measure                               Estimate    Result      Measured on
====================================  ==========  ==========  ================================
Shared ties                           -10,700     -10,742     run 15 against run 12
Hold margin at the SRAMs only, and    -4,500      -1,324      layout 2 against layout 1
recovery on closure parasitics
Repair priced for area                -14,000     -16,326     layout 5 against layout 2
Spare clusters                        +24,464     +24,467     run 15
Tree                                  +400        -1,236      run 15 against run 12
Total                                 -4,300      -11,349     run 15 against run 12
====================================  ==========  ==========  ================================

The layouts, each to closure at THREADS=4 (standard cells at closure, and the
closure's own setup and hold at 7.692 ns):

=======  =============================================  ============  ========  ========
Layout   Flow                                           Cells um2     Setup     Hold
=======  =============================================  ============  ========  ========
1        spares and shared ties, 1.1's repair           1,517,756     +0.127    +0.090
2        1 with the SRAM-only hold margin and the       1,516,432     +0.125    +0.088
         recovery round
3        2 with repair giving its surplus slack back    1,502,842     +0.168    +0.074
4        2 with 1% of period priced at 0.6% of area     1,504,357     +0.168    +0.069
5        2 with both, the flow of run 15                1,500,106     +0.205    +0.070
6        2 with no buffering in global placement        1,534,144     -0.089    +0.077
=======  =============================================  ============  ========  ========

The hold measure gave back 6,000 um2 of hold cells after the tree, but the
repairs on global routes and extracted wires put them back: layout 2 holds
29,357 um2 of hold cells against layout 1's 28,878. The recovery round resized
1,744 cells and gave 0.1% of the cell area. Both stay in the flow, the SRAM
margin because it puts the margin where the extraction needs it, but neither
gave what its estimate said. Layout 6 placed with no buffering and left the
repair to later stages, which took 17,700 um2 more and missed setup, so it was
not kept. Layout 5's area is run 15's to the square micron.

Tree and port registers
-----------------------

The tree was built again with the 174 spare flops as sinks, and checked with
``make eco-clock-check`` after the tree, before routing and on the routed base:

================================  ==============  ===================  ===================
Check                             Mean arrival    Port registers       Converter outputs
                                                                       at 7.326 ns
================================  ==============  ===================  ===================
``STAGE=tree``                    1.900 ns        latest 1.525 ns      (judged by the
                                                                       registers)
``STAGE=cts``, before routing     1.897 ns        1.488 to 1.521 ns    +0.056 ns
``STAGE=final``, routed base      1.813 ns        1.367 to 1.402 ns    +0.084 ns
Sign-off at 7.326 ns, routed      1.816 ns        earliest 1.370 ns    +0.122 ns
================================  ==============  ===================  ===================

Every check passed. The registers arrive by 1.402 ns at the slow corner,
against the limit of 1.68 ns, and lead the mean by 0.412 to 0.446 ns (asked
0.42 ns). The sign-off's clocks check reads the earliest 0.447 ns ahead of
the mean, 53 ps inside the 500 ps window (1.1: 56 ps). ``make eco-clock-check``
on the routed base passed slack and clocks at 7.326 ns with setup +0.122 ns
and hold +0.086 ns.

The tree's latency varied by placement as much as by its sinks. On layout 2's
placement, the tree came out at 1.68 to 2.15 ns with all spare flops, at 1.51
to 2.00 ns with none, and at 1.43 to 1.90 ns with the field's spare flops
alone, so no single cause could be fixed. Layout 2's tree failed the check
before routing (outputs -0.080 ns); run 15's flow built one 0.25 ns earlier.

Congestion
----------

The first global route of run 15 reports no overflow on any layer, and neither
does the route after the repairs (release 1.1: 4 tracks before the repairs).
The router's report file holds three markers of one track beside the west face
of the microphonics sandwich (x 922 to 950 um, y 1,109 to 1,123 um), which its
summary does not count, as in release 1.1. The map is ``runs/congestion.png``
(``make congestion-map``): vertical demand is above 80% on 1.19% of gcells
and over 100% on none.

Trial of a metal-only change
----------------------------

Run 17 is ``make trial`` and ``make trial-signoff`` on a copy of run 16's
database, in the clone of runs 15 and 16 brought to commit 7249065 (which
changed the trial, the Makefile and scripts only, so nothing of runs 15 and 16
was built again). ``eco/trial.tcl`` chose the cluster nearest the drive
staging's registers (``spare_r09_c01``, on the west edge) and the one nearest
the register file's (``spare_r08_c05``), 1,000 um apart, and made two changes
that keep function:

* ``u_drive.drive_iq[23]``, a register with reset 8 um from the west cluster,
  is cloned onto ``spare_r09_c01_flop0``: the spare's ``D`` leaves its tie for
  the original's data net, and one of the original's two loads
  (``_087983_/B``) moves to the spare's ``Q``. Clock, reset and scan enable
  were already the original's.
* ``net6759``, from a driver beside the north cluster to ``_131159_/B1`` 202
  um away, drives that load through ``spare_r08_c05_buf0``, whose input leaves
  its tie. The new net ``trial_buffered`` carries 204 um of wire.

Only the seven changed nets were routed again, and no cell or fill cell moved.
No changed net broke the antenna rule after routing, so no cluster diode was
joined. The steps took 0.5 s for the edits, 1.2 s for the global route, 1.7 s
for the detailed route and 3.8 s for the extraction and timing, 23 s with the
database read and written. ``make trial-metal`` compares the trial's DEF with
run 16's: every component and fill cell, the supply wiring and the pins are
unchanged, and so are the connections of every net but the round's own.

=========  ==================  =====================
Layer      Round's nets        Neighbours
=========  ==================  =====================
Metal1     -0.48 um            none
Via1       +11 -10             none
Metal2     +90.72 -100.35 um   none
Via2       +19 -14             none
Metal3     +295.08 -313.96 um  none
Via3       +10 -8              none
Metal4     +181.62 -168.90 um  none
Via4       +8 -2               none
Metal5     +216.66 -3.84 um    none
TopMetal1  unchanged           unchanged
=========  ==================  =====================

The round changed Metal1 to Metal5 and Via1 to Via4 on its own seven nets, and
the router moved no neighbouring wire. The timer read the clone's data input
at +3.938 ns of setup at 7.326 ns, its output at +1.119 ns, and the buffered
load at +2.660 ns.

``make trial-signoff`` ran frozen, equiv, rtl, routing, antenna, DRC, LVS and
timing (slack) at 136.5 MHz with ``signoff/passband_emulator_trial.toml``, whose
``[frozen]`` keeps ``base_layers``, ports, pins, pin order and outline against
run 16's DEF and TopMetal1 as a frozen layer. All eight passed (SIGNOFF
PARTIAL, as ``--only`` gives): frozen found no change of a cell, fill cell or
TopMetal1 shape, equiv and rtl proved the clone (30,320 compare points against
run 15's 30,296, 1,726 of them on random cycles), and setup and hold met
136.5 MHz in both modes at every corner. The trial is not a release revision,
and the excerpt is ``runs/signoff/run17_trial.txt``. The layer table in full is
``runs/trial_metal.rst``.
