Runs 41 to 43: the benches' listed weaknesses, further mutant draws and two proofs
==================================================================================

Release 1.6 (commit 2d9d067, run 40) left its benches thin in the places
listed under "Open items", and two mutants of the derivative survived. This
work answers those in the benches, cases, models, project scripts and
documents. It changes no RTL, netlist, layout script or layout, so every DEF
of the five configurations stays at its release 1.6 checksum. On this
machine a rebuild of the five layouts from a clean clone of 547baa6 at
8 threads matched all five checksums (``make released-checksums``, 28
minutes). The release run of these benches is still to be made.

Each change adds or tightens a check. No compare, assertion, run, case,
plusarg or watchdog was removed or loosened, the workload run's stimulus is
as released, and the RTL hunks of the metal revision's patch keep their
content byte for byte. Where a check needed a rule that the documents did not
give, the rule went into the specification or the interface description
first, in a commit of its own.

Changes and the weaknesses they answer
--------------------------------------

Every line below was seen to fail on a mutated copy of the RTL or a damaged
case. The make target that repeats the demonstration is given where there is
one, and the quoted line is what the bench or check printed.

.. list-table::
   :header-rows: 1
   :widths: 18 30 32 20

   * - Weakness
     - Check now
     - Failing demonstration
     - Rule written first
   * - The relock case followed each relock with four frames (two in the
       derivative)
     - Eight frames after each restart (15 in the core, 31 in the
       derivative). From the frame after each lock, every frame must give six
       matched outputs until the next relock, a relock in the cancel window
       (frame cycles 8 to 15, 24 to 31 in the derivative) must leave no output
       of its cancelled run, and each cycle of the window must have a relock
       followed by eight such frames.
     - ``make bench-checks-test``: drive staging relocking to frame cycle 2
       gives "frame 1 after the lock at cycle 6 has no matching output of
       cavity 0 at cycle 34" (derivative: "... at cycle 52")
     - none needed (a relock costs one or two frames, as specified)
   * - The set-switch test passed when it found no run of six outputs
     - A whole run on the first set before the first write, and a whole run on
       the written set, not the old one, after every write and before the next
     - ``make bench-checks-test``: a case whose second set gives the first
       set's outputs gives "no whole run on the first set before the first
       set write"
     - none needed
   * - The status test checked final values only
     - The status run reads ``STATUS`` back to back through both relock
       streams (13 and 265 reads). Each value must be the status at the
       capture edge that the rule gives, and the data phase must end 3 to 4
       ``hclk`` cycles after the capture. The metal revision and the
       derivative compare the missed-word flags too.
     - ``make bench-checks-test``: a relock counted a cycle late gives
       "STATUS read captured after stream cycle 81 gave 0x00000301 (error 0),
       expected 0x00000401"; a count that stops at 254 gives "... gave
       0x0000fe01 (error 0), expected 0x0000ff01"; in the metal tree a lost
       cavity 0 flag gives "... gave 0x003e0101 (error 0), expected
       0x003f0101"
     - interface, "STATUS": a relock loaded at edge ``t`` shows from
       ``t + 1``; a read captures at the sixth core edge after the bridge's
       request, and what lies between is free
   * - The models refused a line-sync edge within four cycles of a run's
       cut-off, so no case drove one there
     - The models take every edge by the rule. The mechanics case drives nine
       pulses, first sampled at ``I0 - 8`` to ``I0``, one for each run, in the
       core and in the derivative. The derivative's model check compares
       them with the released model instead of recording a refusal.
     - ``make line-sync-test`` and ``se-line-sync-test``: a line-sync path a
       cycle longer gives "cycle 771: cavity 0 iq fea4ea50019a18d1, expected
       fea0ea5001a018d1", a cycle shorter "cycle 835: ...", and a lost rise in
       cycle ``I0`` "cycle 851: ..." (derivative: cycles 1525, 1653, 1685);
       the cases of 547baa6 pass all three. ``make se-model-test``: "line-sync
       edge in frame cycle 30: derivative model run at 164 has phi ff9e846f,
       expected 00000000 (an edge taken)"
     - specification, "Run timing": an edge first sampled at ``I0 - 4`` or
       earlier is taken at that run, one at ``I0 - 3`` or later at the next
       run that issues; at the pin an edge within a core cycle of the
       boundary may go either way
   * - The derivative's change check found ``detune_walk`` by its name
     - The check finds the derivative's own case by its content (every
       ``T(c)`` moves on each of at least 48 runs in the derivative's model)
       and requires a bench run that loads it with ``+case`` under a test that
       compares all its outputs
     - ``make se-changes-test`` (32 bad inputs, 25 before): the walk under
       ``mechanics`` or with a hunk that halves the compare gives "no bench run
       loads the detuning walk detune_walk and compares all of its outputs";
       saturation's files under the walk's name give "cases/detune_walk is no
       detuning walk: T(1) of run 0 repeats the run before"
     - none needed
   * - A pi-power tap on every even slot was said to be seen by
       ``mechanics`` alone
     - No case changed: the bench already fails it in four runs
     - ``make se-bench-bad-input``: "BENCH FAIL: 368 errors in test
       mechanics" and "BENCH FAIL: 184 errors in test saturation" (set_switch
       and workload fail too)
     - none needed
   * - The derivative's state read-back of slots 128 and above was
       unspecified
     - ``tests/se_state_clear_tb.sv`` holds the states still with a holding
       set and reads slots 0, 1, 6, 11, 12 and 127 against the same slots plus
       128, both engines and parts
     - ``make se-state-clear-test``: a loader that returns zero there gives
       "holding set: engine 0 slot 128 I reads 0x00000000, slot 0
       0x006cd96a"; one that reaches slot ``m - 126`` gives "... reads
       0x0073e25b, slot 0 0x006cd96a"
     - interface, "Single-engine derivative": slot ``m`` from 128 reads
       exactly as slot ``m - 128``; writes are answered with ERROR
   * - A drive word compared on four frame bits had no effect in the model
     - A proof, since it has none at the outputs either: the derivative loads
       a word only while a run is scheduled (frame cycles 24 to 31 and 0 to 5),
       so a match in frame cycles 16 to 21 loads nothing
     - ``make se-drive-compare-proof``: four bits PASS in 1,690 s, three bits
       FAIL in 12 s. On three bits the derivative's relock run fails too
       ("BENCH FAIL: 573 errors in test relock", ``se-bench-bad-input``)
     - none needed

