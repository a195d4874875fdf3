Releases
========

Every release of the block is one commit. ``make signoff`` on a checkout of
that commit rebuilds each revision of the release from the RTL and signs it
off, and the release run is either that command with the release bars
(``RECORD=--release``) or ``signoff run --release`` on the release's own
databases. The release runs of releases 1.0 to 1.4 ended in SIGNOFF PASS on
each of their revisions. Release 1.5's run passed on its four released
revisions and failed the release bars on the derivative's energy goal alone,
so the derivative was released unsigned; release 1.6 closes that goal.
Releases 1.6 and 1.7 passed on all five revisions.
The run records named below by title hold the reports' lines, the causes and
the figures before and after.

==============  =========  =======================================  ===================  ================================
Release         Commit     Change                                   Revisions            Release run
==============  =========  =======================================  ===================  ================================
1.0             010d3ce    base at 130 MHz, ECO round to 136.5 MHz  base, ECO            run 11, on runs 9 and 10
1.1             f7faf16    power recovery, one RTL change           base, ECO            run 14, on runs 12 and 13
1.2             9f3a8df    87 spare clusters, area measures         base, ECO            run 18, on runs 15 and 16
1.3             ae68b93    metal revision with missed-word flags    base, ECO, metal     run 23, rebuilt in 51 minutes
1.4             bac91a2    revision B at 162.5 MHz                  base, ECO, metal, B  run 26, rebuilt in 84 minutes,
                                                                                         and the rebuild of run 27
1.5             69f0ce4    single-engine derivative                 the four of 1.4 and  run 35, rebuilt in 103 minutes,
                                                                    the derivative       the derivative short of energy
1.6             2d9d067    the derivative's energy to its goal      the five of 1.5      run 40, rebuilt in 88 minutes
1.7             5a2d978    restart and resonance repairs            the five of 1.5      run 58, rebuilt in 274 minutes
==============  =========  =======================================  ===================  ================================

Energy per core cycle on the sustained workload at the typical corner, in pJ.
The specification's target of 692.3 pJ at most holds from release 1.1 on,
and the derivative's own goal of 400 pJ from release 1.5.

=========  ===============  ===============  ===============  ===============  ===================
Release    Base             ECO              Metal            B                Derivative
=========  ===============  ===============  ===============  ===============  ===================
1.0        772.1 (run 9)    770.5 (run 10)
1.1        661.8 (run 12)   660.3 (run 13)
1.2        667.6 (run 15)   666.1 (run 16)
1.3        667.6 (run 15)   666.1 (run 16)   666.3 (run 22)
1.4        667.6 (run 15)   666.1 (run 16)   666.3 (run 22)   653.1 (run 25)
1.5        667.6 (run 15)   666.1 (run 16)   666.3 (run 22)   653.1 (run 25)   433.3 (run 34), open
1.6        667.6 (run 15)   666.1 (run 16)   666.3 (run 22)   653.1 (run 25)   395.8 (run 39)
1.7        680.1 (run 50)   678.6 (run 51)   678.8 (run 53)   657.9 (run 55)   393.8 (run 56)
=========  ===============  ===============  ===============  ===============  ===================

Release 1.0
-----------

Release 1.0 is commit 010d3ce, with the RTL frozen at commit 4a65f19. It
carries the base, signed off at 130 MHz under the amended limits (run 9), and
the 136.5 MHz revision, one timing ECO round on the base's routed database
that touched 68 instances, 0.064% (run 10). ``signoff run --release`` passed
on both databases (run 11). The base drew 100.4 mW and the ECO revision
105.2 mW. The records are "Release 1.0", "Run 9: the base under the amended
limits, with the chip's supply feed" and "Run 10: the 136.5 MHz revision by
timing ECO".

Release 1.1
-----------

Release 1.1 is commit f7faf16. Its one RTL change, for power, is commit
644eb5a (stage gates, coupling rings and once-per-transfer gates), which has
been the base and ECO revisions' RTL freeze since. Runs 12 and 13 drew 86.04
and 90.14 mW, under the new energy target, and the ECO round touched 3
instances (0.003%). A ``make signoff`` on a fresh clone rebuilt both revisions in 41
minutes, with both DEFs bit for bit as runs 12 and 13. The records are
"Release 1.1" and "Runs 12 and 13: power recovery of release 1.1".

