Runs 44 to 47: restart and resonance repairs, all five layouts again
====================================================================

Four faults of the RTL and one of the flow were found at the ports of release
1.6 (commit 87f681e). Each is in the base RTL or the derivative's, so all five
configurations changed. This record gives the repairs, the bench checks that
fail before them and pass after, the new layouts (run 44), the derivative's
energy (runs 45 and 46) and the release run (run 47).

Repairs
-------

**Short dips of run.** Software restarts the emulation by clearing and setting
``run``. The engines' zero walk was the only thing that cleared the slots that
the last run wrote back before ``run`` fell. In the core it went on from the
slot where it last stopped and halted when ``run`` rose, and in the derivative
its pass started at slot 0 at each fall and was given up as soon as ``run``
was 1. A dip of 19 to 33 core cycles (two CONTROL writes back to back) left
states from the cut run, and the next lock ran from them. In the derivative a
core reset followed at once by a write of ``run`` did the same. Now each fall
of ``run``, and each reset, starts a pass at slot 0 that goes on after ``run``
rises until every slot is written, and a run start ends it. The first run
start comes at least 8 core cycles (derivative 24) after ``run`` rises, and
setting ``run`` again needs a whole register write through the bridge, so the
pass always ends before the next run reads a state (commit fad55c8).

**Output from a cut run.** The combiner gated its output on the present level
of ``run`` only, so a run cut by a dip still gave its last cavity's word when
``run`` was back in time, and a slot cut between its coefficient read and its
write-back still wrote its computed state. Each slot token now carries
``run`` through every stage to the pair stage (live is the AND of ``run``
since the coefficient read), and ``pair_valid`` is gated with it (fad55c8).

**Torn resonance steps.** The mechanical unit issues a step's five products
over five cycles and took ``alpha`` and ``omega`` from the register file in
each of the four cycles that use them, so a write landing inside a step gave
its real and imaginary updates different values. Both are now held for the
step from its ``g * P`` cycle: 36 flip-flops, on the unit's gated clock in the
core and on a gate of their own in the derivative (3cc77b6).

**Functional SDC of the ECO and metal revisions.** The rounds set
``free_scan_enable`` before reading ``func_eco.sdc``, so their ``write_sdc``
left out the case analysis on ``scan_en``, and ``flow/views.tcl`` handed that
SDC off as mode ``func``. The rounds now set the case analysis for the write
and take it off again, and the views' read-back check requires each mode's
case analysis on ``test_mode`` and ``scan_en`` (bce9fb7). In the views of the
new layouts all five functional SDCs hold both at 0, and ``make views-test``
fails the base's views with the ``scan_en`` line deleted: "FAIL sdc
passband_emulator_func.sdc cases: no case analysis on scan_en, which func
holds at 0".

The specification's "The run bit" and run timing, the unit interfaces and the
integration notes give the repaired rules.

Bench checks
------------

Each check was seen to fail on the RTL of release 1.6 and to pass on the
repaired RTL, in the four-state simulator. ``make bench-checks-test`` and its
``se-`` form keep the demonstration in CI on copies of the repaired RTL with
the old lines restored.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Check
     - Before the repair
     - Bad-input copy and message
   * - Dips of ``run``: CONTROL cleared and set back to back, or 1 to 3 idle
       ``hclk`` cycles apart, at every frame cycle; the next lock's outputs
       must be those of a stream from rest, and every state word must read
       zero four frames later (in the ``run_bit`` run)
     - fails on the base and metal revision at 130 MHz (output mismatches
       after the resume), at 136.5 MHz (8 of 768 words nonzero), on revision
       B at 136.5 MHz, and on the derivative (178 of 3,072 words)
     - walk that stops when ``run`` rises: "expected zero four frames after
       run was cleared"
   * - No output from a cut run, from the clearing write's OKAY to the next
       lock
     - fails on the base at 130 MHz (1 word) and 136.5 MHz (3), the metal
       revision, and the derivative (125 words)
     - ``pair_valid`` without ``run``: "output in cycle ... after run was
       cleared (OKAY in cycle ...)"
   * - Core reset of 2 to 11 cycles in a run, then CONTROL = 1 in the first
       ``hclk`` cycle after the release; every state word zero four frames
       later (in the ``core_reset`` run)
     - fails on the derivative (192 of 576 words); passes on the core before
       and after, whose 12 slots are cleared before the first write lands
     - derivative only: "expected zero four frames after a ...-cycle core
       reset"
   * - Resonance writes: one ``RESn_DECAY`` or ``RESn_ROTATE`` write at each
       frame cycle, nine frames apart, and each cavity's slow detuning meter
       must match one history of its writes (case ``resonance_writes``, in
       the ``mechanics`` run)
     - fails in every configuration: core 4 of 6 meters at 130 MHz, metal 5,
       B 6, derivative 5
     - coefficients read from the registers in each product again: "... which
       none of the ... histories of its resonance writes"
   * - Functional SDC of each revision's views
     - the ECO and metal views lacked the ``scan_en`` line
     - ``make views-test``, the line deleted

