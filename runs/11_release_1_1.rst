Release 1.1
===========

Release 1.1 is commit f7faf16. On that commit, with the databases of runs 12
and 13, ``signoff run --release`` passed on both configurations:

======================================  ============  ===========================
Configuration                           Verdict       Checks
======================================  ============  ===========================
``signoff/passband_emulator.toml``      SIGNOFF PASS  30 passed, 4 not applicable
``signoff/passband_emulator_eco.toml``  SIGNOFF PASS  31 passed, 3 not applicable
======================================  ============  ===========================

Both runs compared their figures with ``runs/signoff.csv`` (the record check
passed), met the goal ``energy_per_cycle_pj`` (661.83 and 660.33 pJ, at most
692.3) and found nothing open: ``signoff/pending`` is empty. The excerpts are
``runs/signoff/release_1_1_base.txt`` and ``runs/signoff/release_1_1_eco.txt``.

At a release the mutant check counts the design's own bench only. Both runs
read 96.7% over all modules and 90% in control logic (bars 85% and 70%), with
survivor 14 (the test enable of a mechanical resonance gate stuck at 1, which
the gate-edge bench catches) and, in the control draw, survivors 96
(``fetch_valid`` of engine 1 without its reset) and 99 (a state read-back
granted while port B writes the same word), both of which release 1.0 also
left for the reasons in ``runs/03_bench_mutants_coverage.rst``. Run 12's own
note gave 80% for the control draw by the design's own bench.

Continuous integration ran ``.ci/run`` on a clean clone of f7faf16 with an
empty ``HOME``: 15 of 15 steps passed in 9.5 minutes, and the mutant check
there, with the gate-edge bench, left only survivor 99.

Release 1.0 stays commit 010d3ce. ``make signoff`` on a checkout of it
rebuilds both of its revisions, and ``build/reference/`` holds copies of that
sign-off's power tables for the comparisons of ``make power-budget`` and
``make power-tables``.

A ``make signoff THREADS=8`` on a fresh clone of f7faf16, with an empty build
folder, rebuilt both revisions from the RTL in 41 minutes: the base and ECO
DEFs came out bit for bit as runs 12 and 13, and both sign-offs ended in
SIGNOFF PASS (29 and 30 checks; lock had no lock copy to compare beside that
clone, and was not applicable there).

The sign-off's rtl check, which compares the RTL with the routed netlist,
proves all but 1,733 of its 30,296 compare points and rests those, in the
engines' squaring path (``half_square`` and its fan-in), on 20,000 random
cycles, in both revisions. Release 1.0 read 1,747 of 30,260. The equivalence
checker proved the ECO round's netlist equal to the base netlist in strict
mode, and CI proves the netlist after global placement against the RTL.
