Run 7: the first signed-off layout
==================================

Run 7 is ``make signoff RECORD=--record THREADS=8`` on commit 32b487c: the
project's own checks and the whole sign-off in both modes at the slow,
typical and fast corners. The layout had been built earlier in the session
from an empty build folder, by the same flow and from the same netlist, so
make found it current. The
sign-off command ended with **SIGNOFF PASS** (29 checks passed; frozen,
rebuilt, levels, faults and record had nothing to judge). The excerpt is in
``runs/signoff/run7_full.txt`` and the recorded figures in
``runs/signoff.csv``. The sign-off took 15 minutes; a layout from synthesis
to GDS takes about 2.

What changed since run 5
------------------------

- Every port but the two clocks now meets a buffer (``buffer_ports``, and
  ``insert_buffer`` for ``test_mode``, which is under case analysis). Run 5
  failed the electrical check on 125 unbuffered ports.
- The converter outputs' scan-shift hold is repaired after the functional
  hold, with a margin of 0.03 ns, and the port registers lead the mean clock
  by 0.32 ns at the tree stage (0.42 ns in run 5). Run 5 missed shift hold
  by 0.105 ns; run 7 meets it, and the outputs keep 0.056 ns of setup at
  130 MHz.
- The engine's, mechanical unit's, staging buffer's and combiner's unpacked
  arrays are declared with descending ranges. The sign-off's RTL reader and
  synthesis numbered ascending arrays from opposite ends, so 1,247 registers
  were compared with the wrong partner; the rtl check now passes, with 1,741
  of 30,260 points resting on random cycles.
- The AHB handshake's crossings are listed as synchroniser and qualified
  entries, and the unread ``htrans[0]`` under ``[[allow]]``.

Figures
-------

===============================  =====================  ==========================
Figure                           Limit or goal          Run 7
===============================  =====================  ==========================
Setup, slow corner, function     0                      +0.056 ns (converter output)
Hold, worst of both modes        0                      +0.072 ns (fast corner)
Mean clock arrival, slow         1.9 ns (plan)          1.741 ns
Port registers ahead of mean     0.3 to 0.5 ns (plan)   0.32 ns (tree stage)
Utilization                      52% +- 0.5             51.90%
Static IR drop                   3% (2.5% plan)         2.99% on VDD, 2.21% on VSS
Power                                                   98.7 mW
Coverage, lines and branches     90%                    100%, 100%
Mutants, all and control                                96.7%, 80%
DRC, LVS, antennas, routing      clean                  clean
===============================  =====================  ==========================

The project's own checks in the same run passed: the routed floorplan check
(utilization 51.90%, aspect 1.4012, channels of 248 to 251 um, 17 chains of
at most 565 flip-flops), the four-state start (134 outputs, none unknown),
the scan shift through all 17 chains of the routed netlist, and the SRAM pin
check (2,792 pins from flip-flops without reset or constants).

At 136.5 MHz
------------

``make eco-clock-check`` ran the clocks and slack checks on the same layout
with the 7.326 ns functional SDC (``runs/signoff/run7_eco_clock.txt``). The
clocks check passes. Slack misses only on the converter outputs: 35 of 119
miss setup at the slow corner, by 0.072 ns at worst, and every internal path
meets. Those outputs carry delay cells that shift hold at the fast corner
asked for, and a delay cell costs about 2.8 times as much at the slow corner
as it gives at the fast one; the ECO has to trade them against the fast
corner's hold.

What is short of the plan
-------------------------

The plan sizes the grid for 2.5% of static drop so that the 5% more current
at 136.5 MHz stays under the specification's 3%. Run 7 reads 2.99% on VDD,
which meets the specification at 130 MHz and would not at 136.5 MHz. The
drop sits on the rails under each Metal5 stripe of their own net: the grid
joined such a rail to the stripe above it by a single two-cut via stack for
about 1 mm of rail, while every other rail reached TopMetal1 by a via stack at
each stripe crossing and dropped 0.1 mV.
