Runs 28 and 29: the single-engine derivative, its bench and first placement
============================================================================

Release 1.5 starts the single-engine derivative, ``passband_emulator_se``:
release 1.3's function on one mode engine, a 32-cycle frame and seven SRAM
macros, laid out at 136.5 MHz (7.326 ns) from its first synthesis. Its
sources are ``build/se/src``, the tree with ``eco/missed_flags.patch`` applied
and the changes of ``se/`` laid over it (``make se-src``). Run 28 is its first
synthesis and placement, run 29 its bench, coverage and mutants through the
sign-off command, both on the RTL of commit cfbab93.

Model and cases
---------------

The derivative's model and generator are the released ones with the patches
in ``se/patches/`` (8 and 9 hunks). ``make se-model-check`` runs each of the
nine released cases' stimuli, mapped onto the 32-cycle frame, and those of
the new case ``detune_walk``, through the released model and the derivative's,
and finds the same outputs, write-backs, flag values and run count, sample
for sample, on all ten. ``detune_walk`` moves every cavity's ``T(c)``, ``T(5)``
included, on every one of its 53 runs. ``make se-model-test`` shows the check
refusing 13 bad inputs, among them a derivative model that takes ``T(5)`` one
run early, which only ``detune_walk`` catches. ``make se-cases-check``
compares ``se/cases`` with what the generator writes.

Bench, coverage and mutants (run 29)
------------------------------------

``make se-bench-check`` (``signoff run signoff/passband_emulator_se.toml
--only lock,design,bench,coverage,mutants``) took 5 minutes 9 seconds:

==========  =====================  =================================================
Check       Items                  Figures
==========  =====================  =================================================
lock        3 of 3
design      14 of 14
bench       16 of 16               frame 32 cycles, latency 29 cycles (limits 32, 32)
coverage    5 of 5                 100% of lines and 100% of branches
mutants     2 of 2                 96.7% of all (bar 85%), 95.0% of control (bar 70%)
==========  =====================  =================================================

The bench is the released one with ``se/patches/passband_emulator_tb.patch``
(18 hunks: the frame constant, output spacing, prefetch lead, frame counts of
each test and ``IDENTITY``), written from the specification without the RTL.
Its twelve runs are the released ones, with the released run at 7.326 ns
folded into the plain ``set_switch`` run, since every run takes the
derivative's clock, and a run of ``detune_walk``. All twelve also pass in
the four-state simulator with the RTL's assertions on (``make se-bench-sim``,
10 seconds), which the sign-off's two-state build leaves out. That run found the combiner's
first pair assertion failing after a 2.5 ns core reset between a cavity's two
pair sums: it looked back across the reset. The assertions now look back from
the second pair sum only (commit cfbab93), and a copy of the engine whose
``pair_second`` is stuck at 1 still fails them. ``make se-bench-sim`` fails
on the core reset run with the earlier combiner.

Two mutants survive, both without an effect at the ports:

* Survivor 13 inverts bit 22 of one of the twenty adders of the squarer that
  forms ``d * d``. ``e`` takes bits 27 and up of ``d * d + 2^26``, so bit 22
  matters only where a later addition carries out of it. From adder 11 on,
  no later term reaches bit 22, and a model of the mutation there changes
  ``e`` for none of the cases' ``d`` values. In adders 0, 5 and 10 it changes
  1,701 to 1,788 of the 2,411 workload outputs, which the bench compares, so
  the survivor lies in adders 11 to 19 and is equivalent.
* Survivor 91 drops one term of ``busy``, so the zero walk can start while
  the last slots of a cancelled run are still in flight after ``run`` falls.
  Those slots write zero in any case. The walk's write can meet a slot's read
  on the same word, which only the wrapper's assertion sees, and mutant runs
  leave assertions out. The walk also reaches its slots a few cycles sooner,
  which shows only if ``run`` is set again before the walk ends, and the
  specification does not fix the states in that case.

Synthesis (run 28)
------------------