Release 1.2
-----------

Release 1.2 is commit 9f3a8df, with runs 15 and 16 built on commit c5b36a7.
It adds 87 spare clusters on a 200 um grid, placed, tied, clocked and
scanned, so that a later change of function can be made in metal alone, and
area measures to make room for them. The RTL did not change. The spares take
24,467 um2 (0.53 points of utilization) and draw 1.70 mW at 130 MHz with the
share of the tree leaves that clock them, 13.1 pJ a cycle. Against run 12 the
measures gave back 35,816 um2: shared ties 10,742, timing repair 27,301 and
the rest as in the base's area table by class (``make area-tables``). Both
revisions read 52.22%. A fresh clone rebuilt both in 47 minutes, the DEFs bit
for bit as runs 15 and 16 (MD5 b7272bac and 5a8a1869). From here on the base
and ECO databases are the ones released, and later releases rebuild them bit
for bit.

Run 17 is a trial of a metal-only change on a copy of run 16's database,
built by ``make trial`` and signed off by ``make trial-signoff`` with the base
layers and TopMetal1 frozen. It is not a release revision, and
``eco/trial.tcl`` is the template for a change of function after release 1.2.
The records are "Release 1.2" and "Runs 15 to 17: spare cells and the area
they need".

Release 1.3
-----------

Release 1.3 is commit ae68b93. It adds the metal revision (run 22, commit
aa6109c): the 136.5 MHz database with 39 of its spare cells in 13 clusters
wired in metal and via layers alone, which adds a sticky missed-word flag for
each cavity (``STATUS[21:16]``) and a revision number in ``IDENTITY[7:0]``.
No cell was added or moved, and 104 nets were routed again. The change of
function is written as ``eco/missed_flags.patch``, which make applies to a
copy of the tree, so the base and ECO revisions keep their RTL. With its six
flags held at 0, the patched netlist equals release 1.2's at every compare
point but the ``IDENTITY`` bit. The metal round starts only once the rebuilt
136.5 MHz DEF matches release 1.2's checksum.

Run 23 is ``make signoff RECORD=--release`` on a fresh clone of ae68b93. It
rebuilt the three revisions in 51 minutes, the base and ECO DEFs bit for bit
as runs 15 and 16 and the metal DEF as run 22, and ``signoff run --release``
passed on all three. The records are "Release 1.3" and "Runs 19 to 22: the
metal revision".

Release 1.4
-----------

Release 1.4 is commit bac91a2. It adds revision B, signed off at 162.5 MHz
(run 25, commit 4810bf9): release 1.3's function laid out afresh as new base
layers at 6.1538 ns (650 MHz divided by 4), bit and cycle exact with the
metal revision. Its sources are a copy of the tree with the flag patch
applied. It needed no RTL module of its own, so its RTL is the metal
revision's patched RTL, frozen at commit 4810bf9. Its converter port
registers run on a listed offset branch of the tree, about 0.9 ns ahead of
its mean.

Run 26 is ``make signoff RECORD=--release`` on a fresh clone of bac91a2. It
rebuilt the four revisions in 84 minutes, the base, ECO and metal DEFs bit
for bit as runs 15, 16 and 22 (their checksums checked) and revision B's as
run 25 (MD5 796bcfc7), and ``signoff run --release`` passed on all four. The
hand-off views were not written in that run. ``make views`` had passed on
revision B's at run 25 with 47 checks. Run 27 (commit 4058d91, 81 minutes)
rebuilt the four again with SIGNOFF PASS on each and revision B's DEF at run
25's MD5, and that DEF's SHA-256 joined the released checksums, so ``make
signoff`` now checks all four DEFs. The records are "Release 1.4" and "Runs
24 and 25: revision B, the 162.5 MHz grade".

Release 1.5
-----------

