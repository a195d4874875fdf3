Runs 24 and 25: revision B, the 162.5 MHz grade
================================================

Release 1.4 adds revision B: release 1.3's function laid out afresh as a new
set of base layers at 6.1538 ns (162.5 MHz, 650 MHz divided by 4). Its
sources are ``build/b/src``, the tree with ``eco/missed_flags.patch`` applied
and the modules of ``rev_b/`` laid over it (``make b-src``); its flow is the
released one run on that copy with ``constraints/func_b.sdc``,
``constraints/shift_b.sdc`` and ``flow/settings_b.tcl`` (``make b-TARGET``).
``signoff run signoff/passband_emulator_b.toml --only lock,design,bench``
passed on the unchanged copy: 16 of 16 bench items, frame 16 cycles, latency
17 cycles.

Run 24 is the first full pass, on commit 6214dd2 with the tree settings of
commit 4810bf9 uncommitted, through scan, tree, routing, GDS and the whole
sign-off. Run 25 is ``make signoff-b RECORD=--record THREADS=8`` at the RTL
freeze, commit 4810bf9, with the 52% outline; the Makefile additions of
commit 6b84064 that came with it (views, figures) do not touch the layout.

Path classes of the folded RTL
------------------------------

The folded RTL synthesizes at 6.1538 ns to 94,758 cells (run 22's RTL at
7.692 ns: 91,084) and 9,129 registers. Placed on the released outline, with
scan flops, clock gates, the derates of 5% and 0.1846 ns of setup
uncertainty, ideal clocks, the detail stage missed by -0.269 ns at worst and
-107.4 ns in all, on 977 endpoints (``make b-path-classes CLASS_STAGE=detail``,
``runs/signoff/b_classes_folded_placed.txt``). The table's classes are the
start and end register groups, the two engines folded together:

=====================================  =========  =========  =====  ===========================
Class                                  Endpoints  Worst ns   Depth  Cause
=====================================  =========  =========  =====  ===========================
SRAM read to its capture register      972        -0.269     3-5    clock to data 5.1 to 5.4 ns
(25 classes over the 11 macros)                                     with ideal clocks
output products, ``reflect_coupling``  5          -0.055     26     16 by 18 product and 35-bit
to ``pair_refl_re``                                                 pair sum in one cycle
=====================================  =========  =========  =====  ===========================

Every register-to-register path but the output products met the period at
placement, and the worst miss is 4.4% of the period, within the 5% that the
plan asks before the tree. The SRAM read class is answered by clocking the
macros ahead of their registers, which the tree does; the output products
missed by 55 ps, which placement repair after the tree closed. No class
called for an RTL change, so revision B has none: ``rev_b/`` holds no module,
and no measure was priced. After the tree and its repair at 6.1538 ns the
same script found no failing endpoint (``CLASS_STAGE=cts``), and on the
routed design on the sign-off's parasitics the ten worst endpoints are SRAM
reads and engine-to-write-data paths at +0.031 to +0.050 ns by this
project's own script (``runs/signoff/b_run25_worst.txt``), which reads about
0.04 ns lower than the sign-off's +0.071 ns, as it did for the released
revisions.

Cells and energy, against run 22
--------------------------------

Synthesis at 6.1538 ns gave 3,674 more cells than run 22's RTL at 7.692 ns
(94,758 against 91,084), 1,242 under the release bar of 96,000. With the
units kept whole the engines grow by 1,745 and 1,945 cells, the mechanical
unit by 299, the rest by 14 (``runs/units_b.rst`` against
``runs/units_metal.rst``); the registers are the same 9,129.

``make power-table-b`` (``runs/power_b.rst``) compares run 25 with run 22 by
class. Energy per cycle is each class's power times its own period:

==============  ==========  ==========  ==========
Class           Run 22 pJ   Run 25 pJ   Difference
==============  ==========  ==========  ==========
flip-flops      229.3       222.5       -6.8
clock gates     4.3         4.2         -0.0
clock tree      95.1        95.2        +0.1
SRAM macros     164.8       160.3       -4.5
timing repair   51.7        52.9        +1.2
port buffers    0.3         0.4         +0.1
other logic     120.9       117.6       -3.3
Total           666.3       653.1       -13.3
==============  ==========  ==========  ==========

The goal is 692.3 pJ at most (112.5 mW at 6.1538 ns); run 25 reads 653.1 pJ
and 106.12 mW. The workload does the same work per core cycle at either
period, so energy per cycle moves only with the cells: the timing repair and
the larger logic of the 6.1538 ns synthesis add 1.3 pJ, and the flip-flops,
macros and logic read 14.6 pJ less. The sign-off's activity has no glitches,
so the figure does not see what the faster logic may glitch more.

Tree
----

Asked for release 1.2's lead of 0.42 ns, the first tree came out with a mean
arrival of 1.956 ns at the slow corner and the converter port registers at
1.52 to 1.56 ns, against the 1.16 ns that the outputs need (35% of 6.1538 ns,
less 0.1846 ns of uncertainty and 0.81 ns of clock to output and port
buffer). Each of the following changed one thing on the same placement, in
``build/b/tree_try``, and none brought the mean near 1.60 ns:

