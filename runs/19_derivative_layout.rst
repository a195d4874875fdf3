Runs 31 to 34: the single-engine derivative laid out and through the sign-off
=============================================================================

These runs take the derivative ``passband_emulator_se`` from its placement of
run 28 to GDS and through the whole sign-off at 7.326 ns, with
``make se-gds`` and ``make signoff-se`` at 8 threads. Its RTL is unchanged
from run 28 (commit cfbab93). Runs 31 and 32 found three faults of the flow
and the project's checks, run 33 is the first pass that the flow and every
check of the sign-off but the energy goal passed, and run 34 is the same
layout again with ``RECORD=--record``.

The tree with the macro lead
----------------------------

The tree stage now builds the planned lead itself (``flow/tree_targets.tcl``,
specification, section "SRAM reads and the macro lead"). It times each SRAM's
reads with ideal clocks, gives the macros whose reads miss a lead of 0.8 ns
and the others the released 0.3 ns, and asks the tree builder for these leads
and the port registers' lead as skew. Each built tree is read with the
technology LEF's cut resistances, as after routing, and built again with
corrected requests until the coefficient macros lead the mean by 0.8 +- 0.1 ns
and the latest port register lies 0.08 ns inside its 1.53 ns limit. On the
kit's cell views (run 31) the second tree fitted:

.. code-block:: text

   tree targets: u_coef_a.u_macro reads with -0.539 ns of slack at ideal clocks
   tree targets: u_coef_b.u_macro reads with -0.340 ns of slack at ideal clocks
   tree targets: round 1, mean 1.788 ns, port registers 1.592 to 1.612 ns (aim 1.450), port lead asked 0.200
   tree targets: round 2, mean 1.683 ns, port registers 1.327 to 1.357 ns (aim 1.450), port lead asked 0.362

The builder's mean moves as the requests change, by up to 0.45 ns between
two trees on the sign-off's cell views (1.71 to 2.18 ns over ten trees). With
the same 0.08 ns kept at both ends of the port registers' range no tree of
ten fitted, because the window's lower edge, 0.5 ns under the mean, then cut
off every tree whose mean was above 1.84 ns. Routing moves the mean and the
registers together, so that edge now keeps 0.03 ns, and the fourth tree fits
(run 33): mean 1.904 ns read as routed, port registers 1.442 to 1.470 ns.

``make tree-lead-test`` builds the tree with the lead left off and shows the
tree check failing on it:

.. code-block:: text

   tree check: FAIL u_coef_a.u_macro leads the mean by 0.308 ns, outside 0.60 to 1.00 ns
   tree check: FAIL u_coef_b.u_macro leads the mean by 0.296 ns, outside 0.60 to 1.00 ns

Faults found on the way
-----------------------

* Run 31: the routed floorplan check failed the northmost channel at
  197.1 um against the least channel height of 200 um, because the fixed
  channel was rounded down to whole rows. Rounded up, the channels are 203.2,
  203.2 and 200.9 um. The run was stopped after the sign-off's placement
  check.
* Run 32: every check of the sign-off passed but ``ir``, which stopped at a
  feed point of the core's die beyond the derivative's edge (x = 1503 um on a
  die 1492 um wide). ``signoff/supply_feed_se.toml`` now holds the same chip
  straps (10 um of TopMetal2 every 151.2 um) over the derivative's own die.
* Run 32: the four-state start drove 16-cycle frames and saw only 7 outputs
  on the derivative. It takes the frame length now, and passes with 125.