The core's analogue, a word compared on three frame bits (a word at
``c + 8``), is caught by the metal revision's relock run through its flags
("STATUS read in cycles 27 to 45 gave 0x003f0001 (error 0), expected
0x00000001"). In the base and ECO core, without flags, the workload, relock,
core reset, mechanics and saturation runs all pass it, and by the argument
above it changes no output. That is not proved.

Further mutant draws (run 41)
-----------------------------

The sign-off's mutant check with two further draws, ``--seed 2`` and
``--seed 3``, on commit 547baa6 (the release 1.6 benches), at ``-j 3``:

=============  ==============================  ============================
Draw           All mutants (bar 85%)           Control (bar 70%)
=============  ==============================  ============================
core, seed 2   80.0% (24 of 30)                2 survivors, passes
core, seed 3   80.0% (24 of 30, 1 equivalent)  1 survivor, passes
derivative, 2  76.7% (23 of 30, 1 set aside)   3 survivors, passes
derivative, 3  76.7% (23 of 30, 1 equivalent)  5 survivors, passes
=============  ==============================  ============================

The standard draw, which the release bars judge, passes at 96.7% and 95.0%
on both. The further draws fail the bar for all mutants, so the benches are
thinner than the standard draw shows. Run 43 repeated the core's two draws on
commit 638eda6, the core's survivor checks alone (the other checks of this
record were not yet merged there), 1,013 s and 991 s at ``-j 3``:

