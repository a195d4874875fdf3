Runs 36 to 39: the derivative's energy to its goal
==================================================

Release 1.5 left the derivative ``passband_emulator_se`` at 433.3 pJ a cycle
on its workload (59.15 mW, run 34) against its goal of 400 pJ. These runs
take it to 395.8 pJ with two RTL measures and a correction of the flow's
estimates, all priced from run 34's per-instance table before they were made
(specification, section "Energy measures of release 1.6"). The layouts
below ran ``make se-gds`` at 5 to 8 threads; run 38's DEF is the same at 5
and at 8 threads.

RTL changes
-----------

Each change cites run 34's power report, since the derivative's RTL is frozen
at e39266a:

========  ===========================================================================
Commit    Change
========  ===========================================================================
957349e   Mechanical unit: the tap words, power copy, force term, held real part and
          held ``T(5)`` (123 registers) on five gates with their own load conditions
08df8d5   Mechanical unit: the squarer on a gate of its own, the unit's gate on the
          run and its pipeline alone
1bba4bc   Engine: one pass of the zero walk after ``run`` falls and after reset
========  ===========================================================================

After each commit the locked bench (16 runs), coverage, mutants, the model
check (10 cases), the case check, the change check and the four-state start
passed on its own copy of the derivative. The mutants give the same two
survivors as release 1.5 (squarer bit 22 and the engine's ``busy`` term).
``make se-state-clear`` passes on 1bba4bc and fails on release 1.5's engine,
which leaves state words unwritten when ``run`` is low for about 26 cycles
(``runs/signoff/se_1_6_rtl_checks.txt`` holds the checks of each commit);
``make se-state-clear-test`` shows it failing on an engine with no zero
writes and on one whose pass stops a slot short.

The first commit only stops clocks where the registers hold their value.
``make se-gate-proof`` proves its mechanical unit equal to the frozen one;
``make se-gate-proof-test`` shows the proof finding the difference in a copy
whose held-``T(5)`` gate opens a cycle late. The second commit also stops the
run's pipeline in cycles where it loaded values that nothing read, so the
checker found no relation between the registers within its 900 s budget; it
rests on the bench, the mutants and the model check.

Run 36: the first layout
------------------------

The flow's estimates now take the wire figures that the sign-off's
extraction gives on run 34's routed database (``estimate_rc_scale``), and
``port_register_limit`` comes from run 34's own outputs (1.52 ns). The tree
stage read its first tree as fitting:

.. code-block:: text

   tree targets: round 1, mean 1.631 ns, port registers 1.429 to 1.442 ns (aim 1.440), port lead asked 0.200, macro errors -0.008 -0.025

``signoff run --only power`` on this layout read 53.899 mW, 394.9 pJ. The
global route before detailed routing ended with 6 tracks of overflow on 6
gcell edges, four of them in the corridor east of the column at its south
corner and two at the west face of the coefficient macro A.

Runs 37 and 38: the overflow at its cause
-----------------------------------------

``make se-congestion-map`` showed the corridor east of the column carrying
the engine's nets from the field south of the column into the lowest
channel, 26 routes on 25 tracks. With the corridor at 21.6 um (one more
7.2 um gcell column, run 37) two edges remained, at the 512x64 macro's west
face, where its 64 read-data bits leave beside the state macro's read-back
data. With the west halo at 28.8 um as well (run 38), the route before
detailed routing ends with none:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          277403         96706           34.86%             0 /  0 /  0
   Total          2228830        453356           20.34%             0 /  0 /  0

Run 38 is also ``make signoff-se`` on this layout (commit 85cf82a plus the
benches and tables of later commits). Every check passes but ``goals``,
which failed only because the energy row of the pending list no longer
fails, and ``record``, which held run 34's figures. Run 39 is the same
layout with the row removed and ``RECORD=--record``.

Measures, priced and measured
-----------------------------

Run 38 against run 34 by measure (``runs/power_se_1_6.rst`` and
``runs/area_se_1_6.rst``, written by ``make power-table-se-rebuilt``):

=========================================  ======  ========  =========  ==========
Measure                                    Priced  Measured  Priced     Measured
                                           mW      mW        um2        um2
=========================================  ======  ========  =========  ==========
Zero walk, one pass (state units)            2.90      2.86       +100      +642
Mechanical unit, both gate measures          1.25      1.06     -2,050    -3,072
Estimates at extracted wire figures          --        1.20       --      -2,249
Total                                        4.15      5.12     -1,950    -4,679
=========================================  ======  ========  =========  ==========

The state units' area moved with their repairs, not with the walk, whose
counter gained one register. The unit's gate now opens in 0.452 of the
workload's cycles over 325 registers (0.665 over 537 in run 34), and the
squarer's in 0.570 over 89. The remaining 1.20 mW lies in the engine
(0.81 mW), the register file, the loader and the unattributed cells: with
its estimates at the extraction's figures, placement bought 445 fewer repair
cells (3,716 um2) and the tree 14 fewer cells (1,005 um2).

By class:

==============  ======  ======  ==========  ======  ======
Class           Run 34  Run 38  Difference  Run 34  Run 38
                mW      mW      mW          pJ      pJ
==============  ======  ======  ==========  ======  ======
flip-flops      20.753  20.124      -0.629   152.0   147.4
clock gates      0.359   0.397      +0.038     2.6     2.9
clock tree       8.332   7.470      -0.861    61.0    54.7
SRAM macros     14.884  11.970      -2.915   109.0    87.7
timing repair    3.750   3.386      -0.363    27.5    24.8
port buffers     0.033   0.031      -0.003     0.2     0.2
other logic     11.035  10.649      -0.386    80.8    78.0
Total           59.146  54.027      -5.119   433.3   395.8
==============  ======  ======  ==========  ======  ======

Measures weighed and not taken
------------------------------

* The tree builder's settings, tried on run 34's placement with the same
  estimate: a slew aim 1.2 times the library's, a 0.2 ns slew aim, a 0.3 ns
  skew limit and a 60 um cluster span gave 15.0 to 17.0 mW of tree at the
  slow corner against 15.0 mW as built. With the wire figures scaled before
  the build, the builder's mean rose from 1.676 to 1.934 ns for the same
  power, so it keeps the platform's figures.
* A clock gate in each of the 55 spare clusters (finding 38), tried in the
  derivative's settings alone on copies of the tree at commits 6cd544e and
  7586305, each laid out with and without the gates. The gate's enable went
  on a tie-low with room (the ties then carried 7, 8, 6 and 4 loads), its
  scan enable on ``scan_en``, and it stayed free of dont_touch; the tree
  builder built through all 55, and the spare check passed at every stage.
  The spare cells drew 0.54 mW less, but the trees came out costlier, so
  the whole block drew 0.24 mW less in one pair (54.027 to 53.790 mW) and
  0.33 mW more in the other (54.472 to 54.801 mW). The sign-off's
  constraint check failed on the gated layout in both modes: with the
  enable tied off the timer takes the gate's output as constant, so the
  110 spare flip-flops are unclocked, and 86 endpoints of the scan chains
  through them (two scan outputs and the scan inputs of the next
  flip-flops) are unconstrained. A trial round that moved one enable to a
  tie-high and used ``flop0`` as a copy of a drive-staging register
  clocked it 0.016 ns ahead of its neighbours at the slow corner, with
  +0.697 ns of hold there and +0.258 ns at the fast corner. With the goal
  met without it and the sign-off failing with it, the gate is not taken,
  and the shared spare scripts stay as released.
* Gates on the state wrappers' pin registers, the engine's sequencer and the
  converter port registers, for the reasons in the specification.

Tree and ports
--------------

The stage's reading now matches the routed tree. Run 38, slow corner:

==========================  ==============  ===========  ===========
Figure                      Tree stage      Routed       Run 34
                                            (sign-off    (sign-off
                                            parasitics)  parasitics)
==========================  ==============  ===========  ===========
Mean insertion, ns          1.435           1.428        1.765
Port registers, ns          1.228-1.242     1.184-1.202  1.295-1.320
Port skew, ns               0.207           0.244        0.470
``u_coef_a`` lead, ns       0.796           0.808        0.654
``u_coef_b`` lead, ns       0.791           0.775        0.758
Outputs' setup, ns          0.138, 0.251    0.277        0.212
==========================  ==============  ===========  ===========

The stage's outputs' setup is read on the tree as built and after the
repair of the placement. At the fast corner the coefficient macros lead by
0.347 and 0.339 ns, and
the registers that capture their read data keep 1.904 and 1.872 ns of hold.
The output stage from the register's clock pin to the port takes 0.816 ns at
the slow corner here, against run 34's 0.751 ns, so ``port_register_limit``
keeps 0.05 ns to spare on this layout.

Sign-off of runs 38 and 39
--------------------------

Run 39 is ``make signoff-se RECORD=--record THREADS=8`` on a fresh clone of
commit 6dd6200, 14 minutes. It rebuilt the same DEF (SHA-256
32a8a585...ff60d) and passed the whole sign-off, the lock aside, which does
not apply in a clone outside the project's folder (it passed on all five
configurations in the project, ``runs/signoff/lock_1_6.txt``):

