Release 1.3
===========

Release 1.3 is commit ae68b93. A ``make signoff RECORD=--release THREADS=8`` on
a fresh clone of that commit, with an empty build folder and nothing
uncommitted, rebuilt the three revisions from the RTL and ran ``signoff run
--release`` on each, with the project's own checks:

=========================================  ============  ===========================
Configuration                              Verdict       Checks
=========================================  ============  ===========================
``signoff/passband_emulator.toml``         SIGNOFF PASS  30 passed, 4 not applicable
``signoff/passband_emulator_eco.toml``     SIGNOFF PASS  31 passed, 3 not applicable
``signoff/passband_emulator_metal.toml``   SIGNOFF PASS  31 passed, 3 not applicable
=========================================  ============  ===========================

The base and ECO DEFs came out bit for bit as runs 15 and 16 (MD5 b7272bac and
5a8a1869), so the metal round's start checksum passed, and the metal DEF came
out bit for bit as run 22's (MD5 0e05a335). Each run compared the project with
the lock copy (lock passed), compared its figures with ``runs/signoff.csv``
(record passed), met the goal ``energy_per_cycle_pj`` (667.6, 666.1 and
666.3 pJ, at most 692.3) and found nothing open: ``signoff/pending`` is empty.
The excerpts are ``runs/signoff/release_1_3_base.txt``,
``release_1_3_eco.txt`` and ``release_1_3_metal.txt``. The whole command took
51 minutes.

At a release the mutant check counts the design's own bench only: 96.7% over
all modules and 90% in control logic on each configuration (bars 85% and 70%).
All three leave release 1.2's survivors: 14 (the test enable of a mechanical
resonance gate stuck at 1), and in the control draw 96 (``fetch_valid`` of
engine 1 without its reset) and 99 (a state read-back granted while port B
writes the same word). None lies in the metal revision's new logic.

Continuous integration ran ``.ci/run`` on a clean clone of ae68b93 with an
empty ``HOME``: 21 of 21 steps passed in 749 s.

Releases 1.2 (9f3a8df), 1.1 (f7faf16) and 1.0 (010d3ce) are rebuilt by ``make
signoff`` on a checkout of each.
