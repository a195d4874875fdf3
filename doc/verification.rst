Build and verification
======================

Every result goes to ``build/``, which is never committed. ``THREADS`` sets
the thread count (4 unless given).

Continuous integration
----------------------

``make ci`` is the test command, which continuous integration runs on every
landing from a clean clone. It checks the committed cases, makes the
revisions' copies of the tree, and then runs its 46 steps in five lanes side
by side, each step with its log in ``build/ci``. The lanes hold:

* the base's flow through global placement with its equivalence proof, early
  sign-off, floorplan and spare checks, the scan shift, the SRAM pin check,
  the tree check on a placement timed too fast, and the frozen-supply, spare
  and metal-planner scripts on damaged inputs
* the derivative's flow through global placement with the same checks, its
  scan shift and four-state start, then revision B's flow with the same
  checks
* the sign-off command's lock, design, bench, coverage and mutant checks on
  the core, revision B, the metal revision's patched copy and the derivative
* the short checks: the model's accuracy, the supply feeds, the unit
  testbenches, the gate-edge bench and its stuck-open test, the four-state
  start, the power, area and path-class scripts on bad inputs, the metal
  revision's expected netlist differences, revision B's and the derivative's
  change checks, the derivative's model check with its bad inputs, its cases
  against its generator, the density map on bad inputs, every derivative
  bench run in the four-state simulator with the RTL's assertions on, the
  derivative's state-clearing bench and its bad engines, the free-running
  flip-flop report on bad inputs, and the benches of the core and the
  derivative on mutated copies of the RTL and damaged cases: line-sync paths
  a cycle off, relocks a cycle off, ``STATUS`` counted late or stopping
  short, a set switch that no run shows, a zero walk that stops when ``run``
  rises, an output word of a run that a dip of ``run`` cut, a bridge that
  ends each transfer two cycles late, a frame that locks only from the ninth
  cycle after ``run`` rises, state read-backs granted during a same-slot
  write, a pi-power tap on every even slot and word loads on three frame
  bits, and the check of the router's violation reports, which the ECO and
  metal rounds pass before their layouts are used, on made-up reports

On a clean clone of commit 932b1b3, with an empty ``HOME`` and nothing else
running, ``make ci`` passed its 38 steps in 11 minutes (686 s) at 4 threads.
The longest lane was the sign-off's bench checks of the metal revision and
the derivative (685 s), and the base's layout lane took 343 s. The excerpt is
``ci_932b1b3.txt`` under ``runs/signoff/``.

On a clean clone of commit 59676c7, with the benches of record "Runs 41 to
43", ``make ci`` passed its 45 steps in 55 minutes (3,282 s) at 4 threads,
while other runs kept the machine's 15 cores busy. The bench and metal lanes,
whose sign-off bench checks build the bench in Verilator four times each,
took 2,757 s and 3,279 s, and the base's layout lane 859 s. The bench's
largest generated source grew by about 15% with the new checks. The excerpt
is ``ci_59676c7.txt`` under ``runs/signoff/``.

On a clean clone of commit 44e64c2, with the dips through a running
converter, ``make ci`` passed its 46 steps in 56 minutes (3,355 s) at
4 threads beside two sign-offs of the release run (run 59). The metal lane
took 3,348 s, the bench lane 2,469 s and the base's layout lane 627 s. The
excerpt is ``ci_44e64c2.txt`` under ``runs/signoff/``.

Full rebuild
------------

``make signoff`` rebuilds the five configurations from a clean checkout at
8 threads: the base from the RTL to GDS, the ECO round on its routed
database, the metal round on the ECO database, revision B from its copy of
the tree to GDS and the derivative from its copy. Each is followed by the
whole sign-off and the project's own checks. The five DEFs are then checked
against release 1.7's checksums, those of run 44's layouts (``make
released-checksums``). ``RECORD=--record`` renews ``runs/signoff.csv``, and
``RECORD=--release`` applies the release bars. The command runs outside CI.
Release 1.6's run 40 took 88 minutes.