The core's ``run_bit`` run plays the dips after its own checks, and the
``mechanics`` run plays the ``resonance_writes`` case after the mechanics
case, so each bench keeps the sign-off's limit of 12 runs. The mode engine's
unit bench models the new walk and the live slots. The simulated time added
is about 0.4 ms per configuration for the dips, 0.15 ms for the core resets
and 0.06 to 0.13 ms for the resonance writes.

In CI on a clean clone of commit 52031e2 (``make ci``, 45 steps passed in
68 minutes beside run 47, excerpt ``ci_52031e2.txt``), the sign-off's bench
checks passed in every configuration. The bench's simulation took 6.35 s on
the core, 7.47 s on the metal revision, 7.15 s on revision B and 7.05 s on
the derivative (limit 40 s, release 1.6's benches 4.2 to 5.9 s). The
standard mutant draw caught 100% of all mutants and 95% of the control
mutants on the core, 100% and 90% on the metal revision and revision B, and
96.7% and 95% on the derivative. The derivative's survivors are again bit 22
of the squarer (proved to change no output) and a dropped term of the
engine's ``busy``, which now lets the zero walk start while a slot is in
flight.

Layouts (run 44)
----------------

All five configurations were laid out again at 8 threads on the repaired
RTL, the timing ECO and the metal change made again on the new base, and
each was checked with the sign-off's ``slack`` and ``electrical`` checks.
The ECO round added 11 hold buffers and touched 22 nets. The metal round used
38 spares (39 in release 1.3), created 32 nets and changed 104, and after
three antenna rounds joined three spare diodes to one net. The DEFs are
those of ``eco/release_1_7_start.sha256`` and ``eco/release_1_7.sha256``, and
in the release run the base's final stage, the ECO and metal rounds and the
final stages of revision B and the derivative ran again by the clone's dates,
and all five DEFs matched these checksums afterwards.

========================  ==============  ==============  ==============  ==============  ==============
Run 44 (1.6 in brackets)  Base            ECO             Metal           B               Derivative
========================  ==============  ==============  ==============  ==============  ==============
Cells, synthesized        90,905          same netlist    90,919          94,784          54,097
                          (90,853)                        (91,073)        (94,758)        (54,031)
Setup, slow corner        +0.333 ns       +0.152 ns       +0.151 ns       +0.083 ns       +0.072 ns
                          (+0.250)        (+0.122)        (+0.119)        (+0.071)        (+0.072)
Hold, fast corner         +0.094 ns       +0.094 ns       +0.094 ns       +0.095 ns       +0.078 ns
                          (+0.086)        (+0.086)        (+0.088)        (+0.089)        (+0.075)
========================  ==============  ==============  ==============  ==============  ==============

The derivative's energy (runs 45 and 46)
----------------------------------------

The sign-off's power check on run 44's derivative gave 54.809 mW, 401.5 pJ a
cycle against the goal of 400 pJ. Release 1.6's derivative, rebuilt from
commit 87f681e to its checksum (run 45), gave 54.027 mW as in run 39, so the
difference is the new netlist's. By cell class (``scripts/power_table.py``
on both):

==============  ==========  ==========  ==========
Class           1.6, mW     1.7, mW     Difference
==============  ==========  ==========  ==========
flip-flops      20.124      20.221      +0.096
clock tree      7.470       7.574       +0.103
timing repair   3.386       3.539       +0.153
other logic     10.649      11.085      +0.437
Total           54.027      54.809      +0.782
==============  ==========  ==========  ==========