=============  ==============================  =====================================
Core draw      All mutants (bar 85%)           Control (bar 70%)
=============  ==============================  =====================================
seed 2         86.7% (26 of 30), passes        95.0%, survivor 104
seed 3         80.0% (24 of 30, 1 equivalent)  95.0%, survivor 92
=============  ==============================  =====================================

The derivative's draws were not repeated. Each survivor and its answer so
far ("sign-off" means run 43 catches it, "four-state" that only the
project's four-state simulator does, since the sign-off's two-state build
drops the unknown value):

.. list-table::
   :header-rows: 1
   :widths: 16 38 46

   * - Draw, number
     - Change
     - Answer
   * - core 2/5, derivative 2/5
     - ``register_file``: address bit 2 stuck at 1 in a resonance decay
       compare
     - Sign-off (core): registers written again in descending order and read
       back (commit 62aea43), "read of 0x0050 gave 0x0003ccef, expected
       0x00008dbb"; the derivative's bench prints the same line
   * - core 2/26, derivative 2/25
     - ``ahb_bridge``: ``~core_write`` inverted in ``request_allowed``
     - Sign-off (core): read wait states held to six (rule 00ec1e0, commit
       72e6f8a), "read of 0x0004 took 7 wait states, over 6"
   * - derivative 2/27
     - ``ahb_bridge``: ``~acknowledge_seen`` stuck at 1
     - Derivative's bench in the four-state simulator: 24 back-to-back
       write-read pairs on ``LINE_STEP`` (commit 72e6f8a), "reads right after
       writing 0x0101aaf7 to LINE_STEP gave 0x50450201 0x50450201"
   * - core 2/94, derivative 2/93
     - ``coefficient_loader``: ``armed`` stuck at 1
     - Sign-off (core): a ``LINE_STEP`` write pending at each short core
       reset must not land after it (rule cfd5819, commit 9d450ab), "read of
       0x000c gave 0x75d13ffd, expected 0x00000000"
   * - core 2/8, core 3/10, derivative 3/91
     - state wrapper: the read-back's same-slot write compare stuck at 0
     - Four-state: ``make state-collision-test`` and
       ``se-state-collision-test``, "state read of engine 1 part 0 slot 7 in
       cycles 2529 to 2555 gave 0xxxxxxxxx, no write-back matches"
   * - derivative standard/13
     - squarer: bit 22 inverted after loop index 13
     - Proof: ``make se-squarer-mutant-proof``, a SAT miter of ``e`` over
       every 21-bit ``d``, SUCCESS in 520 s; after loop index 5 it finds a
       difference at ``d`` = 1840315
   * - derivative standard/91, 2/28, 3/92, 3/94
     - engine: terms of ``busy``
     - Open. The walk starts a cycle early only when ``run`` falls with a
       cancel and no older slot in stages 6 to 13. That shows only if ``run``
       rises again within the pass, and the interface leaves free the core
       cycle at which an asynchronous ``CONTROL`` write lands.
   * - core 3/15
     - mechanical unit: ``square_second_cavity`` never reset
     - Open. Three proofs stopped undecided: the equivalence checker on the
       unit (12 min 35 s), an induction proof (no answer in 20 minutes) and
       an equivalence induction whose base case was too large.
   * - derivative 3/23
     - engine: a low bit of ``scaled_round`` stuck at 1
     - Open. An equivalence proof of the engine stopped undecided after 35
       minutes.
   * - core 2/9, 2/18, 3/12; derivative 2/14, 3/10
     - low bits of the engines' and the squarer's arithmetic
     - Open: they need cases whose values land on a rounding boundary
   * - core 2/16, 2/104, 3/3, 3/26; derivative 2/18, 2/95, 2/105, 3/1, 3/105
     - the mechanical unit's gate enables and clock pins, resonance 3's
       imaginary state, cavity 0's stored detuning
     - Open. Core 2/16 and derivative 2/18 and 2/95 sit on resonance 3's
       imaginary state and look observable; every run passes with them.
   * - core 3/14, 3/92; derivative 2/29, 3/12, 3/13, 3/15, 3/22, 3/100
     - resets of synchronizer flops, a state macro's write enable, the walk's
       ``cleared`` flag, the loader's ``armed``, the engine's ``run_parity``,
       a coefficient macro's read enable
     - Open. Core 3/14 and derivative 3/13 change only the wait states of the
       first access after a core reset, within what the design already takes;
       core 3/92 rewrites the word it reads.