================================================  ==============
Tree option                                       Mean arrival
================================================  ==============
as released (lead 0.42 ns, SRAMs 0.3 ns)          1.956 ns
non-default rule on half the levels               1.957 ns
buf_16 at root and in the tree                    2.106 ns
buf_8 in the tree, buf_16 at the root             2.710 ns
slew aim of 0.3 ns                                1.967 ns
clock gate copies                                 1.957 ns
no insertion delay at the sinks                   2.582 ns
sink clusters of at most 60 um                    1.985 ns
skew bound 0.3 ns                                 1.848 ns
================================================  ==============

So the converter port registers went on an offset branch at the first tree,
listed under ``[[timing.offset]]`` in ``signoff/passband_emulator_b.toml``,
with the tree builder asked for a lead of about 0.9 ns. The lead was weighed
before the branch was built, from the placement with ideal clocks: the paths
into the output registers and out of the input registers were not among its
977 failing endpoints, and the inputs' hold needs less delay than in the
released revisions, whose port registers were clocked 0.4 ns later. What the
branch costs was then read on the built tree and on the routed design
(section "Converter ports" below). The lead
that gives the registers a clock by 1.16 ns moves with the placement: 0.88 ns
gave 1.06 to 1.08 ns on run 24's placement and 1.16 to 1.21 ns (mean
2.017 ns) on the 52% outline, where 0.92 ns gave 0.95 to 1.00 ns (mean
1.857 ns), 0.95 ns 0.99 to 1.00 ns and 0.98 ns 0.89 to 0.91 ns.

``flow/tree_check.tcl`` holds the branch to a lead of 0.65 to 0.95 ns and the
latest port register to 1.16 ns:

===========================  ============  ======================  ==========  =================
Stage (run 25)               Mean arrival  Port registers          Lead        Converter outputs
===========================  ============  ======================  ==========  =================
tree, as built               1.857 ns      0.950 to 0.995 ns       0.86-0.91   +0.188 ns
after the tree's repair      1.855 ns      0.950 to 0.995 ns       0.86-0.91   +0.201 ns
routed, sign-off parasitics  1.848 ns      0.940 to 0.989 ns       0.86-0.91   +0.262 ns
===========================  ============  ======================  ==========  =================

The sign-off's clocks check reads a mean of 1.849 ns at the slow corner,
1.167 ns typical and 0.780 ns fast, holds the 32 other registers on port
paths within 33 ps of it, and lists the 104 converter port registers as the
offset case. The SRAMs are clocked 0.37 to 0.46 ns ahead of the mean at the
tree stage (asked 0.45 ns).

SRAM input pins (finding P30)
-----------------------------

``make b-routed-figures`` times every SRAM input pin by class on the
sign-off's parasitics, one corner a session
(``runs/signoff/b_run25_sram_pins.txt``):

=================  ===============  ==============  ===============  ==============
Pins               Setup, slow      Hold, slow      Setup, fast      Hold, fast
=================  ===============  ==============  ===============  ==============
enables            +2.732 ns        +0.347 ns       +4.744 ns        +0.090 ns
address            +3.884 ns        +0.324 ns       +5.150 ns        +0.076 ns
data               +3.570 ns        +0.225 ns       +5.059 ns        +0.083 ns
bit masks          +1.024 ns        +0.274 ns       +4.030 ns        +0.104 ns
=================  ===============  ==============  ===============  ==============

The worst enable is ``u_coef_a1``'s ``A_MEN`` at +2.732 ns, so the planned
skew leaves the enables' setup of 0.3 to 1.0 ns well covered.

Converter ports
---------------

From the clock pin, on the sign-off's parasitics: inputs +0.556 ns of setup
and +0.696 ns of hold at the slow corner, +0.236 ns of hold at the fast
corner; outputs +0.262 ns of setup at the slow corner. What the offset branch
costs inside: the output registers keep +1.003 ns of setup at the slow
corner, and the input registers' own launches +2.090 ns.

Run 25
------

``runs/signoff/b_run25.txt`` holds the sign-off's lines: SIGNOFF PASS, 29
checks passed.

==============================  =====================  =====================
Figure                          Run 24 (first pass)    Run 25 (RTL freeze)
==============================  =====================  =====================
Outline                         released, 53.53%       1857.60 x 2604.42 um,
                                                       51.96%
Setup, slow corner, func        +0.081 ns              +0.071 ns
Setup, slow corner, shift       +0.298 ns              +0.935 ns
Hold, fast corner, func/shift   +0.095 ns              +0.089 ns
Power, energy per cycle         106.95 mW, 658.1 pJ    106.12 mW, 653.1 pJ
IR drop, VDD and VSS            0.170%                 0.157%, 0.158%
Clock slew, typical corner      68 ps                  58 ps
Global-route overflow           none                   none (17 gcell edges
                                                       over the adjusted
                                                       capacity, all with
                                                       free tracks)
DRC, LVS, antennas, routing     clean                  clean
Coverage, lines and branches    100%, 99.7%            100%, 99.7%
Mutants, all and control        96.7%, 90%             96.7%, 90%
Sign-off                        all but the record     SIGNOFF PASS
==============================  =====================  =====================

The rtl check rests on 20,000 random cycles for 1,720 of 30,314 compare
points (the squarer's and its neighbours'), as it does for the released
revisions. The project's own checks passed on run 25: the floorplan check
(51.96% within 52% +- 0.5), the spare check on every stage (87 clusters,
the worst point 169 um from a cluster), four-state start on the patched RTL,
scan shift through all 17 chains of the routed netlist, the SRAM pin check
and the revision-changes check.

.. image:: routed_b.png
   :width: 400

Revision B routed (run 25): the SRAM column on the east side as in the
released revisions, on the wider outline.