Release 1.5 brings a single-engine derivative, ``passband_emulator_se``:
release 1.3's function on one mode engine and a 32-cycle frame (29 cycles of
latency), with seven SRAM macros, laid out at 136.5 MHz from its first
synthesis. Its sources are the tree with the flag patch and the changes of
``se/``, which its own README describes. Its bench passed on its full RTL and
its first placement came in runs 28 and 29 (commit cfbab93, picture
``runs/se_placed.png``). Runs 31 to 34 laid it out to GDS and through the
whole sign-off (record "Runs 31 to 34: the single-engine derivative laid out
and through the sign-off", picture ``runs/routed_se.png``). Its RTL is frozen
at commit e39266a, unchanged since run 28, and its outline is its die-area
goal. Every check of the sign-off passes but its energy goal, so it ends
SIGNOFF OPEN and is not signed off.

After the derivative's changes to shared scripts, run 30 (``make signoff`` on
a fresh clone of commit 5c07674) rebuilt the four released revisions in 74
minutes with SIGNOFF PASS on each and all four DEFs bit for bit, revision B's
now among the checked checksums (its excerpt is ``run30_rebuild.txt`` under
``runs/signoff/``).

Run 35 is the release run: ``make signoff RECORD=--release THREADS=8`` on a
fresh clone of commit 69f0ce4, 103 minutes with continuous integration
running beside it for 17 of them. The base, ECO, metal and B revisions pass
the whole sign-off with the release bars and the project's own checks. The
derivative passes 29 checks and every one of the project's own, and fails
the release bars on its energy goal alone, since the release admits no open
item. All five DEFs match their checksums, the derivative's
(fe15a07937d8…0e10, in ``eco/release_1_5.sha256``) with them, and every
figure equals that of the README and of runs 33 and 34. Its excerpt is
``run35_release.txt`` under ``runs/signoff/``.

=================================  ======================  ==================================
Target                             Derivative's limit      Derivative, runs 33 and 34
=================================  ======================  ==================================
Core clock                         7.326 ns                7.326 ns
Frame, bench                       32 cycles at most       32 cycles
Latency, drive to output           32 cycles at most       29 cycles
Coverage, lines and branches       90%                     100%, 100%
Mutants, all and control           85%, 70%                96.7%, 95.0%
Cells                              64,000                  54,311 synthesized, 6,330 flops
Setup, slow corner                 no violation            +0.072 ns
Hold, fast corner                  no violation            +0.089 ns
Port skew                          0.5 ns                  0.470 ns
Coefficient macros' lead           0.6 to 1.0 ns (plan)    0.654 and 0.758 ns
Die area                           3,119,200 to            3,119,456 um2 (1492.32 by
                                   3,119,700 um2           2090.34 um)
Utilization                        52% +- 0.5              51.87%
Static IR drop, VDD and VSS        3% per rail             0.122%, 0.114%
Energy per core cycle              400 pJ (own budget)     433.3 pJ (59.15 mW), open
DRC, LVS, antennas                 clean                   clean
=================================  ======================  ==================================

The first synthesis of run 28 counted 54,318 cells, and the synthesis of
runs 31 to 34 counts 54,311 from the same RTL.

Closed for the derivative: its change check (``make se-changes-test``, 24 bad
inputs refused), the model check against the released model on the nine
cases' stimuli, ``detune_walk`` and stimuli that put a drive word, a relock
and a line-sync edge in each of the 32 frame cycles (``make se-model-check``,
21 bad inputs refused by ``make se-model-test``), the comparison of its
committed cases with its generator, its lock (the lock now holds its bench,
model and generator patches and its cases), design, bench, coverage and
mutant checks, every bench run in the four-state simulator with the RTL's
assertions on (``make se-bench-sim``), the tree with the coefficient macros'
lead and the port register window, built by the tree stage itself and held
by the tree check, the routed floorplan, spare, four-state, scan-shift and
SRAM pin checks, and its views (``make views-se``).

Open for the derivative at release 1.5:

* Energy: 433.3 pJ a cycle against its goal of 400 pJ, in
  ``signoff/pending``. The budget scaled run 22's power by unit without the
  workloads' busy fractions; the derivative's memories are enabled in 0.575
  of its cycles against 0.465. The layout offers no 4.5 mW, so closing it
  needs RTL power work after the freeze. Release 1.6 closed it.
