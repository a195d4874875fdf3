Run 9: the base under the amended limits, with the chip's supply feed
======================================================================

Run 9 is ``make signoff RECORD=--record THREADS=8`` on commit 18a5d6b, with
the layout rebuilt from the floorplan on. It ended with **SIGNOFF PASS** (29
checks passed; frozen, rebuilt, levels, faults and record had nothing to
judge), and the project's own checks in the same run passed: the routed
floorplan check (52.08%, aspect 1.4012), the four-state start, the scan
shift through all 17 chains of the routed netlist and the SRAM pin check.
The excerpt is in ``runs/signoff/run9_full.txt``. The layout took under two
minutes and the sign-off about 25, most of it in the ir check, which now
feeds 408 points a net.

.. image:: routed.png
   :width: 300

.. image:: congestion.png
   :width: 300

The left picture is the routed base. The right one is ``make
congestion-map``: guide demand on each gcell edge of the routing stage's last
global route against the edge's nominal capacity (blue low, yellow 80%, red
100%), with the gcells that the router reported over capacity marked in
black. There are none in run 9; the red strips along the east edge are the
corridor beside the macro column at its capacity.

Fixes, by class
---------------

- **Constraints (amended limits).** The converter ports are timed from the
  clock pin in scan shift as well, with half the shift period outside
  (``constraints/shift.sdc``). The shift-mode output hold that the flow
  repaired with delay cells is gone, so the flow no longer adds it in
  closure and final timing. Run 8 had a delay cell on 66 of the 68
  converter outputs; run 9 has none.
- **Routing congestion.** Run 8's global route left 134 tracks of overflow
  on 114 gcell edges, all vertical and nearly all on Metal2. They sat in
  three places: west of the macro column at the corners where SRAM read data
  leaves the channels, and in the 10 um die margin east of the column. Each
  rail's via stack to TopMetal1 was the stripe's full 5 um wide, which took
  about ten vertical tracks under every stripe in every row. Two cuts a level
  took the overflow to 26 tracks. Metal2 and Metal4 are now adjusted by 0.55
  and 0.1 (Metal2 carries 35% and Metal4 22%). The macros' west faces have a
  20 um halo, each channel mouth's soft keep-out reaches 15 um past both
  macros' corners, and the column stands 14.4 um off the east edge with that
  strip kept free of cells. After the repairs on the global routes the whole
  design is routed again, since an incremental route leaves settled nets in
  place and kept one or two tracks of overflow. Both global routes of the
  routing stage now end with no overflow, and the closure rounds' incremental
  routes report none.
- **Supply feed.** The ir check is fed only where a chip's TopMetal2 straps
  cross the block's TopMetal1 stripes of the same net (the integration notes
  give the straps). The drop is 0.147% (1.77 mV) on VDD and 0.13% (1.56 mV)
  on VSS. VDD's worst place is at (34, 968) um on the west edge, west of the
  first VDD stripe; VSS's at (1439, 2287) um in the top sandwich's channel. The grid
  needed no change.

Figures
-------

===============================  ===================  ================  ================
Figure                           Limit or goal        Run 8             Run 9
===============================  ===================  ================  ================
Setup, slow corner, function     0                    +0.019 ns         +0.220 ns
Hold, worst of both modes        0                    +0.107 ns         +0.100 ns
Mean clock arrival, slow         1.9 ns (plan)        1.716 ns          1.909 ns
Converter outputs at 7.326 ns    0                    -0.109 ns         +0.092 ns
Utilization                      52% +- 0.5           51.95%            52.08%
Die area, aspect                 goals                4,701,227, 1.401  4,701,227, 1.401
Static IR drop, VDD              3% (2.5% plan)       0.08% (stripes)   0.147% (straps)
Power                                                 98.1 mW           100.4 mW
Global-route overflow            0 (review)           134 tracks        0
DRC, LVS, antennas, routing      clean                clean             clean
===============================  ===================  ================  ================

The mean clock arrival rose by 0.19 ns with the new floorplan, and the
converter port registers now lead it by 0.25 ns (their clock pins arrive at
1.66 ns), a little under the plan's 0.3 to 0.5 ns. The function budget does
not need more: the outputs keep 0.22 ns at 130 MHz.

Converter outputs
-----------------

``make output-window`` on run 9's sign-off parasitics times each converter
output alone. Against run 8 (``runs/signoff/run8_output_window.txt``) the
worst output gains 0.200 ns at 7.326 ns, from -0.126 to +0.074 ns, and the
window files of run 9 are ``runs/signoff/run9_output_window_7692.txt`` and
``run9_output_window_7326.txt``:

==============  =============================  ==========  ============================
Period          Run 8                          Run 9       Scan-shift hold, fast corner
==============  =============================  ==========  ============================
7.692 ns        not run (sign-off +0.019 ns)   +0.202 ns   0.76 to 0.79 ns
7.326 ns        -0.126 ns                      +0.074 ns   0.76 to 0.79 ns
==============  =============================  ==========  ============================

These single-corner sessions read about 0.02 ns below the sign-off's slack
check (+0.220 ns at 7.692 ns and +0.092 ns at 7.326 ns, the latter from
``make eco-clock-check``). Part of the gain comes from the delay cells that
are gone and part from the new tree. The converter inputs still meet hold in
both modes at the fast corner: the sign-off's worst hold is +0.100 ns in each
mode.

Worst setup endpoints at 130 MHz
--------------------------------

``make worst-endpoints`` (slow corner, run 9's parasitics, one corner a
session) lists the ten worst setup ends. All ten are converter outputs, from
+0.202 to +0.217 ns. The worst of each group:

==================  ========  ==================================================
Group               Slack     Endpoint
==================  ========  ==================================================
Converter outputs   +0.202    ``cv_out_iq[49]``
SRAM read paths     +0.607    ``u_state_q0.readback_rdata[24]``
Engine arithmetic   +0.424    ``u_engine0.u_cross_im.high[24]``
Others              +0.556    ``u_state_q1.write_data_pin[9]``
==================  ========  ==================================================

Nothing lies within 0.05 ns of the edge, so no path needed a fix of its own.

Not checked
-----------

The congestion map counts demand against nominal capacity and does not
subtract blockages, so it shows less than the router sees under the via
stacks and over the macros. The first synthesis (run 1) ran on a work tree
before commit 13d5b17 and can't be tied to a landed commit.
