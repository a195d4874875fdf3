Runs 19 to 22: the metal revision
=================================

Release 1.3 adds the missed-word flags and the ``IDENTITY`` revision number to
the released 136.5 MHz database with spare cells and a change in metal and via
layers only. Runs 19 to 21 are layouts of the round, judged on the round's own
extraction and, for runs 20 and 21, on some of the sign-off's checks. Run 22 is
the deciding run: ``make signoff-metal RECORD=--record THREADS=8`` on a fresh
clone of commit 93feff4 with an empty build folder and nothing uncommitted,
which rebuilt the base and the 136.5 MHz database from the RTL, checked the
start checksum, made the round and signed off the metal revision.

Before any spare was chosen
---------------------------

The patched RTL synthesizes to 91,084 cells and 9,129 registers (release 1.2:
90,864 and 9,123). With its six flag registers held at 0, the patched netlist
equals release 1.2's at all 30,841 compare points but
``u_loader.acknowledge_rdata[0]``, the ``IDENTITY`` revision bit, in 4 s
(``make metal-reference``). So synthesis rebuilt nothing outside the changed
logic, and the engines need no proof of restructured products (finding P25).

The planner evaluates every net whose inputs are only the drive staging's or
the loader's registers over all their values. On the released netlist it found
82 candidates for 22 roles: each cavity's gate enable, 1 to 3 nets carrying
``~(word_load & word_taken)`` and 5 to 7 carrying its complement, 10 for
``run``, 14 for its complement, and 2 each for the register-read selects at
addresses 0 and 2 with ``HOLD`` excluded. It also checked the loader's state
encoding against the holding register's gate enable. The candidates and the
spare clocks were timed at both corners before any choice (finding P24). At the
fast corner the spare flops near the drive staging are clocked 0.821 to
0.824 ns late, and the earliest taps arrive at 0.877 ns, so the planner's rule
of 50 ps after the flag's clock holds for every tap.

The holding register's data paths bind at 7.326 ns. On the released database
bits 17, 18 and 21 have only +0.317, +0.354 and +0.237 ns of setup slack at the
data pin, while the last gate of each of bits 16, 17, 18, 20 and 21 is a NAND
with an input that has 1.7 to 3.3 ns.

Runs 19 to 21
-------------

==========================  ===========================  ===========================  ===========================
Figure                      Run 19                       Run 20                       Run 21
==========================  ===========================  ===========================  ===========================
Tree                        uncommitted                  commit 15fa346               commit 0b8e415
Read merge                  MUX2 at each data pin        NAND inputs joined, AOI21    as run 20
                                                         at bit 19's data pin
Use of a cluster            two flags, up to four        two flags, up to three       one flag or one merge
                            merges                       merges
Spares, clusters            44, 11                       44, 11                       39, 13
Routing                     in place                     in place; then with every    every other net held
                                                         other net held               as special wiring
Violations left             0                            0; held: 6 after 32 rounds   0
Neighbour nets moved        not counted                  13                           0
Setup, own extraction       -0.257 ns (bit 17)           +0.016 ns                    +0.012 ns
Hold, own extraction        +0.070 ns                    +0.071 ns                    +0.074 ns
==========================  ===========================  ===========================  ===========================

**Run 19.** A MUX2 at each holding register bit, beside the register, added
0.25 to 0.6 ns to the old data path, with the detour to the cluster. Bits 17,
18 and 21 missed setup by 0.257, 0.241 and 0.165 ns, on paths from the
command address through the register read mux. Fix: join the flag at the last
gate's input with the most slack, as ``input & NAND2(select, flag)``, so the
critical input's path stays as it was.

**Run 20.** With the joins the round met setup (+0.016 ns on its own
extraction, the released database reads +0.021 ns there), and ``signoff run
--only equiv,rtl,frozen,routing,antenna,slack`` passed on it: equiv with no
undecided point on the first mapped database (finding P25), setup +0.121 ns and
hold +0.087 ns. But the router moved 13 neighbour nets, up to 352 um of wire
each, to clear 29 violations of its first pass. Holding every other net as
special wiring stopped that, and left 6 violations: shorts and spacing at the
pins of the fully wired cluster spare_r09_c07, where three merges and the
select buffer used every gate, and at tie nets of spare_r09_c01, plus one net
over the antenna rule. Fix: one flag or one merge in each cluster, so the
router has room at the pins.