* ``u_coef_a`` leads the mean by 0.654 ns, 54 ps inside its bound, and the
  port skew is 0.470 ns against 0.5 ns. The tree builder's mean moves by up
  to 0.45 ns as its requests change, so the stage may need several trees.
  Release 1.6's tree leads by 0.808 and 0.775 ns with a port skew of
  0.244 ns.

The other items open at release 1.5 are still open: the two surviving
mutants, the state read-back of AHB slots 128 and above, the weaknesses of
the derivative's tests and the extra capacitance of the flow's own
extraction. "Open items" lists them in its section "Single-engine
derivative".

Release 1.6
-----------

Release 1.6 is commit 2d9d067. It brings the derivative's energy under its
goal of 400 pJ a cycle with three RTL changes after its freeze, each for run
34's power report: gates of their own for the mechanical unit's
load-conditioned registers (957349e, proved equal to the frozen unit), a gate
of its own for its squarer with the unit's gate on the run's window
(08df8d5), and a single pass of the engine's zero walk after ``run`` falls
and after reset (1bba4bc). The flow's estimates read the wires as the
extraction does, which puts the tree stage's reading within 0.01 ns of the
routed tree, ``port_register_limit`` comes from the derivative's own outputs,
and a wider corridor and west halo end the global route without overflow.
The measures were priced from run 34's table before the changes (4.15 mW);
the rebuild measured 5.12 mW. A gate in each spare cluster was tried and not
taken. The record is "Runs 36 to 39: the derivative's energy to its goal",
picture ``runs/routed_se.png``.

Runs 38 and 39 (commits 85cf82a and 6dd6200) carry the three changes over
the derivative's freeze at e39266a, and took its energy from 433.3 to
395.8 pJ a cycle. The derivative passes its change check, its model check
against the released model (with a drive word, a relock and a line-sync edge
in each of the 32 frame cycles) and the comparison of its cases with its
generator. In run 39 it passed the whole sign-off, its energy goal included,
with the project's own routed checks: floorplan, spares, four-state start,
scan shift through all 17 chains, SRAM pins, the change check and the tree
check on the sign-off's parasitics.

Run 40 is the release run: ``make signoff RECORD=--release THREADS=8`` on a
fresh clone of commit 2d9d067, 88 minutes. All five configurations pass the
whole sign-off with the release bars and the project's own checks, and all
five DEFs match their checksums: the four released ones as runs 15, 16, 22
and 25, and the derivative's (32a8a585…ff60d, in ``eco/release_1_6.sha256``)
as runs 38 and 39. Every figure of the derivative equals that of the README
and of run 39. Its excerpt is ``run40_release.txt`` under ``runs/signoff/``.

=================================  ======================  ==================================
Target                             Derivative's limit      Derivative, runs 39 and 40
=================================  ======================  ==================================
Core clock                         7.326 ns                7.326 ns
Frame, bench                       32 cycles at most       32 cycles
Latency, drive to output           32 cycles at most       29 cycles
Coverage, lines and branches       90%                     100%, 100%
Mutants, all and control           85%, 70%                96.7%, 95.0%
Cells                              64,000                  54,031 synthesized, 6,331 flops
Setup, slow corner                 no violation            +0.072 ns
Hold, fast corner                  no violation            +0.075 ns
Port skew                          0.5 ns                  0.244 ns
Coefficient macros' lead           0.7 to 0.9 ns (aim)     0.808 and 0.775 ns
Die area                           3,119,200 to            3,119,456 um2 (1492.32 by
                                   3,119,700 um2           2090.34 um)
Utilization                        52% +- 0.5              51.72%
Static IR drop, VDD and VSS        3% per rail             0.148%, 0.126%
Energy per core cycle              400 pJ                  395.8 pJ (54.03 mW)
DRC, LVS, antennas                 clean                   clean
=================================  ======================  ==================================

What stays open for the derivative is listed in "Open items" and in the
record.

Release 1.7
-----------

