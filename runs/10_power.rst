Runs 12 and 13: power recovery of release 1.1
=============================================

Run 12 is the base revision on the RTL of commit 644eb5a (stage gates, coupling
rings and once-per-transfer gates), built from the RTL by ``make signoff
RECORD=--record THREADS=8`` on commit de1be37. It ended in **SIGNOFF PASS** at
130 MHz (29 checks passed; frozen, rebuilt, levels, faults and record had
nothing to judge). Run 13 is the ECO revision, one round on run 12's routed
database in the same command, and ended in **SIGNOFF PASS** at 136.5 MHz (30
checks passed). The project's own checks passed on both: the routed
floorplan check, the four-state start, scan shift through all 17 chains of
each routed netlist, the SRAM pin check and, for the ECO, the frozen-supply
check and the equivalence proof against the base netlist. The excerpts are
``runs/signoff/run12_full.txt``, ``runs/signoff/run13_full.txt`` and, for
the checks at 7.326 ns, ``runs/signoff/run12_eco_clock.txt``. Of the layout's
inputs, commit 4144fc9 changed only the tree check's limit, and the base and
ECO DEFs rebuild bit for bit there.

.. image:: routed.png
   :width: 300

================================  ====================  ====================  ====================
Figure                            Release 1.0 base      Run 12, base          Run 13, ECO
================================  ====================  ====================  ====================
Core clock                        7.692 ns              7.692 ns              7.326 ns
Energy per core cycle             772.1 pJ              661.8 pJ              660.3 pJ
Power, typical corner, workload   100.37 mW             86.04 mW              90.14 mW
Setup, slow corner                +0.220 ns             +0.219 ns             +0.091 ns
Hold, fast corner                 +0.100 ns             +0.072 ns             +0.072 ns
Utilization                       52.08%                52.46%                52.46%
Static IR drop, VDD and VSS       0.147%, 0.13%         0.111%, 0.108%        0.116%, 0.113%
Mutants, all and control          96.7%, 80%            96.7%, 95%            96.7%, 90%
Instances touched by the ECO                                                  3, 0.003%
================================  ====================  ====================  ====================

The ECO revision of release 1.0 drew 105.17 mW, 770.5 pJ per cycle. Both
revisions now meet the target of 692.3 pJ, with 30.5 pJ and 32.0 pJ to spare.
The mutant figures count the gate-edge bench; by the design's own bench alone,
which binds at a release, they are 96.7% and 80% in both runs.

Run 12's draw left two survivors. Survivor 14 is ``scan_en`` stuck at 1 at
the test enable of one of the mechanical unit's resonance gates, which opens
that gate in every cycle. The gate-edge bench judged the mechanical gates by
no opening condition, so it now also fails on any gate whose test enable is
high while ``scan_en`` is low (commit 35ebce3, with a stuck-open copy that it
catches). Run 13 was built from the same commit as run 12, but its mutant and
coverage checks ran that bench as it stood in the working tree, before the
commit. Survivor 99 of the control draw (a state read-back granted while port
B writes the same word) is the one that release 1.0 also left: only the
wrapper's assertion sees it, and mutant runs leave assertions out.

Where the power went
--------------------

The class and unit tables of both revisions, each beside release 1.0's, are
``runs/power_base.rst`` and ``runs/power_eco.rst`` (``make power-tables``).
For the base at 130 MHz:

===============  =======  =======  ==========
Class            1.0 mW   1.1 mW   Difference
===============  =======  =======  ==========
Flip-flops       39.91    29.09    -10.82
Clock tree       16.69    11.51    -5.18
Clock gates      0.10     0.57     +0.47
SRAM macros      21.45    21.45    0.00
Timing repair    6.36     7.56     +1.20
Other logic      15.86    15.86    0.00
Total            100.37   86.04    -14.33
===============  =======  =======  ==========

By unit, the engines fell from 26.5 and 25.8 mW to 23.6 and 22.6 mW, the
coefficient and microphonics memories by 0.35 to 0.6 mW each, the drive
staging by 1.25 mW and the shared part of the tree by 1.58 mW. Timing repair
rose by 1.2 mW (1,974 more cells), because setup is now repaired at 7.326 ns
from the tree on.

Each measure's estimate against what it saved in its own registers and gates
(``runs/power_measured.rst``):

=================================================  ========  ========
Measure                                            Estimate  Measured
=================================================  ========  ========
Stage gates in the engines                         2.41      2.51
Ring for the probe and reflection couplings        2.53      2.81
Ring for the drive coupling                        0.65      0.73
Gates on coefficient memories, loader read data    1.21      0.98
Gates on coefficient memories, loader write data   0.62      0.61
Gates on microphonics memories, loader read data   0.45      0.41
Gates on microphonics memories, loader write data  0.45      0.41
Gates on state memories, read-back data            0.60      0.41
Gates on drive staging words                       0.87      0.86
Gates on combiner sums                             0.34      0.34
Gates on loader command registers                  0.22      0.22
Gates on loader holding register                   0.15      0.14
Gates on engine cavity detune                      0.08      0.07
Total                                              10.58     10.49
=================================================  ========  ========