**Run 21.** With one use a cluster and the wires held, the route closed in
8.3 s with no violation and no antenna fault, no neighbour moved, and the round
ended at +0.012 ns of setup. A first try of this layout tapped ``_026748_``
for the address 0 select; its driver, a ``nor2_1``, then drove a long new wire,
and bit 18 missed setup by 0.226 ns through it. The planner now taps a net with
at least 0.8 ns of setup slack where one exists, and takes the buffered
``net18480``. ``signoff run --only
equiv,frozen,routing,antenna,slack,electrical,clocks`` passed on run 21 (setup
+0.119 ns, hold +0.088 ns); its DRC and LVS did not run, since the GDS was not
yet written.

Run 22
------

Run 22 is the metal revision, and it ended in **SIGNOFF PASS** at 136.5 MHz
with the energy goal (30 checks passed; rebuilt, levels, faults and record had
nothing to judge). A first run of the same command on the fresh clone, at
commit 93feff4, failed only power, ir and goals: its power workload named the
bench run without the patched copy's cases, so the locked cases, which have no
flag lists, stopped the workload. Commit aa6109c names the run itself
(``test=workload,cases=cases``), and run 22 is the same command at that commit
in the same clone, from the same build. The fresh build rebuilt both release
1.2 databases bit for bit: the start checksum passed (``eco/release_1_2.sha256``,
MD5 b7272bac and 5a8a1869 as runs 15 and 16). The metal DEF of run 22 is the
same file, bit for bit, as that of run 21's layout rebuilt on the work
checkout. The excerpt is ``runs/signoff/run22_full.txt``.

.. image:: spares_metal.png
   :width: 300

The picture is the metal revision drawn from its GDS, with the used clusters
in yellow, the others in red and the routes of every changed net in cyan
(``make metal-picture``); the long wires of the tapped base nets are drawn in
full, since they were routed again.

=================================  ====================  ====================
Figure                             Run 16, ECO           Run 22, metal
=================================  ====================  ====================
Core clock                         7.326 ns              7.326 ns
Utilization, spares counted        52.22%                52.22%
Standard cells                     1,500,137 um2         1,500,137 um2
Energy per core cycle              666.1 pJ              666.3 pJ
Power, typical corner, workload    90.93 mW              90.95 mW
Setup, slow corner                 +0.122 ns             +0.119 ns
Hold, fast corner                  +0.086 ns             +0.088 ns
Static IR drop, VDD and VSS        0.118%, 0.142%        0.118%, 0.142%
Cells added, removed, resized,     5 (ECO round)         0, 0, 0, 0
moved
Nets routed again                                        104
Equivalence                        base netlist          patched netlist, 9,129
                                                         of 9,129 registers
Coverage, lines and branches       100%, 100%            100%, 99.7%
Mutants, all and control           96.7%, 90%            96.7%, 90%
=================================  ====================  ====================

No new path is the worst of any check: the worst setup stays on the converter
outputs, as in the ECO revision. ``[frozen]`` against run 16's DEF
found no change in base layers, ports, pins, pin order, outline, clock tree
or TopMetal1. Equiv proved every register and output of the metal netlist
equal to the patched RTL's synthesized netlist with no undecided point, and
the rtl check left 1,741 of 30,314 compare points to random cycles, as in
release 1.2 (1,740 of 30,296). The bench's 12 runs passed on the patched RTL,
on the synthesized netlist and on the metal netlist from four starts each
(gatesim). The survivors of the mutant draw are 14 and 96, two of release
1.2's three. The patched bench caught every hand-made mutant of the new logic
but a lost reset of the flag registers, which no port shows because the core
reset also clears ``run``.

Spares used
~~~~~~~~~~~

==============  ==========================================================
Cluster         Use
==============  ==========================================================
spare_r09_c01   flag 0: flop0, AOI21, NOR2, buf_8 to STATUS bit 16
spare_r08_c01   flag 1: flop0, AOI21, NOR2, buf_8 to bit 17
spare_r09_c02   flag 2: flop0, AOI21, NOR2, buf_8 to bit 18, an inverter
                for the cavity's ``~(word_load & word_taken)``
spare_r07_c01   flag 3: flop0, AOI21, NOR2, buf_8 to bit 19
spare_r10_c01   flag 4: flop0, AOI21, NOR2, buf_8 to bit 20
spare_r08_c02   flag 5: flop0, AOI21, NOR2, buf_8 to bit 21
spare_r08_c05   bit 16: NAND2 and MUX2 on input B of ``_138514_``
spare_r09_c06   bit 17: NAND2 and MUX2 on input A of ``_138518_``
spare_r09_c08   bit 18: NAND2 and MUX2 on input C of ``_130697_``
spare_r09_c07   bit 19: AOI21 and inverter at the data pin; the address 2
                select's buf_8
spare_r08_c07   bit 20: NAND2 and MUX2 on input B of ``_138523_``
spare_r09_c09   bit 21: NAND2 and MUX2 on input B of ``_130710_``
spare_r09_c04   ``IDENTITY`` bit 0: XOR2 at the data pin
==============  ==========================================================