.. code-block:: text

   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS passband_emulator_se: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The project's own checks passed in the same run: the routed floorplan check
(51.72%), the spare check at every stage, the four-state start, scan shift
through all 17 chains, the SRAM pin check, the change check, the tree check
on the sign-off's parasitics and ``make tree-lead-test`` (0.363 and 0.324 ns
without the lead). ``make views-se`` wrote the hand-off views of this
layout and read them back: PASS, 47 checks. The excerpts are ``se_run39_signoff.txt`` and
``se_run39_figures.txt`` under ``runs/signoff/``. Run 38, before the pending
row went:

.. code-block:: text

   FAIL  goals        10 of 11 items passed, 0 s
           fail pending/energy_per_cycle_pj: nothing fails under the pending row passband_emulator_se:goals:energy_per_cycle_pj: remove the row
   figures: ... power_mw=54.027 period_ns=7.326 setup_slack_ns=0.07241 hold_slack_ns=0.07498 ... energy_per_cycle_pj=395.8

Worst setup is +0.072 ns at the slow corner in function, the state Q macro's
read into ``u_engine.state_im[30]``, and worst hold +0.075 ns at the fast
corner. Utilization reads 51.72%, and no check was skipped but the four that
do not apply to the derivative (frozen, rebuilt, levels, faults).

.. image:: routed_se.png
   :width: 40%

Release run 40 (``make signoff RECORD=--release THREADS=8`` on a fresh clone
of commit 2d9d067, 88 minutes) rebuilt the derivative to the same DEF and
passed it with the release bars, with the four released revisions at their
checksums (``runs/signoff/run40_release.txt``).
