Runs 48 to 56: the base's port lead, the metal round's route, and the sign-off
==============================================================================

Run 47 left two faults of the new layouts. The base's routed tree clocked the
converter port registers up to 0.507 ns ahead of its mean, past the
sign-off's 0.5 ns, and the ECO and metal revisions keep that tree. The metal
round left one short of a Via1 and a Via2 on a spare tie net, which its
router had reported and the round had handed on. This record gives the
causes and the fixes, the layouts made again (runs 48 and 49), and the
sign-off runs that followed.

Port registers of the base
--------------------------

The flow asks the tree builder for a lead on the converter port registers
(``port_register_lead``), and the tree check judges the result at the tree
stage and after the placement repair, on estimated wires. With the lead of
0.42 ns on release 1.7's netlist it read the registers 0.392 to 0.398 ns
ahead of a mean of 1.859 ns. On the routed base the same check, timed on the
sign-off's parasitics of run 47, reads 0.491 to 0.507 ns ahead of 1.826 ns
(``make eco-clock-check STAGE=final``), and on the final stage's own
extraction 0.493 to 0.508 ns, so the final stage sees what the sign-off sees.
The step is not a fixed offset of the estimate: on run 44's revision B and
derivative the routed branch lies within 0.01 and 0.08 ns of the tree stage's
figure.

Two changes follow (commit 5395c15). The tree check now also runs on the
routed layout, on the final stage's extraction, and every configuration's GDS
waits for it, so a routed port window or output limit that is missed stops
the flow before the ECO. And the lead is asked smaller. From run 44's detailed
placement (run 48):

==========  ==============  ===============================  ==================  ==============================
Lead asked  Mean, tree      Port registers from the mean,    Outputs at 7.326    Routed, final stage's
            stage           tree stage                       ns, repaired        extraction
==========  ==============  ===============================  ==================  ==============================
0.42 ns     1.859 ns        -0.398 to -0.392 ns              +0.074 ns           -0.508 to -0.493 ns (run 44)
0.33 ns     1.892 ns        -0.319 to -0.300 ns              +0.007 ns           -0.340 to -0.320 ns, outputs
                                                                                 +0.055 ns
0.35 ns     2.017 ns        -0.337 to -0.324 ns              -0.092 ns, fails    not routed
==========  ==============  ===============================  ==================  ==============================

As in earlier releases the builder's mean moves with the lead by more than the
lead itself, and 0.35 ns came out with a deeper tree whose port registers were
too late for the outputs. The settings take 0.33 ns.

Router violations in the rounds
-------------------------------

The metal round routes the nets that it changes on a copy in which every
other net is fixed. In run 44 the round had used ``spare_r05_c02_aoi0``, so
the tie net of its cluster lost a pin and was routed again, and the router
placed two Via1 and two Via2 cuts 25 nm apart at the pin of
``spare_r05_c02_oai0``: "Violations left: 1 Cut Short on Via1, 1 Cut Short on
Via2, 1 Tie" and "3 violations are left after 31 rounds; this layout does not
close". Neither round read the router's report. ``scripts/check_route_report.py``
now reads it after the ECO and the metal round and fails on any entry, on a
missing report and on a line that it cannot read (commit b6df2b5). On run
44's metal report it fails:

.. code-block:: text

   route report: Cut Short on Via1 at (305.748, 931.980) um, net:spare_r05_c02_tiehi1_net
   route report: Cut Short on Via2 at (305.748, 931.980) um, net:spare_r05_c02_tiehi1_net
   route report: Tie on Metal1 at (305.680, 931.900) um, net:spare_r05_c02_tiehi1_net
   route report: FAIL 3 violations left in build/metal/round/route_drc.rpt

``make route-report-test``, a new step of CI, shows it failing on made-up
reports, and the test itself fails when the check passes a report with
violations. The round on the new base (run 49) used the same 38 spares and
left no violation. The round still has no repair of its own for such a
fault, so a round that meets one again stops and needs a change of plan.

Layouts (run 49)
----------------

All five configurations were laid out again at 8 threads on commit b6df2b5.
The settings file changed, so revision B and the derivative ran every stage
again, and both came out at run 44's checksums, since their own settings set
their leads. The base, its ECO round (9 hold buffers, 18 nets) and the metal
round (38 spares, 32 nets created, 104 changed) are new, with their DEFs in
``eco/release_1_7_start.sha256`` and ``eco/release_1_7.sha256``. The whole
base took 10.5 minutes from the floorplan to the ECO's equivalence proof, and the
metal round 3.3 minutes. ``make views views-test`` passed on all five
(49 checks each, 25 damaged copies caught).

The derivative's energy (run 54)
--------------------------------