By kind, 39 spares: 6 flip-flops, 7 buf_8, 7 AOI21, 6 NOR2, 5 NAND2, 5 MUX2,
2 inverters and 1 XOR2; no diode was needed. Left for later changes: 168
flip-flops, 169 NAND2, 168 NOR2, 172 inverters, 80 buf_8, 86 XOR2, 82 MUX2,
80 AOI21, 87 OAI21, 174 tie-lows, 174 tie-highs and 174 diodes, all still tied
(the spare check at the metal stage). 46 instances have a pin on another net:
the 39 spares, the five NAND gates whose input the flags join, and the
holding register bits 0 and 19 (``make metal-touched``). The taps are the six
gate enables, six nets of ``~(word_load & word_taken)`` or its complement, one
net of ``run_n`` (``net24914``, which now has 7 loads), one select at each
address, and the five joined inputs; the
address 0 select has at most 0.378 ns of setup slack on any of its two nets,
so the planner took the buffered one, ``net18480``. Every tapped net keeps 8
loads or fewer.

New paths
~~~~~~~~~

Slack of every path through a net of the round, by endpoint, on run 22's
sign-off parasitics, each corner and mode in a session of its own (``make
metal-slack``). That script reads the worst setup of the whole design as
+0.019 ns where the sign-off reads +0.119 ns, so its figures are about 0.1 ns
low against the sign-off's; no other path of the script is nearer zero than
bit 19.

==========================================  ==========  ==========  ==========  ==========
Endpoint                                    Setup slow  Setup fast  Hold slow   Hold fast
==========================================  ==========  ==========  ==========  ==========
flag 3, ``spare_r07_c01_flop0/D``           +2.662      +5.435      +0.725      +0.261
flag 1, ``spare_r08_c01_flop0/D``           +3.135      +5.589      +0.717      +0.259
flag 5, ``spare_r08_c02_flop0/D``           +2.785      +5.478      +0.730      +0.263
flag 0, ``spare_r09_c01_flop0/D``           +3.543      +5.780      +0.709      +0.257
flag 2, ``spare_r09_c02_flop0/D``           +2.572      +5.351      +0.712      +0.258
flag 4, ``spare_r10_c01_flop0/D``           +2.726      +5.452      +0.704      +0.256
holding register bit 0                      +0.889      +4.883      +1.810      +0.647
holding register bit 16                     +1.275      +4.911      +1.296      +0.448
holding register bit 17                     +1.267      +4.865      +1.300      +0.487
holding register bit 18                     +0.902      +4.804      +1.753      +0.615
holding register bit 19                     +0.133      +4.458      +0.897      +0.302
holding register bit 20                     +0.655      +4.718      +1.949      +0.711
holding register bit 21                     +1.161      +4.900      +1.615      +0.615
==========================================  ==========  ==========  ==========  ==========

In shift mode the hold slack at the fast corner is the same to the
picosecond, and setup has over 31 ns. The flags' hold, the risk of finding
P24, is +0.256 ns at worst: the taps arrive 0.877 ns or later at the fast
corner, against flag clocks of 0.821 to 0.824 ns. Bit 19, merged at its data
pin, keeps the least setup.

Layers and wires
~~~~~~~~~~~~~~~~

.. include:: metal_layers.rst

The round changed Metal1 to Metal5 and Via1 to Via4 on its own 104 nets:
the 33 new ones, the tapped and rejoined base nets, the flags' outputs and the
tie nets of the used clusters, which lose their used inputs. TopMetal1,
TopMetal2 and their vias are unchanged, and the router moved no neighbour,
since every other net was held as special wiring.

The new nets' routed lengths (``make metal-nets``); the six long flag wires
run 1,016 to 1,628 um from their buf_8, mostly on Metal4 and Metal5:

.. include:: metal_nets.rst

Steps
~~~~~

Times of each step at 8 threads, from the files' times of a rebuild of the
round on the work checkout (the same DEF): the search of the released netlist
by function, 2 s; the timing of 256 candidate pins and the holding register's
inputs at both corners, 79 s with the database and parasitics loaded; the
plan, 4 s; the connections, 2.5 s; the copy with every other net held, 10 s;
the route of the changed nets, 8.8 s (global route 0.7 s, detailed route
8.2 s, no violation, no antenna fault); the splice, 2.9 s; the read-back,
checks, netlist and extraction, 8 s; the GDS, 9.6 s. The sign-off took 16
minutes.

Not checked here: the metal netlist was not simulated by the project's own
benches beyond scan shift (the sign-off's gatesim ran the patched bench on
it), and the new-path script's offset of about 0.1 ns against the sign-off
was not traced.
