Release 1.2
===========

Release 1.2 is commit 9f3a8df. On that commit, with the databases of runs 15
and 16, ``signoff run --release`` passed on both configurations:

======================================  ============  ===========================
Configuration                           Verdict       Checks
======================================  ============  ===========================
``signoff/passband_emulator.toml``      SIGNOFF PASS  30 passed, 4 not applicable
``signoff/passband_emulator_eco.toml``  SIGNOFF PASS  31 passed, 3 not applicable
======================================  ============  ===========================

Both runs compared the project with the lock copy (lock passed), compared their
figures with ``runs/signoff.csv`` (record passed, 19 and 20 figures), met the
goal ``energy_per_cycle_pj`` (667.59 and 666.11 pJ, at most 692.3) and found
nothing open: ``signoff/pending`` is empty. The excerpts are
``runs/signoff/release_1_2_base.txt`` and ``runs/signoff/release_1_2_eco.txt``.

At a release the mutant check counts the design's own bench only. Both runs
read 96.7% over all modules and 90% in control logic (bars 85% and 70%), with
the survivors of release 1.1: 14 (the test enable of a mechanical resonance
gate stuck at 1, which the gate-edge bench catches), and in the control draw 96
(``fetch_valid`` of engine 1 without its reset) and 99 (a state read-back
granted while port B writes the same word).

Continuous integration ran ``.ci/run`` on a clean clone of 9f3a8df with an
empty ``HOME``: 17 of 17 steps passed.

The trial of a metal-only change (run 17) is not a release revision. It is
built and signed off by ``make trial`` and ``make trial-signoff`` on the ECO
database of the release (``runs/12_spares_area.rst``), and its metal
comparison is seen to fail on five damaged copies of its DEF and a missing one
(``make trial-metal-test``, run on run 17's DEFs).

Release 1.1 stays commit f7faf16 and release 1.0 commit 010d3ce. ``make
signoff`` on a checkout of either rebuilds both of its revisions, and
``build/reference/`` holds copies of their sign-offs' tables and stage
databases for ``make power-budget``, ``make area-budget``, ``make
power-tables`` and ``make area-tables``.

A ``make signoff THREADS=8`` on a fresh clone of 9f3a8df, with an empty build
folder, rebuilt both revisions from the RTL in 47 minutes: the base and ECO
DEFs came out bit for bit as runs 15 and 16 (MD5 b7272bac and 5a8a1869), and
both sign-offs ended in SIGNOFF PASS (29 and 30 checks, the record check
passing on both; lock had no lock copy to compare beside that clone).