Both columns are in mW and count only the registers and the gates. The budget
put 4.59 mW more in the tree below the gates, and the tree class fell by
5.18 mW. The read-data gates of the memories saved less than estimated, because
their captured words are wide and still toggle on the data pins.

Tree
----

The tree was asked for a port register lead of 0.42 ns. ``make eco-clock-check
STAGE=tree`` right after it read a mean insertion of 1.823 ns at the slow
corner on placement parasitics, the converter port registers 0.38 to 0.42 ns
ahead and the latest at 1.442 ns. ``STAGE=cts`` after the
repair at 7.326 ns read the converter outputs at +0.132 ns and the engines at
+0.207 ns. At sign-off the mean arrival is 1.795 ns and the earliest port
register 1.351 ns, 0.444 ns ahead (window 0.5 ns), and the converter outputs
keep +0.381 ns at 7.692 ns and +0.253 ns at 7.326 ns, the inputs +0.219 ns and
+0.091 ns. Release 1.0's registers sat at 1.66 ns with the outputs at
+0.092 ns at 7.326 ns.

Two other leads were tried on the same netlist. Asked for 0.38 ns, the tree came
out with a mean of 2.120 ns and the port registers at 1.772 ns, and the tree
check stopped the flow before routing (``runs/signoff/tree_check_lead038.txt``;
its limit was then 1.75 ns, and is now 1.68 ns, the figure that run 12's
0.655 ns of clock to output and port buffer leave). Asked for 0.40 ns, the mean was
1.974 ns and the outputs kept only +0.028 ns after repair. The tree builder's
result moves a lot with the latencies asked of it, so the lead was set back to
0.42 ns.

Gate enables
------------

``make gate-slack`` times every gate's enable at each corner, in a session a
corner, on the sign-off's parasitics. The worst enables:

==================================================  ==========  =========  ==========  =========
Gates                                               Base setup  Base hold  ECO setup   ECO hold
==================================================  ==========  =========  ==========  =========
Engine stage gates (68)                             +4.433      +0.350     +4.067      +0.350
Coupling rings and output registers (26)            +3.591      +0.292     +3.225      +0.292
Drive rings and output registers (14)               +3.781      +0.288     +3.415      +0.288
Cavity detune (2)                                   +3.891      +0.366     +3.525      +0.366
Memory wrappers (18)                                +0.833      +0.350     +0.467      +0.350
Drive staging words (6)                             +3.599      +0.419     +3.233      +0.419
Combiner sums (1)                                   +5.882      +0.396     +5.516      +0.396
Loader command and holding (2)                      +4.041      +0.540     +3.675      +0.540
Mechanical unit and register banks, as in 1.0 (40)  +2.141      +0.347     +1.775      +0.347
==================================================  ==========  =========  ==========  =========

Setup is at the slow corner and hold at the fast corner, in ns. The closest
setup is the memory wrappers' write-data gate, whose enable comes from the
loader's grant across the die.

ECO round
---------

Run 12 meets 7.326 ns before the ECO (``make eco-clock-check``: +0.091 ns of
setup, the clocks check passing). Its closest ends are the converter inputs,
which carry the delay cells of the fast corner's hold, then the engines' pair
sums at +0.19 ns and the outputs at +0.24 ns. A first round with a setup margin
of 0.15 ns upsized five of the inputs' delay cells and lost 4 ps, so the round
keeps a margin of 0.05 ns and repairs hold: three hold buffers, proved equal to
the base netlist, with the frozen check and the supply check passing. It gains
no setup; the revision's margin at 136.5 MHz comes from closing the base at
7.326 ns.

Hand-off views
--------------

``make views`` wrote both revisions' views from runs 12 and 13, and
``scripts/check_views.py`` read each set back with 47 checks passing: pins
against the RTL, each LEF pin's layer and rectangles against the routed DEF,
setup and hold arcs to its clock on every synchronous input and a
clock-to-output arc on every output of each Liberty file, and no handed-off
file naming a path outside the views. The SDC of each mode is now written by
the timer on the routed database, with numbers only. ``make views-test``
caught all 24 damaged copies of the base's views.

Left open and weaknesses
------------------------

* The global route before the repairs overflows by 4 tracks on 4 gcell edges
  in the strip east of the macro column, where release 1.0 had none. The
  route after the repairs has none (its final congestion report reads 0 on
  every layer), and the routing and DRC checks pass. That route's congestion
  report file still holds 37 markers of an earlier route in the same session
  (the router warns so), and ``runs/congestion.png`` marks them.
* Utilization is 52.46%, 0.04 points inside the limit of 52.5%.
* The earliest converter port register is 0.444 ns ahead of the mean, 56 ps
  inside the sign-off's window, and the tree is frozen in the ECO.
* The ECO round gains no setup; it only repairs hold.
* The gate-edge bench does not judge the 39 gates of the mechanical unit by
  their opening condition, only that their test enable stays low in function.
  It counts for mutants and coverage, not at a release.
* Survivor 99 of the control draw stays, as in release 1.0.
* The sign-off's rtl check rests 1,733 of 30,296 compare points (the engines'
  squaring path) on 20,000 random cycles instead of a proof, as release 1.0
  did for 1,747.