Run 44's derivative drew 54.809 mW, 401.5 pJ a cycle against the goal of
400 pJ. Its power table clocks 611 flip-flops straight from ``clk_core``
(3.97 mW), and among them the slot tokens' slot, live bit and run parity
(103 flip-flops, 0.67 mW) shifted on every edge, though only ``token_valid``
has to, and the drive word toward the engine (32, 0.18 mW) loaded in every
cycle, though it changes once per cavity. Commit 24f028d puts the token
fields of stages 3 to 16 on the stage gates that already open on
``token_valid[n-1]``, the sequencer and stages 1 and 2 on one new gate, the
coupling ring count on a gate that opens while a token is between its ring
write and read, and the drive word on a gate that opens in each cavity's first
slot and once after the last. Assertions in the engine and the drive staging
check in every bench run that a held value is the one a load on every edge
would have given, and ``make se-bench-bad-input`` shows each failing on a copy
whose gate opens a cycle off. ``make se-drive-hold-proof`` proves the drive
staging equal to the one before from every reset (29 minutes), and fails in
15 s on a copy that loads the word in the second slot. No proof of the engine
was run.

The derivative laid out again at 8 threads on these measures (run 54, DEF
047720a0) draws 53.755 mW, 393.8 pJ a cycle, by the sign-off's power check
with setup +0.063 ns and hold +0.075 ns. A first layout of the same measures
with the stage clocks gathered in one vector drew 53.651 mW, but failed stage
2's token assertion in the sign-off's two-state bench, and was not taken.

==============  ==========  ==========  ==========
Class           Run 44, mW  Run 54, mW  Difference
==============  ==========  ==========  ==========
flip-flops          20.221      19.981      -0.239
clock gates          0.392       0.414      +0.022
clock tree           7.574       7.387      -0.187
SRAM macros         11.965      11.969      +0.004
timing repair        3.539       3.278      -0.261
port buffers         0.032       0.033      +0.000
other logic         11.085      10.693      -0.393
Total               54.809      53.755      -1.054
==============  ==========  ==========  ==========

The gated registers give 0.35 mW of it. The logic of the four output products
fell by 0.59 mW, back to release 1.6's level; their adders' select now loads
with the samples on their gate, and the tree was built anew, and the two are
not separated. If that share did not hold on a later layout, the figure would
be about 54.35 mW, still under the goal.

Sign-off (runs 50 to 56)
------------------------

Each configuration was signed off once with ``RECORD=--record`` on run 49's
layout, one sign-off at a time, so that ``runs/signoff.csv`` holds release
1.7's figures before its release run. In run 52 a fresh clone of commit
67005d2, with the build folder copied from run 49, rebuilt the base's final
stage, the ECO round and the metal round by the clone's dates, and all five
DEFs matched their checksums. The metal revision's sign-off was then asked for
the release bars and the record at once, which the command refuses:
"SIGNOFF ERROR: CI and releases compare figures with the record; write it in
a run of your own".

Each of the five passed, one at a time, in the working tree:

=============  ======  ========  =========  =========  ==========  ===========  ==============  ========
Configuration  Run     Commit    Setup, ns  Hold, ns   Power, mW   Energy, pJ   IR, VDD / VSS   Time, s
=============  ======  ========  =========  =========  ==========  ===========  ==============  ========
Base           50      b6df2b5   +0.194     +0.097     88.42       680.1        0.135 / 0.130%  2,142
ECO            51      f0e58d4   +0.066     +0.097     92.64       678.6        0.141 / 0.136%  2,159
Metal          53      67005d2   +0.066     +0.095     92.65       678.8        0.142 / 0.136%  2,920
B              55      b3eb763   +0.083     +0.095     106.92      657.9        0.121 / 0.119%  3,053
Derivative     56      d82a4ea   +0.063     +0.075     53.76       393.8        0.117 / 0.119%  2,815
=============  ======  ========  =========  =========  ==========  ===========  ==============  ========

The converter port skew is 0.339 ns on the base and ECO revision, 0.340 ns
on the metal revision and 0.231 ns on the derivative, and revision B's port
registers lie on their listed offset branch. The ECO and metal revisions'
worst setup is the converter output ``cv_out_iq[29]``, +0.066 ns at 7.326 ns
(release 1.6: +0.122 ns), with the converter inputs at +0.089 ns. The base's
control mutants were caught at 80% by its own bench alone and 95% in all
(bar 70%). DRC, LVS, antennas and the gate-level simulation passed on all
five. The lines are in ``run50_56_signoff.txt`` under ``runs/signoff/``, and
the integration notes' figures were taken again from these runs (the port
tables of revision B and the derivative from ``make b-routed-figures`` and
``se-routed-figures`` on their parasitics).

What was not run or not met
---------------------------

* Release 1.7's release run (``make signoff RECORD=--release`` on a fresh
  clone) was not made, so release 1.6 stays the latest release.
* CI was not run on these commits before landing.
* No equivalence proof of the derivative's engine was run after its gates
  were added; the holds rest on the bench's assertions.
* The metal round stops on a router violation but cannot mend one.
