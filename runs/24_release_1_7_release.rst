Runs 57 to 59: the zero walk's documents, release 1.7's release run and dips through a running converter
========================================================================================================

The documents gave a false reason why the zero walk is always done before the
next run reads a state. They said that the first run start comes 8 core
cycles (24 in the derivative) after ``run`` rises, and that the walk always
ends first. The walk runs only in cycles with no slot in flight, so after a
fall of ``run`` that cuts a run short it starts only once that run has
written back its last slot, and a run start then ends it early. On the
base at 130 MHz, the metal revision at 136.5 MHz and the derivative alike, a
clearing write of ``CONTROL`` that lands while a run is issuing, followed at
once by a setting write, with the converter going on and a new lock in the
first cycles in which ``run`` is 1 again, leaves the walk at slot 9 or 10 of
11 in the core's engines and at slots 13 to 22 of 23 in the derivative when
the run start ends it. Every state still reads zero, since the cut run wrote
zero to every slot that the walk had not reached, and the walk reaches the
slots written back before the fall first.

Documents and comments (run 57)
-------------------------------

The specification's sections "The run bit" and the derivative's "Frame and
schedule", the integration notes' clearing pass and the comments above both
engines' write-back and zero walk now give that reason (commit 5a2d978). No
logic changed. Synthesis of the four sources at that commit, at 4 threads,
gave the netlists byte for byte as run 49's:

===========================  ================
Source                       Netlist, SHA-256
===========================  ================
Base and ECO                 e347c0d9…
Metal revision (patched)     aaa99cfd…
Revision B                   3e44f9a8…
Derivative                   c6ee2f22…
===========================  ================

Release run (run 58)
--------------------

Run 58 is ``make signoff RECORD=--release THREADS=8`` on a fresh clone of
commit 5a2d978 with an empty build folder, from 17:48 to 22:22 UTC
(274 minutes). It synthesized and laid out all five configurations,
made the ECO and metal rounds, and ran each sign-off with the release bars
after the project's own routed checks. All five gave SIGNOFF PASS, and all
five DEFs matched the checksums of ``eco/release_1_7_start.sha256`` and
``eco/release_1_7.sha256`` (runs 44, 49 and 54), so the figures are those of runs
50 to 56.

=============  =============  =========  =========  ==========  ===========  ==============
Configuration  Sign-off       Setup, ns  Hold, ns   Power, mW   Energy, pJ   IR, VDD / VSS
=============  =============  =========  =========  ==========  ===========  ==============
Base           SIGNOFF PASS   +0.194     +0.097     88.42       680.1        0.135 / 0.130%
ECO            SIGNOFF PASS   +0.066     +0.097     92.64       678.6        0.141 / 0.136%
Metal          SIGNOFF PASS   +0.066     +0.095     92.65       678.8        0.142 / 0.136%
B              SIGNOFF PASS   +0.083     +0.095     106.92      657.9        0.121 / 0.119%
Derivative     SIGNOFF PASS   +0.063     +0.075     53.76       393.8        0.117 / 0.119%
=============  =============  =========  =========  ==========  ===========  ==============

The converter port skew is 0.339 ns on the base and ECO revision, 0.340 ns
on the metal revision and 0.231 ns on the derivative, and revision B's port
registers lie on their listed offset branch.

The lines are in ``run58_release.txt`` under ``runs/signoff/``.

Dips through a running converter (run 59)
-----------------------------------------

The bench's ``run_bit`` run now also plays 320 dips (640 in the derivative)
through which the converter goes on, at every frame cycle and with 20 delays
of the new stream's first cavity 0 word from 5 to 24 core edges after the
clearing write's OKAY (commits c656131 to 44e64c2). A lock on that word must
give the outputs of a stream from rest, and the lock must follow the setting
write's capture. The old frames lose their cavity 0 word from the first OKAY
on, so no stale word can lock. Run 59 is ``.ci/run`` on a clean clone of
44e64c2 with an empty ``HOME``, beside run 58's sign-offs of the metal revision and revision B:

.. code-block:: text

   320 dips of run with the converter going on in 435 us: 191 locked on the first cavity 0 word, 129 a frame later, 0 outputs from cut runs
   ok    clean +test=run_bit +period_ns=7.326: 3 of 499 restarts ended a zero walk early: 2 at slot 10, 1 at slot 11
   ok    clean +test=run_bit +case=missed_words +period_ns=7.326: 55 of 867 restarts ended a zero walk early: 2 at slot 14, 4 at slot 16, 5 at slot 17, 3 at slot 18, 4 at slot 19, 8 at slot 20, 8 at slot 21, 12 at slot 22, 9 at slot 23
   miss  walk_stops_at_rise +test=run_bit +period_ns=7.326: BENCH PASS
   miss  live_slots +test=run_bit +period_ns=7.326: BENCH PASS
   miss  live_slots +test=run_bit +case=missed_words +period_ns=7.326: BENCH PASS, with the RTL's own assertions failing

The count of walks ended early comes from a wrapper that watches the first
engine, since the bench itself sees only the ports, and is a figure, not a
check. ``make bench-checks-test`` shows the new checks failing on a bridge that
ends each transfer two ``hclk`` cycles late and on a frame that locks only from
the ninth cycle after ``run`` rises, and the derivative's walk that stops when
``run`` rises now also fails the new dips.

What was not met or not run
---------------------------

* The two copies of the core's engine listed in Open items still pass every
  dip: a walk that stops when ``run`` rises but starts at slot 0 at each fall,
  and slots in flight that ignore ``run``. Two back-to-back ``CONTROL`` writes
  hold ``run`` low for at least 21 core cycles at 130 MHz (19 at 136.5 MHz),
  which outlasts what either copy needs to hide. The derivative's bench
  passes the second copy too, on which only the engine's token assertions
  fail. ``make bench-checks-test`` keeps them as listed misses and fails once
  the bench catches one.
* The new dips end the core's walk early only at 1 to 3 of 499 restarts, and
  never in revision B at 162.5 MHz. When ``run`` is still 0 at the new lock
  word, the frame locks a frame later on words that the case does not cover,
  and those dips check only that no output comes early.
* The sign-offs of run 58 ran on the bench of commit 5a2d978. The new dips
  passed the sign-off's lock, design, bench, coverage and mutant checks of
  the core, the metal revision, revision B and the derivative in run 59
  (CI), but no whole sign-off was run on them.