The squarer gate proved (item of release 1.6)
---------------------------------------------

The derivative's mechanical unit at 08df8d5, the squarer on a gate of its own
and the unit's gate on the run's window, rested on the bench, the mutants and
the model check, since the equivalence checker found no relation between the
registers within 900 s. ``make se-squarer-proof`` now proves it equal to the
frozen unit at e39266a at its three outputs, from reset, by k-induction on a
miter of the two RTL versions, outside CI because it reads the history:

* Both units share the real clock gate, synchronizer and multiplier modules
  (checked unchanged since e39266a). The kit's gate cell is modelled as a
  latch open while the clock is low, ANDed with the clock, with one proof
  step for each clock phase. ``scan_en`` is held low, reset is asserted in
  the first step, and every other input is free in every step.
* 61 register invariants (equal where both units clock alike, equal where a
  token or the run timer reads them) and four facts about the order of the
  products make one induction step enough. The gated unit's seven products
  are paired with the frozen unit's by their operands, which changes no
  value.
* It passes in 7 min 16 s (base case to depth 4, induction at one step) with
  a budget of 1,200 s; ``make se-squarer-proof-test`` fails in 6 s on a
  copy whose squarer gate opens a cycle late. The excerpt is
  ``runs/signoff/se_squarer_proof.txt``.

The damaged copy fails on an internal invariant, not yet on a difference at
the outputs, and scan shift is outside the proof.

Function checks on the merged benches (run 42)
----------------------------------------------

The sign-off command's design, bench and coverage checks on commit 59676c7,
each configuration's bench at twelve runs, and the mutant check's standard
draw from continuous integration on a clean clone of the same commit:

=============  ===========  ==========  ===============  ========================
Configuration  Simulation   Lines       Branches         Mutants, all and control
=============  ===========  ==========  ===============  ========================
core           4.18 s       100%        100%             100%, 95% (96.7%, 80% by
                                                         its own bench)
metal          5.21 s       100%        99.687%          96.7%, 90%
revision B     5.28 s       100%        99.687%          96.7%, 90%
derivative     5.94 s       100%        100%             96.7%, 95%
=============  ===========  ==========  ===============  ========================

Every run passes, with frame and latency figures unchanged (16 and 17
cycles, the derivative 32 and 29). The twelve runs take 4.2 to 5.9 s of
simulation against the limit of 40 s. The excerpt is
``runs/signoff/run42_benches.txt``.

Weaknesses and what is left
---------------------------

* The release run of these benches (``make signoff RECORD=--release`` from a
  fresh clone) has not been made, so gate-level simulation of the new checks
  and the release bars on them are unchecked.
* The further draws' survivors above marked open have no test or proof.
* The Verilator build of the bench takes longer: its largest source file grew
  from 6.9 to 8.0 MB (core) and from 9.4 to 10.8 MB (derivative).
* In the metal revision and the derivative, the output compare and the
  ``STATUS`` reads catch a relock fault first and use up the printed errors,
  so the recovery check's own line shows only with ``+error_prints=100000``.
* Relocks outside the cancel window get the frame-by-frame compare only.
* The ``STATUS`` capture rule is checked on reads with no other bus traffic.
* The bench drives ``line_sync`` on falling edges, so the pin's one-cycle
  uncertainty is stated, not simulated, and no case drives a line-sync edge
  while ``run`` is 0.
* The change check reads the bench's text to find which test loads the walk.
* The derivative's bench fails a tap on every even slot without a case of its
  own; ``detune_walk`` and ``resonance_reset`` pass it.
