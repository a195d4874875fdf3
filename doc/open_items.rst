Open items
==========

The restart and resonance faults of release 1.6 are repaired, and all five
configurations are laid out again and have each passed the whole sign-off
once with the record renewed (runs 50 to 56, record "Runs 48 to 56"). The
items below passed the sign-off but keep a thin margin, rest on weaker
evidence than a proof or a direct test, or were tried and not taken. Each
gives the run that measured it, and the run records named hold the reports'
lines and the causes. Items measured on earlier layouts (runs 15, 16, 22,
25, 38 and 39) were not measured again on release 1.7's, except where a
figure of runs 48 to 56 is given.

Release 1.7
-----------

* The metal round has no repair of its own for a router violation. It now
  stops when the router reports one (run 44 left a Via1 and Via2 short on
  ``spare_r05_c02_tiehi1_net``), and a round that meets one again needs a
  change of plan or of the held routes.

Derivative's energy
~~~~~~~~~~~~~~~~~~~

* The derivative draws 53.76 mW on its workload at 7.326 ns, 393.8 pJ a
  cycle against the goal of 400 (run 56). The gated registers account for
  0.35 mW of the 1.05 mW saved against run 44. The logic of the engine's four
  output products fell by 0.59 mW, back to release 1.6's level, with their
  adders' select on the samples' gate and a new tree, and the two causes are
  not separated. Without that share the figure would be about 54.35 mW, still
  under the goal.
* The token fields' and drive word's holds rest on assertions in every bench
  run and on ``make se-drive-hold-proof`` for the drive staging; no proof of
  the engine was run.

Every two-engine revision
-------------------------

* The sign-off's comparison of the RTL with the routed netlist rests the
  engines' squaring path on random cycles rather than a proof, as in releases
  1.0 and 1.1: 1,740 of 30,296 compare points in the base and ECO revisions
  (runs 15 and 16), 1,735 of 30,314 in the metal revision by run 22's
  sign-off lines (1,741 by the record "Runs 19 to 22: the metal revision"),
  and 1,720 of 30,314 in revision B (run 25).

Base, ECO and metal revisions
-----------------------------

These items of runs 15, 16 and 22 were listed at release 1.4 as open and
weaker than in release 1.1, the first two with release 1.7's figures. The
spares and area measures are those of the record "Runs 15 to 17: spare cells
and the area they need".

* The earliest converter port register leads the tree's mean by 0.339 ns,
  161 ps inside the sign-off's window of 0.5 ns, for a lead asked of 0.33 ns
  (run 50), and the tree is frozen in the ECO and metal revisions. The tree
  builder's mean moves with the lead by more than the lead itself (0.35 ns
  gave 2.02 ns, run 48), and routing moved the port branch 0.11 ns further
  ahead than the placement's estimate in run 44 but 0.02 ns in run 49, so a
  rebuild on a changed netlist may need the lead set again. The routed tree
  check stops such a layout before the ECO.
* The converter outputs keep +0.066 ns at 7.326 ns and the converter inputs
  +0.089 ns (runs 51 and 53; release 1.6: +0.122 ns). They are the worst
  setup of the ECO and metal revisions.
* The spares cost 1.70 mW against the estimate of 1.1 mW, and 230 hold cells
  on the shift chains' links into and out of spare flops.
* Of the area measures, the SRAM-only hold margin and the recovery round gave
  back 1,324 um2 against an estimate of 4,500. The repairs on routed wires
  added back the hold cells that the margin saved after the tree.
* The tree's latency moves with small changes of placement and sinks
  (0.25 ns between the two flows of the record of runs 15 to 17), so a later
  rebuild of the base may need its tree checks again.

Metal revision
--------------

These are items of run 22 (record "Runs 19 to 22: the metal revision").

* A lost reset on the flag registers is not seen at the ports, since the core
  reset also clears ``run`` and the flags clear at the next edge.
* The bench accepts either value of a flag over a whole ``STATUS`` transfer
  (about 18 core cycles), not only in the capture cycle.
* Bit 19 of the holding register keeps the least setup of the new paths:
  +0.148 ns on the round's own extraction, and +0.133 ns by the project's
  slack script on run 22's sign-off parasitics, which reads about 0.1 ns low.

Revision B
----------

