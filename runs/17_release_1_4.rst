Release 1.4
===========

Release 1.4 is commit bac91a2. Run 26 is ``make signoff RECORD=--release
THREADS=8`` on a fresh clone of that commit with an empty build folder and
nothing uncommitted. It rebuilt all four revisions from the RTL in 83 minutes
52 seconds: the base from the RTL to GDS, the 136.5 MHz ECO round on its
routed database, the metal round on the ECO database, the check of the three
released DEFs against the checksums of runs 15, 16 and 22, and revision B
from its copy of the tree to GDS, each followed by its whole sign-off with the
release bars and the project's own checks.

=====================  =========================  =======================  ========================
Revision               Sign-off (``--release``)   DEF MD5                  Bit for bit as
=====================  =========================  =======================  ========================
Base, 130 MHz          SIGNOFF PASS, 30 checks    b7272bac...              run 15
ECO, 136.5 MHz         SIGNOFF PASS, 31 checks    5a8a1869...              run 16
Metal, 136.5 MHz       SIGNOFF PASS, 31 checks    0e05a335...              run 22
B, 162.5 MHz           SIGNOFF PASS, 30 checks    796bcfc7...              run 25
=====================  =========================  =======================  ========================

``make released-checksums`` passed on the base, ECO and metal DEFs
(``eco/release_1_2.sha256``, ``eco/release_1_3.sha256``). Revision B's record
check compared the run with run 25's row of ``runs/signoff.csv`` and passed.

==================================  ==========  ==========  ==========  ==========
Figure                              Base        ECO         Metal       B
==================================  ==========  ==========  ==========  ==========
Core clock                          7.692 ns    7.326 ns    7.326 ns    6.1538 ns
Setup, worst                        +0.250 ns   +0.122 ns   +0.119 ns   +0.071 ns
Hold, worst                         +0.086 ns   +0.086 ns   +0.088 ns   +0.089 ns
Power, workload, typical corner     86.79 mW    90.92 mW    90.95 mW    106.12 mW
Energy per core cycle               667.6 pJ    666.1 pJ    666.3 pJ    653.1 pJ
==================================  ==========  ==========  ==========  ==========

The sign-off's lines of each revision are in ``runs/signoff/release_1_4_base.txt``,
``release_1_4_eco.txt``, ``release_1_4_metal.txt`` and ``release_1_4_b.txt``.
The project's own checks of each revision passed in the same run: the routed
floorplan checks, the spare checks on every stage, the frozen-supply checks,
the metal revision's start checksum and case check, the four-state starts,
scan shift through the 17 chains of each routed netlist, the SRAM pin checks,
and for revision B the revision-changes check and its tree checks at the tree
and repaired stages.

Not run in this release run: the hand-off views (``make views``, which writes
and reads back all four revisions' views and passed on revision B's at
run 25 with 47 checks), and ``make b-routed-figures``, whose figures in
``runs/16_revision_b.rst`` are from run 25's database, bit for bit the one
rebuilt here.
