Open items
==========

Every configuration of release 1.6 passes the whole sign-off with the release
bars (run 40), and ``signoff/pending`` is empty. The items below passed the
sign-off but keep a thin margin, rest on weaker evidence than a proof or a
direct test, or were tried and not taken. Each gives the run that measured
it, and the run records named hold the reports' lines and the causes.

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
weaker than in release 1.1. The spares and area measures are those of the
record "Runs 15 to 17: spare cells and the area they need".

* The earliest converter port register leads the tree's mean by 0.447 ns,
  53 ps inside the sign-off's window of 0.5 ns (1.1: 56 ps), and the tree is
  frozen in the ECO and metal revisions.
* The converter outputs keep +0.122 ns at 7.326 ns (1.1: +0.253 ns). They
  are the worst setup of the ECO and metal revisions.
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
grade").

* The converter port registers run on an offset branch 0.86 to 0.91 ns ahead
  of the mean, listed under ``[[timing.offset]]``, instead of within 500 ps
  of a mean near 1.60 ns. No tree tried came near that mean. The lead that
  the tree builder gives moves with the placement (0.88 ns asked gave the
  latest port register at 1.08 ns on one placement and 1.21 ns on the next),
  so a rebuild on a changed netlist may need the lead set again.
* Setup of +0.071 ns at the slow corner is thinner than the other revisions'
  (the SRAM reads and the engine's write data bind). The project's own
  timing reads about 0.04 ns lower than the sign-off's, a difference not
  traced.
* Its synthesis leaves 1,242 cells under the release bar of 96,000.

Single-engine derivative
------------------------

These are items of runs 38 and 39, the layout of release 1.6 (record
"Runs 36 to 39: the derivative's energy to its goal"). Some were first found
at release 1.5 (record "Runs 31 to 34: the single-engine derivative laid out
and through the sign-off").

* The sign-off's power takes the macros' enable pins as independent, so a
  state macro's write power follows the square of its enable duty. By that
  measure the zero walk's single pass saved 2.86 mW, and taken linearly in
  the duty it would save about 2.1 mW. The energy goal keeps 4.2 pJ of room
  (395.8 pJ a cycle against 400).
* ``port_register_limit`` (1.52 ns) rests on run 34's 0.751 ns from a port
  register's clock pin to its output. This layout's output stage takes
  0.816 ns, which leaves the limit 0.05 ns to spare. The stage's resistance
  scale (0.6) is fitted to run 34's tree, not measured net by net.
* A clock gate in each spare cluster was tried and not taken. With its
  enable tied off, the sign-off finds the scan chains through the spare
  flip-flops unconstrained.
* A mutant of the engine's ``busy`` (a term dropped) survives the standard
  draw. It starts the zero walk a cycle early when ``run`` falls with a
  cancel, which shows only if ``run`` rises again within the pass. Bit 22 of
  the squarer, the other survivor, is proved to change no output (``make
  se-squarer-mutant-proof``, record "Runs 41 to 43").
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

* The release run of these benches has not been made, so their gate-level
  simulation and the release bars on them are unchecked.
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