By unit, 0.66 mW is in the engine, and 0.56 mW of it in the logic of the
four output products (``pair_probe_*``, ``pair_refl_*``), whose RTL did not
change. Their inputs toggle as often in both runs (the samples ``t`` and the
couplings), the cell mix is about the same (5,800 and 5,825 cells), and
internal and switching power there both rose by about 28%, so the
resynthesized logic toggles more for the same inputs. In run 44 the samples'
gate sits two buffer levels deeper in the tree than the couplings' (14 and
12), against 11 and 11 in run 45. Run 46 put the couplings on the samples'
gate, which aligned them (13 and 13) but gave 54.976 mW and +0.060 ns of
setup, so it was not taken. The derivative's energy goal is open.

Release run (run 47)
--------------------

Run 47 is ``make signoff RECORD=--release THREADS=8`` on a fresh clone of
commit 52031e2, with the build folder copied from run 44 so that the layouts
were reused by their hashes where the dates allowed.
To save time, ``make signoff-b`` and ``signoff-se`` with the release bars were
started beside it, while CI also ran. That was a mistake: with three
sign-offs and CI on one machine it ran out of memory, and the kernel stopped
the ECO revision's and revision B's sign-off processes, and the derivative's
routing check timed out after 30 minutes (a time-out is a fail). The
derivative's run was then stopped, and the metal revision's ran alone.

The base passed 28 of its 30 items. It failed ``clocks`` on the converter
port registers' skew: "port_skew/func/slow_1p08V_125C/clk_core: 0.50725 ns
(at most 0.5), u_drive.port_iq[18]$_DFF_PP0_/CLK at 1.32, mean 1.827; 50 of
136 port registers over". The flow's tree check read those registers 0.392 to
0.398 ns ahead of a mean of 1.859 ns at the tree stage, so the routed tree
puts some of them about 0.11 ns earlier than the estimate that the lead of
0.42 ns was sized on (release 1.6's routed lead was 0.447 ns). The ECO and
metal revisions keep this tree. It also failed ``record``: "excepted_endpoints:
6518, recorded as 6426 (within 0.02)", since ``runs/signoff.csv`` holds
release 1.6's figures and needs a run with ``--record`` on the new layouts.
Its energy is 677.6 pJ a cycle (88.09 mW), its mutants 100% and 90%
(control), and DRC, LVS, antennas, IR drop (0.185% VDD, 0.142% VSS), the
gate-level simulation and the RTL comparison passed.

Before they were stopped the ECO revision passed lock, design, size,
structure, placement, antenna, equiv, grid, crossings, frozen and parasitics,
with its project checks (floorplan, frozen supply, spares, four-state start,
scan shift, SRAM pins), and revision B passed lock, design, size, structure,
placement, antenna, crossings and equiv. The derivative passed lock, design,
size, structure, antenna, placement, equiv, crossings, electrical,
parasitics, slack, corners, grid and lvs.

The metal revision, run alone, passed 27 of its 31 items, its power
(92.31 mW, 676.3 pJ a cycle), IR drop (0.194% VDD, 0.153% VSS), LVS,
antennas, the gate-level simulation and mutants among them. It failed
``clocks`` on the same skew (0.5082 ns, 61 of 136 port registers over),
``record`` on the same figure, and ``drc`` and ``routing`` on one fault that
its round left: "rule/V1.a: 1 of '5.19. V1.a : Min. and max. Via1 width:
0.19 µm' at (305.75, 931.98)", the same for Via2, and the router's
"Cut_Short/Via1" and "Cut_Short/Via2" on ``spare_r05_c02_tiehi1_net`` at
305.748, 931.980 um. Revision B's and the derivative's sign-offs were not
started again.

The lines are in ``run47_signoff.txt`` under ``runs/signoff/``.

What was not run or not met
---------------------------

* The derivative's energy goal (above) and the items of the release run
  that failed are open.
* The integration notes' layout figures (tree insertion, port slacks, IR
  drop and power by revision) were not measured again on run 44's layouts.
* The new bench checks have weaknesses of their own, listed in "Open
  items": the 130 MHz dips' dependence on the ``hclk`` phasing, two engine
  mutants that pass the core's dips, the core reset check that passes before
  the repair, and the resonance writes that miss a step.
* The views were written and read back on run 44's layouts (``make views
  views-test``) but are not part of the release run.