* The flow's routed setup read below the sign-off's. The cause is the kit's
  standard-cell Liberty, whose input capacitance ranges the timer takes
  pessimistically (specification, section "Timing in the flow and at
  sign-off"). From run 33 the derivative times every stage on the platform's
  copies, which the sign-off reads.

Sign-off (run 33)
-----------------

``make signoff-se THREADS=8`` on commit e39266a took 15 minutes. The sign-off
passed 28 checks and failed two: the energy goal, and the record, which run 34
then wrote.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 340 s
   PASS  lvs          12 of 12 items passed, 711 s
   PASS  ir           2 of 2 items passed, 781 s
   FAIL  goals        5 of 6 items passed, 0 s
           fail energy_per_cycle_pj: 433.3 (at most 400)
   ERROR record       0 of 1 items passed, 0 s

=========================================  ======================  ==========================
Figure                                     Run 33                  Limit or goal
=========================================  ======================  ==========================
Setup, slow corner, function               +0.072 ns               no violation
Hold, fast corner, function                +0.089 ns               no violation
Hold, slow and typical corners             +0.250, +0.150 ns       no violation
Shift mode, setup and hold                 +1.820, +0.089 ns       no violation
Port skew at the converter port registers  0.470 ns                0.5 ns
Clock mean, slow, typical and fast         1.765, 1.117, 0.758 ns  none
Coefficient macros ahead of the mean       0.654, 0.758 ns         0.6 to 1.0 ns
Converter port registers, slow corner      to 1.320 ns             1.53 ns
Cells, synthesized                         54,311                  64,000
Utilization                                51.87%                  52% +- 0.5
Die, um                                    1492.32 by 2090.34      3,119,200 to 3,119,700 um2
Static IR drop, VDD and VSS                0.122%, 0.114%          3% per rail
Power and energy, workload, typical        59.15 mW, 433.3 pJ      400 pJ a cycle
DRC, LVS, antennas                         clean                   clean
=========================================  ======================  ==========================

The project's own checks of run 33 pass: the routed floorplan check (51.99%,
channels 203.2, 203.2 and 200.9 um), the spare check at every stage (55
clusters), the four-state start, the scan shift through all 17 chains of the
routed netlist, the SRAM pin check, the change check, the tree check on the
sign-off's parasitics and ``make tree-lead-test``. The routed tree check
reads the worst setup as +0.068 ns against the sign-off's +0.072 ns.

The coefficient macros under the lead, on run 34's parasitics
(``make se-routed-figures``), worst of each class, in ns:

=============================  =================  =================
Figure                         ``u_coef_a``       ``u_coef_b``
=============================  =================  =================
Ahead of the mean, slow, fast  0.654, 0.307       0.758, 0.337
Enables setup, slow            4.014              5.179
Address setup, slow            4.941              6.071
Data setup, slow               4.830              5.173
Inputs' hold, fast             0.276 (data)       0.089 (data)
Capture registers' hold,       1.898, 5.393       1.870, 5.301
fast and slow
=============================  =================  =================

The derivative's worst routed path, ``u_coef_a.u_macro/A_DOUT[32]`` to
``u_coef_a.loader_rdata[32]``, in the flow's final report (its own extraction,
the platform's cell views) and in the sign-off's setup report, in ns:

==========================  ===========  =========  ==========
Step                        Flow         Sign-off   Difference
==========================  ===========  =========  ==========
Launch clock at ``A_CLK``   1.170        1.166      +0.004
Data arrival                8.460        8.453      +0.007
Capture clock               9.034        9.026      +0.008
Uncertainty                 -0.220       -0.220     0
Reconvergence pessimism     +0.055       +0.055     0
Library setup time          -0.336       -0.337     +0.001
Slack                       +0.073       +0.072     +0.001
==========================  ===========  =========  ==========

On the sign-off's parasitics the same path reads +0.068 ns in the tree check
and the worst-endpoint report, where the SRAM's output slew is computed a
little slower by the router's timer.

Energy
------

The workload draws 59.15 mW, 433.3 pJ a cycle, 8% over the budget of 400 pJ.
By unit, against the metal revision's power (run 22, both at 7.326 ns):

==================  =========  ==============  ==========
Unit                Budget mW  Derivative mW   Ratio
==================  =========  ==============  ==========
Mode engine             23.86           29.52        1.24
State macros            10.00           10.31        1.03
Coefficient macros       4.48            7.18        1.60
Mechanical unit          3.84            5.66        1.47
Total                   48.11           59.15        1.23
==================  =========  ==============  ==========

The budget took run 22's activity, but the derivative's workload keeps its
memories enabled in 0.575 of its cycles against 0.465 in the metal
revision's, since its frames take twice the cycles while the register setup
keeps its length. That ratio, 1.24, is the engine's, and it alone takes the
budget to about 59.6 mW. The 512x64 macro's read also takes 68.9 against
49.6 in the typical Liberty's units, 1.39 times the 256x64's where the budget
took 1.21. 606 of the 6,440 flip-flops have free-running clocks (3.97 mW,
110 of them spare flops), so clock gating has little left to give. The miss
stands in ``signoff/pending``. The layout alone cannot give 4.5 mW (all the
repair logic draws 2.97 mW, the tree's upper levels 4.17 mW and its leaf
buffers 4.16 mW), and no layout or RTL change was tried for it in these
runs.

Not run
-------

The derivative's views and its routed figures by class come from run 34.
No ECO round was run on the derivative.