Make targets
------------

Revision B's layout settings are ``flow/settings_b.tcl`` and the
derivative's ``flow/settings_se.tcl``, beside the base's in ``flow/``.

=======================================  ================================================================
Target                                   Result
=======================================  ================================================================
``make synth`` ... ``make gds``          one stage of the base flow (``synth``, ``floorplan``, ``grid``,
                                         ``global``, ``detail``, ``cts``, ``route``, ``closure``,
                                         ``final``, ``gds``)
``make eco``                             the ECO round and its equivalence proof
``make signoff-base``, ``signoff-eco``,  one revision and its sign-off
``signoff-metal``, ``signoff-b``
``make views``                           the hand-off views of the four revisions, written and read back
                                         (integration notes, section "Revisions and views")
``make metal-src``, ``metal-synth``,     the metal revision's patched copy, its synthesis, reference
``metal-reference``, ``metal-start``,    comparison, start checksum and round, and its bench checks as
``metal``, ``metal-bench``               CI runs them
``make b-src``, ``make b-TARGET``        revision B's copy of the tree, and any flow rule on that copy
                                         (``b-synth``, ``b-global``, ``b-gds``, ``b-path-classes`` ...)
``make b-bench-check``,                  revision B's bench checks, routed figures, power table and views
``b-routed-figures``,
``power-table-b``, ``views-b``
``make se-src``, ``make se-TARGET``      the derivative's copy of the tree in ``build/se/src``, and any
                                         flow rule on it (``se-synth``, ``se-units``, ``se-detail``,
                                         ``se-path-classes``, ``se-density-map``, ``se-picture`` ...)
``make se-model-check``,                 the derivative's model and case checks, its lock, design and
``se-cases-check``, ``se-bench``,        bench, the same with coverage and mutants, and its bench runs
``se-bench-check``, ``se-bench-sim``     in the four-state simulator
``make signoff-se``, ``views-se``        the derivative's sign-off with its own checks, and its views
``make se-state-clear``,                 the derivative's state-clearing bench and its bad engines, the
``se-state-clear-test``,                 proof of its gated mechanical unit against the frozen one, and
``se-gate-proof``,                       its power tables and free-running flip-flops against run 34
``power-table-se``,
``power-table-se-rebuilt``,
``free-running-se``
``make line-sync-test``,                 the benches' own checks on mutated RTL copies and damaged cases,
``bench-checks-test``,                   each with its ``se-`` form on the derivative (record "Runs 41
``state-collision-test``,                to 43")
``se-bench-bad-input``
``make se-squarer-proof``,               proofs outside CI: the derivative's squarer gate against the
``se-squarer-proof-test``,               frozen unit (and its failing copy), its squarer survivor, and
``se-squarer-mutant-proof``,             its word compare on four frame bits
``se-drive-compare-proof``
``make trial``, ``trial-signoff``,       the metal-only trial on a copy of the ECO database, its
``trial-metal``                          sign-off and its changes by layer (``eco/trial.tcl`` is the
                                         template for a change of function)
``make area-budget``, ``area-tables``,   the area and power tables (the power budget from release 1.0's
``power-budget``, ``power-tables``       sign-off, kept in ``build/reference/``)
``make congestion-map``,                 the figures that the run records quote, ``eco-clock-check``
``worst-endpoints``,                     with ``STAGE=tree`` or ``STAGE=cts`` on the placement
``output-window``, ``gate-slack``,
``eco-clock-check``
``make metal-slack``, ``metal-layers``,  the metal revision's figures and pictures, and the base with its
``metal-nets``, ``metal-used``,          spare clusters marked
``metal-picture``, ``spare-picture``
=======================================  ================================================================

``CLASS_SRAM_LEAD`` times a placement's path classes as if the SRAMs were
clocked that much early.
