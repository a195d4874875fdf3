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
equiv,frozen,routing,antenna,slack,electrical,clocks`` passed on run 21; its DRC
and LVS did not run, since the GDS was not yet written.

Run 22
------

RUN22_SECTION