``make se-synth`` at 7.326 ns: 54,318 cells and 6,330 flip-flops, under the
limit of 64,000 (the plan's estimate was 57,000 and 6,500). By unit
(``runs/units_se.rst``):

=============================================  =======  =======
Unit                                             Cells    Flops
=============================================  =======  =======
mode_engine                                      36294     2629
mechanical_detuning                              10554     1551
register_file                                     3494      765
output_combiner                                   1237      300
passband_emulator (wrappers, synchronizers)       1155      623
drive_staging                                      814      280
coefficient_loader                                 509       86
ahb_bridge                                         365       96
Total                                            54422     6330
=============================================  =======  =======

The energy budget drawn from it and run 22's table by unit is 400 pJ per
cycle (specification, section "Single-engine derivative", "Energy"), now a
goal of the derivative's configuration.

First placement (run 28)
------------------------

The outline from the count is a core of 1472.16 by 2067.66 um (die 1492.32
by 2090.34 um) for 52%. The column of seven macros stands at the north end
of the east edge, 1,508 um high from y = 571 um, with channels of 199 um.
``make se-detail`` placed it with scan flops, clock gates, the derates of 5%
and 0.2198 ns of setup uncertainty, at the slow corner with ideal clocks, in
under a minute from floorplan to detailed placement at 4 threads: 51%
utilization by the placer's count.

Density of the global placement by region (``make se-density-map``,
``runs/se_density_global.png``):

=======================================  ========  =========  =======
Region                                   Free mm2  Cells mm2  Density
=======================================  ========  =========  =======
field west of the engine's sandwiches       0.648      0.306    47.2%
field west of the microphonics              0.266      0.122    46.0%
field under the column                      0.810      0.374    46.1%
channels of the column                      0.597      0.118    19.7%
whole core                                  2.320      0.919    39.6%
=======================================  ========  =========  =======

Every field region holds 46 to 47%, under the 70% that the floorplan was
planned to, and 36 of 6,056 open bins of 20 um pass 70%. The engine spreads
from its sandwiches into the field under the column, as planned.

Path classes at placement (``make se-path-classes``,
``runs/signoff/se_run28_classes_placed.txt``): 246 endpoints fail, -0.539 ns
at worst and -52.80 ns in all, in four classes, all of them the 512x64 reads:

========================================  =========  ========  =====  =======
Class                                     Endpoints  Worst ns  Depth  Delay
========================================  =========  ========  =====  =======
``u_coef_a`` macro to ``coefficient_a``          54    -0.539      5    7.201
``u_coef_a`` macro to its read-back              64    -0.457      5    7.221
``u_coef_b`` macro to ``coefficient_b``          64    -0.340      3    7.097
``u_coef_b`` macro to its read-back              64    -0.338      3    7.096
========================================  =========  ========  =====  =======

The macro gives its data 6.844 ns after its clock, and the capture register's
setup is 0.444 ns. Every register-to-register class meets the period. Timed
as if the SRAMs were clocked 0.8 ns ahead of the mean (``CLASS_SRAM_LEAD=0.8``,
``runs/signoff/se_run28_classes_lead0.8.txt``), nothing fails: the closest
endpoints are the engine's ``k * D`` product at +0.075 ns and the 512x64 reads
at +0.261 ns, and no path into a macro pin comes within 3 ns.

The worst miss with ideal clocks is 7.4% of the period, over the plan's bar
of 5% before the tree. It lies in the one class that the planned macro lead
answers, so no RTL change is proposed for it.

What the next issue must do
---------------------------

* Build the tree with the coefficient macros about 0.8 ns ahead of the mean,
  and check their enables' setup and the capture registers' hold at both
  corners under that lead.
* Place the converter port registers between the mean less 0.5 ns and
  1.53 ns by the tree stage itself, with the tree check at 7.326 ns at the
  tree, repaired and routed stages (``tree_check_engines`` and the port
  limits are in ``flow/settings_se.tcl``).
* Name the cause of the flow's routed timing reading below the sign-off's
  (0.04 ns in revision B, 0.1 ns in release 1.3).
* Take the first full pass to GDS and the whole sign-off, set the outline at
  the RTL freeze and add it to the configuration as an area goal.

Not checked here: the flow beyond detailed placement, the equivalence of the
derivative's netlist with its RTL, its scan chains, gate-level simulation
and power.
