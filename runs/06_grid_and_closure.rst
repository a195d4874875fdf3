Run 8: the grid for 2.5%, and closure on the sign-off's parasitics
====================================================================

Run 8 is ``make signoff RECORD=--record THREADS=8`` on a local commit,
16037db, that never landed. The landed commit 7167a9d rebuilds its routed
database bit for bit (``make gds THREADS=8`` gives the final DEF whose sha256,
ffc79174, the run's ``report.json`` lists), and its constraints, RTL and
testbench have the hashes that the run read, so run 8's figures belong to
7167a9d. The
layout was rebuilt from the floorplan on, since the grid and the flow's
settings changed, and the sign-off ended with **SIGNOFF PASS** (29 checks
passed; frozen, rebuilt, levels, faults and record had nothing to judge).
The excerpt is in ``runs/signoff/run8_full.txt`` and the recorded figures in
``runs/signoff.csv``, which replace run 7's. The layout took 2.5 minutes and
the sign-off 18.

What changed since run 7
------------------------

- **Grid.** Run 7 read 2.99% of static drop on VDD, against the plan's 2.5%.
  The voltage map of its ir check put every drop over 7 mV on one rail in
  five: the rails lying under a Metal5 stripe of their own net, which the
  grid generator had joined to that stripe by one two-cut via stack for
  about 1 mm of rail. Every other rail reached TopMetal1 by a via stack at
  each stripe crossing and dropped 0.1 mV. The core's Metal5 stripes are
  gone, every rail reaches each TopMetal1 stripe of its net, and Metal5
  stripes stay only over the SRAMs. Run 8 reads 0.08% on VDD and 0.03% on
  VSS.
- **Parasitics.** The flow saw the clock tree about 0.12 ns faster than the
  sign-off at the slow corner: the platform's RC script sets each cut to a
  tenth of the technology LEF's resistance, and the sign-off reads the slow
  corner's capacitance 12% higher and the fast corner's 12% lower. Routing,
  closure and the final reports now take the LEF's cut resistances and a
  copy of the SPEF for each corner with that capacitance. On run 7's layout
  the mean clock arrival then read 1.739 ns on the sign-off's parasitics
  against 1.623 ns on the flow's old ones. The tree builder keeps the
  platform's figures: with the LEF's it built a tree whose mean arrival read
  1.99 ns.
- **Closure.** A stage after routing repairs setup and hold on those
  parasitics in two routed rounds (margins 0.02 ns). The converter outputs'
  scan-shift hold is repaired there alone: on placement and global-route
  estimates the flow had padded them with delay cells that the sign-off did
  not need.

Figures
-------

===============================  =====================  ==========================
Figure                           Limit or goal          Run 8
===============================  =====================  ==========================
Setup, slow corner, function     0                      +0.019 ns
Hold, worst of both modes        0                      +0.107 ns (fast corner)
Mean clock arrival, slow         1.9 ns (plan)          1.716 ns
Port registers ahead of mean     0.3 to 0.5 ns (plan)   0.32 ns (tree stage)
Utilization                      52% +- 0.5             51.95%
Static IR drop                   3% (2.5% plan)         0.08% on VDD, 0.03% on VSS
Power                                                   98.1 mW
Coverage, lines and branches     90%                    100%, 100%
Mutants, all and control                                96.7%, 80%
DRC, LVS, antennas, routing      clean                  clean
===============================  =====================  ==========================

Global routing ended with an overflow of 134 tracks on 114 gcell edges
(26,177 on its first routes), and after the repairs on the global routes the
router counted 137; detailed routing and both closure rounds left no
violation, and the sign-off's routing, drc and antenna checks pass.

The project's own checks in the same run passed: the routed floorplan check
(51.95%, aspect 1.4012), the four-state start, the scan shift through all
17 chains of the routed netlist and the SRAM pin check.

At 136.5 MHz
------------

``make eco-clock-check`` on run 8 (``runs/signoff/run8_eco_clock.txt``):
clocks pass, and slack misses only on the converter outputs, by 0.109 ns at
worst, at the slow corner. ``make output-window`` times each of the 68
converter outputs alone on run 8's sign-off parasitics
(``runs/signoff/run8_output_window.txt``): all 68 miss setup at 7.326 ns, by
0.026 to 0.126 ns, and all have between 0.03 and 0.08 ns of scan-shift hold
to spare at the fast corner, most behind a ``dlygate4sd2`` cell. Taking out
delay down to 0.02 ns of hold would, by the estimate of 2.8 ns at the slow
corner for each nanosecond at the fast one, meet setup on 64 of them; the
other four need a stronger output buffer or a shorter wire as well. That is
the ECO's work: internal paths all meet 7.326 ns.

Runs between 7 and 8
--------------------

Six layouts in a second build folder led to run 8; the sign-off's slack,
clocks, electrical or ir checks judged three of them. The grid alone gave
0.05% of drop, but the outputs missed setup by 0.013 ns. Closure on the
sign-off's parasitics brought that to 0.007 ns. Port registers asked to lead
by 0.23 ns landed at 0.15 ns and met 130 MHz, but left the outputs 0.094 ns
short at 7.326 ns. With stronger output buffers as well, the tree came out
with 15 levels and a mean arrival of 2.21 ns, and the flow's own report
missed setup by 0.29 ns, so that layout was not judged further. Run 8 keeps
the lead of run 7.