These are items of run 25 (record "Runs 24 and 25: revision B, the 162.5 MHz
grade"), with release 1.7's figures of run 55.

* The converter port registers run on an offset branch 0.82 to 0.84 ns ahead
  of the mean, listed under ``[[timing.offset]]``, instead of within 500 ps
  of a mean near 1.60 ns. No tree tried came near that mean. The lead that
  the tree builder gives moves with the placement (0.88 ns asked gave the
  latest port register at 1.08 ns on one placement and 1.21 ns on the next),
  so a rebuild on a changed netlist may need the lead set again.
* Setup of +0.083 ns at the slow corner is thinner than the other revisions'
  (the SRAM reads and the engine's write data bind). The project's own
  timing read about 0.04 ns lower than the sign-off's in run 25 and 0.006 ns
  lower in run 55 (+0.077 ns on the SRAM read into ``u_engine1.state_re[16]``),
  a difference not traced.
* Its synthesis leaves 1,227 cells under the release bar of 96,000.

Single-engine derivative
------------------------

These are items of runs 38 and 39, the layout of release 1.6 (record
"Runs 36 to 39: the derivative's energy to its goal"). Some were first found
at release 1.5 (record "Runs 31 to 34: the single-engine derivative laid out
and through the sign-off").

* The sign-off's power takes the macros' enable pins as independent, so a
  state macro's write power follows the square of its enable duty. By that
  measure the zero walk's single pass saved 2.86 mW, and taken linearly in
  the duty it would save about 2.1 mW.
* ``port_register_limit`` (1.52 ns) rests on run 34's 0.751 ns from a port
  register's clock pin to its output. Run 39's output stage took 0.816 ns
  and run 56's takes 0.789 ns, with the outputs at +0.169 ns at the slow
  corner and the latest port register at 1.328 ns. The stage's resistance
  scale (0.6) is fitted to run 34's tree, not measured net by net.
* A clock gate in each spare cluster was tried and not taken. With its
  enable tied off, the sign-off finds the scan chains through the spare
  flip-flops unconstrained.
* A mutant of the engine's ``busy`` (a term dropped) survives the standard
  draw, in release 1.6 and again on the repaired walk (CI on commit
  52031e2). It lets the zero walk start while a slot is in flight, where
  the slots' own zero write-backs hide it. Bit 22 of the squarer, the other
  survivor, is proved to change no output (``make se-squarer-mutant-proof``,
  record "Runs 41 to 43").
* The flow's own extraction carries about 2.5% more capacitance than the
  sign-off's. Its worst routed setup agrees with the sign-off's within
  0.01 ns, but single endpoints can read up to 0.1 ns low.

Verification
------------

The benches of all five configurations answer the weaknesses that release
1.6 listed: relock recovery over eight frames, whole runs around every set
write, ``STATUS`` at each change, line-sync edges across the cut-off, the
derivative's walk found by content and its state window above slot 127
(record "Runs 41 to 43: the benches' listed weaknesses, further mutant draws
and two proofs"). What is left:

* The benches of commit 5a2d978 passed the whole sign-off of all five
  configurations in release 1.7's release run (run 58). The dips through a
  running converter came after it and passed the sign-off's lock, design,
  bench, coverage and mutant checks on the core, the metal revision,
  revision B and the derivative in CI (run 59), not a whole sign-off.
* Two further mutant draws (``--seed 2`` and ``--seed 3``, run 41) fail the
  bar for all mutants on the release 1.6 benches: 80.0% on the core and
  76.7% on the derivative, against 85%. The benches now catch the register,
  bridge and loader survivors, and the four-state simulator catches the
  state wrappers' read-back collision; the other survivors of those draws
  have no test or proof yet.
* A word compared on three frame bits in the base and ECO core passes every
  run and is argued, not proved, to change no output.
* In the metal revision and the derivative, the relock recovery check's own
  line shows only with ``+error_prints=100000``, since the output compare
  fails first.
* Relocks outside the cancel window get the frame-by-frame compare only, the
  ``STATUS`` capture rule is checked without other bus traffic, and no case
  drives a line-sync edge while ``run`` is 0.
* The derivative's change check reads the bench's text to find which test
  loads its walk.
* The run dips play in the sign-off's bench at 130 MHz in the core, the
  metal revision and revision B (the sign-off allows 12 runs, and run_bit is
  the 130 MHz one), and at 136.5 MHz in the derivative. The core at
  136.5 MHz meets them only in ``make bench-checks-test``. At 130 MHz their
  failure before the repair showed with five of six ``hclk`` periods tried
  (the bench's 20.03 ns among them), and only through the resumed stream's
  compare and the output watch, never through a nonzero state word.
* The ``run_bit`` run also plays dips through which the converter goes on,
  with the next lock word loaded 5 to 24 core edges after the clearing
  write's OKAY, so that the first run start can come 8 cycles after ``run``
  rises (24 in the derivative). In ``make bench-checks-test`` such a run
  start ended the zero walk early at 3 of 499 restarts in the core at
  136.5 MHz (at slot 10 or 11) and at 55 of 867 in the derivative (slots 14
  to 23), in run 59. The same count on the 130 MHz bench gives one, and on
  revision B at 162.5 MHz none. The derivative's walk that stops when
  ``run`` rises fails these dips too.
* In the core, a walk that stops when ``run`` rises but starts at slot 0 at
  each fall still passes, and so do slots in flight that ignore ``run``. In
  the bench's dips, two back-to-back ``CONTROL`` writes held ``run`` low for
  at least 21 core cycles at 130 MHz and 19 at 136.5 MHz. A fall during a
  run's fetches therefore leaves the cut run to write zero to every slot,
  and after a fall between runs the walk finishes before ``run`` rises.
  Slots in flight that ignore ``run`` write their states into slots that the
  walk reaches before the next run start, in the derivative too, where only
  the engine's token assertions fail on that copy. We found no input at the
  specified clocks that tells these copies from the design at the ports, and
  they stay listed misses in ``make bench-checks-test``. The core reset
  followed at once by ``run`` passes in the core before and after the
  repair.
* Of the 16 resonance writes in the core, 6 tore a step on release 1.6's
  RTL, since a write lands within a cycle either way. A replay shows 14 of 16
  tears visible in the meters. A write taken two or more runs late cannot be
  told from one taken at the next run, about half of the derivative's 32
  writes meet a step, and no case writes ``LINE_STEP`` or ``MICRO_GAIN``
  while running.
