Run 10: the 136.5 MHz revision by timing ECO
============================================

Run 10 is ``make signoff-eco RECORD=--record THREADS=8`` on commit 0a91f5a,
on run 9's routed base database. It built the ECO round (``make eco``),
proved its netlist equal to the base netlist, ran the project's own checks
on it and signed it off with ``signoff/passband_emulator_eco.toml``, which
ended with **SIGNOFF PASS** (30 checks passed; rebuilt, levels, faults and
record had nothing to judge). The excerpt is in ``runs/signoff/run10_full.txt``
and the layout picture is ``runs/routed_eco.png``.

The first attempt, on commit 38ab162, failed the power check and with it
the ir check: the workload ran the core clock at 7.692 ns while the
revision signs off at 7.326 ns. That was a configuration fault, fixed by
giving the workload run the bench's ``+period_ns=7.326`` in the ECO
configuration's ``[power]`` table. Every other check had passed by then,
and the attempt was stopped before drc and lvs.

.. image:: routed_eco.png
   :width: 300

What the round found
--------------------

Run 9's base already meets 7.326 ns: ``make eco-clock-check`` reads +0.092 ns
of setup at the slow corner and passes the clocks check
(``runs/signoff/run9_eco_clock.txt``). Once the converter outputs lost their
delay cells, nothing was left to fix by force. We read the paths before the
round, on the sign-off's parasitics of the base at both corners:

- The converter outputs are the worst ends (+0.092 ns). Each is a port
  register (``sdfrbpq_2``) and a ``buf_8`` port buffer behind the frozen tree,
  whose clock reaches the register at 1.66 ns. Sizing and buffering cannot
  move them, so the round leaves them out of its repair with a false path in
  its own session only. The sign-off still times them with the full SDC.
- The closest register paths are the engines' multiplier and rotation
  products and the mechanical unit's squarer, 0.06 to 0.17 ns from the edge
  in the round's own two-corner view, which reads about 0.03 ns below the
  sign-off's. The round sizes and buffers them to 0.15 ns and repairs hold
  after.

``eco/round1.tcl`` freezes the 1,842 clock nets and the 1,840 cells that drive
them, repairs, places the new and resized cells with every other cell locked,
takes up the wires of the 160 touched nets and routes them again.

Instances touched
-----------------

==========================  =========  ==============================
Kind                        Round 1    Sign-off's frozen check
==========================  =========  ==============================
Added (hold buffers)        14         14
Removed                     0          0
Resized                     46         46
Moved                       0          8
Nets routed again           160        181
==========================  =========  ==============================

The round's own list (``build/eco/round1/touched.txt``) counts a resized
cell that also moved only as resized; the sign-off counts it under both. All
together that is 68 instances, 0.064% of the base's 105,671 placed
instances (the goal ``eco_touched_pct``), against 4%. The equivalence checker proved the round's netlist
equal to the base netlist in strict mode, register by register, with every
port compared and no input held (9,153 registers, 2.7 s).

Figures
-------

===============================  ===================  ================  ================
Figure                           Limit or goal        Base, run 9       ECO, run 10
===============================  ===================  ================  ================
Core clock                       7.692 / 7.326 ns     7.692 ns          7.326 ns
Setup, slow corner, function     0                    +0.220 ns         +0.092 ns
Hold, worst of both modes        0                    +0.100 ns         +0.105 ns
Utilization                      52% +- 0.5           52.08%            52.08%
Static IR drop, VDD              3% (2.5% plan)       0.147%            0.155%
Static IR drop, VSS              3% (2.5% plan)       0.13%             0.14%
Power                                                 100.4 mW          105.2 mW
Throughput per cavity sample     16 cycles            8.13 MS/s         8.53 MS/s
DRC, LVS, antennas, routing      clean                clean             clean
===============================  ===================  ================  ================

The drop rises with the current: VDD's worst place is at (11, 968) um on the
west edge, as in the base, and VSS's at (1485, 2287) um in the top
sandwich's channel. Both revisions keep the mean clock arrival of 1.909 ns,
since the tree is frozen.

The project's own checks in the same run passed: the routed floorplan check
on the ECO database (52.08%, aspect 1.4012, no cell in a macro halo),
``scripts/check_frozen_supply.py`` against the base (supply wires and vias
off TopMetal1 and all 11 macros unchanged), the four-state start, the scan
shift through all 17 chains of the round's netlist and the SRAM pin check.

Not checked
-----------

The round's gain on the engine paths is small: its own extraction after
routing reads the worst register path at 0.06 ns in its two-corner view, not
the 0.15 ns it aimed for, because the repair saw the touched nets' estimated
wires and not their routed ones. No second round was run, since the revision
meets its clock at the sign-off and a second round could only move the same
paths.