The benches, cases, models and checks of all five configurations were
strengthened after release 1.6, with no change to the RTL or the layouts
(record "Runs 41 to 43: the benches' listed weaknesses, further mutant draws
and two proofs"). The derivative's squarer gate is now proved equal to its
frozen unit.

Four faults of release 1.6's RTL were then repaired: a short dip of ``run``
left the last run's states, the derivative kept them after a core reset
followed at once by ``run``, a cut run still gave an output word, and a
resonance register write tore a step. The ECO and metal revisions' handed-off
functional SDC gained its case analysis on ``scan_en``. All five layouts were
made again on the repaired RTL (run 44), and the release run of the new
layouts and benches is run 47 (record "Runs 44 to 47: restart and resonance
repairs, all five layouts again"). In run 47 the base failed its sign-off
on the converter port registers' skew (0.507 ns against 0.5) and on the
figures recorded for release 1.6, three of the other sign-offs did not finish,
and the derivative missed its energy goal (401.5 pJ).

The base's tree was then asked for a smaller lead on the port registers and
checked again on the routed layout, the ECO and metal rounds were made to
stop on any router violation, and the derivative's token fields, sequencer,
coupling ring count and drive word were put on clock gates for its energy
(record "Runs 48 to 56: the base's port lead, the metal round's route, and
the sign-off"). Each of the five configurations then passed the whole
sign-off once with the record renewed: the base in run 50, the ECO revision
in run 51, the metal revision in run 53, revision B in run 55 and the
derivative in run 56.

Release 1.7 is commit 5a2d978, which also corrects the documents' reason why
the zero walk is done before the next run reads a state, with the netlists
unchanged (run 57). Run 58 is the release run: ``make signoff
RECORD=--release THREADS=8`` on a fresh clone with an empty build folder,
274 minutes. All five configurations pass the whole sign-off with the
release bars and the project's own checks, and all five DEFs match their
checksums in ``eco/release_1_7_start.sha256`` and ``eco/release_1_7.sha256``
(runs 44, 49 and 54), so the figures are those of runs 50 to 56. The record is
"Runs 57 to 59: the zero walk's documents, release 1.7's release run and
dips through a running converter".

Figures of release 1.6's revisions
----------------------------------

Each figure comes from the sign-off run named in its column. Runs 15 and 16
are commit c5b36a7, run 22 commit aa6109c and run 25 commit 4810bf9. The base
and ECO databases of run 22 are those of runs 15 and 16 bit for bit. The
specification's column gives the targets of the base, ECO and metal revisions.
Revision B's differ in its clock (162.5 MHz), its outline (set at its RTL
freeze) and its converter port registers, which run on a listed offset
branch, clocked by 1.16 ns at the slow corner.

=================================  ======================  =====================  =====================  =====================  =====================
Target                             Specification           Base, run 15           ECO, run 16            Metal, run 22          B, run 25
=================================  ======================  =====================  =====================  =====================  =====================
Core clock                         130 / 136.5 MHz         7.692 ns               7.326 ns               7.326 ns               6.1538 ns
Energy per core cycle              692.3 pJ at most        667.6 pJ               666.1 pJ               666.3 pJ               653.1 pJ
Power, workload, typical corner    90.0 / 94.5 mW          86.79 mW               90.92 mW               90.95 mW               106.12 mW
Setup, slow corner                 no violation            +0.250 ns              +0.122 ns              +0.119 ns              +0.071 ns
Hold, both modes, fast corner      no violation            +0.086 ns              +0.086 ns              +0.088 ns              +0.089 ns
Utilization, spares counted        52% +- 0.5, 52.4% aim   52.22%                 52.22%                 52.22%                 51.96%
Spare clusters                     about 80, 200 um apart  87 on a 200 um grid    same cells             39 spares used in 13   87 on a 200 um grid
                                                                                                         clusters
Frame                              16 cycles               16 cycles              16 cycles              16 cycles              16 cycles
Latency, drive to output           20 cycles at most       17 cycles              17 cycles              17 cycles              17 cycles
Cells, synthesized                 about 32,000            90,853                 same netlist           91,073 (patched RTL)   94,758 (at 6.1538 ns)
Bandwidth and detuning accuracy    1% of floating point    0.16% worst (model)    same RTL               same arithmetic        same arithmetic
Die area                           4,701,000 to 4,701,500  4,701,227 um2          same outline           same outline           4,837,971 um2, own
                                   um2                                                                                          goal of 4,837,700 to
                                                                                                                                4,838,200 um2
Die aspect, height over width      1.39 to 1.41            1.4012                 same outline           same outline           1.4020
Static IR drop, chip strap feed    3% per rail (2.5%       0.112% VDD, 0.136%     0.118% VDD, 0.142%     0.118% VDD, 0.142%     0.157% VDD, 0.158%
                                   plan)                   VSS                    VSS                    VSS                    VSS
Instances touched                  4% at most (ECO)                               5, 0.005%              39 spares, no cell
                                                                                                         moved or added
Frozen against the ECO database    base layers, ports,                                                   all kept, TopMetal1
                                   pins, tree, TopMetal1                                                 held
Global-route overflow              none                    none, before and       not rerouted globally  changed nets only      none
                                                           after the repairs
Converter port registers, slow     by 1.68 ns, within      1.367 to 1.402 ns,     same tree              same tree              0.940 to 0.989 ns,
corner                             0.5 ns of the mean      0.447 ns ahead                                                       offset branch, 0.86
                                                                                                                                to 0.91 ns ahead
DRC, LVS, antennas, routing        clean                   clean                  clean                  clean                  clean
Coverage, lines and branches       90%                     100%, 100%             100%, 100%             100%, 99.7%            100%, 99.7%
Mutants, all and control, by the   85%, 70%                96.7%, 90%             96.7%, 90%             96.7%, 90%             96.7%, 90%
design's own bench (release runs)
Scan chains through every flop     17                      17, spares included    17                     17                     17, spares included
=================================  ======================  =====================  =====================  =====================  =====================

The requirements estimate about 32,000 cells. The design with two engines at
the specification's widths synthesizes to 90,853 cells by the sign-off's
count. Run 2 gave 93,085 after the engines' and mechanical unit's area work
(run 1, the first synthesis, gave 111,211). The sign-off's bar is 96,000,
1.5 times the limit of 64,000 cells, and revision B's synthesis leaves 1,242
cells under it. The base and ECO revisions share the netlist, the bench and
its figures. The metal revision's netlist is the synthesis of the patched
RTL, 91,073 cells by the sign-off's count of run 22, and 91,084 by the count
in the record of runs 19 to 22, which gives release 1.2's netlist as 90,864
against the sign-off's 90,853. The mutant figures of the sign-off runs
themselves differ from the release runs' in the control draw (run 15 read
80% by the design's own bench).

What release 1.4 closed and left open
-------------------------------------

Closed
~~~~~~

The base, ECO and metal revisions pass the whole sign-off with the energy goal
in each configuration, and the project's own checks: the routed floorplan
check, the spare check on every stage from global placement to the metal
database (the metal stage with its used spares listed), the four-state start
(on the patched RTL for the metal revision), scan shift through all 17 chains
of each routed netlist, the SRAM pin check, the frozen-supply check for the
ECO and metal revisions, the equivalence proof of the ECO round against the
base netlist, and for the metal revision the start checksum, the comparison
of the patched netlist with release 1.2's and the check that its cases are
what its model writes. ``signoff run --release`` passed on all three at
commit ae68b93 and on all four at commit bac91a2. ``signoff/pending`` is
empty.

Revision B reached SIGNOFF PASS at 162.5 MHz on run 25 and, with the release
bars, on run 26 (30 checks with the record, the energy and die-area goals
included), with the project's own checks: the revision-changes check, the
routed floorplan check at 51.96%, the spare check on every stage, the
four-state start on the patched RTL, scan shift through all 17 chains of its
routed netlist, the SRAM pin check, the tree check at 6.1538 ns at the tree,
repaired and routed stages, and the read-back of its views. No RTL change of
its own was needed.

Open
~~~~

What release 1.4 left open for the base, ECO, metal and B revisions is still
open. "Open items" lists it by revision, with the figures that release 1.1
gave where an item is weaker than there.

Pictures
--------

The routed base is ``runs/routed.png``. The ECO round moves no macro or wire
of the grid, and its picture, ``runs/routed_eco.png``, is the one the README
shows.
``runs/spares.png`` marks the spare clusters and ``runs/spares_metal.png`` the
ones that the metal revision uses, with its new wires. Revision B routed is
``runs/routed_b.png``, the derivative's first placement
``runs/se_placed.png`` and the derivative routed ``runs/routed_se.png``.
