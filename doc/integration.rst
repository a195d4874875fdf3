Integration notes
=================

The passband emulator core is delivered as one hardened block,
``passband_emulator``, with its own power grid, clock tree and scan chains.
This page lists what the chip needs to know to place it, feed it and time it.
The ports and registers are described in the interface description, and the
design in the specification.

The layouts of release 1.7 keep the outlines, pin edges, pin layers and
supply stripes of release 1.6. The figures below come from the sign-off runs
of these layouts (runs 50 to 56), which the README's table also gives.

Outline and pins
----------------

The block is a rectangle about 1.4 times as high as it is wide (the outline
is given in the specification, section "Physical plan"). Its pins sit on
three edges:

======  ====================================================================
Edge    Pins
======  ====================================================================
west    ``clk_core``, ``rst_core_n``, ``cv_drive_*`` and ``cv_out_*``, around
        the middle of the edge
north   ``hclk``, ``hresetn``, the AHB-Lite signals and ``line_sync``, toward
        the west corner
south   ``test_mode``, ``scan_en``, ``scan_in[16:0]``, ``scan_out[16:0]``
======  ====================================================================

The east edge has no pins. The SRAM column stands 14.4 um inside it, with
that strip kept free of cells for routes between the SRAM channels, so the
chip can abut another block there.

Layers and supplies
-------------------

Signals use Metal1 to Metal5. The block's supply pins are its vertical
TopMetal1 stripes, VDD and VSS at 1.2 V, 5 um wide, 24 of each net at a
pitch of 75.6 um (VSS first, 28.98 um from the west die edge, VDD 37.8 um
east of each VSS stripe). TopMetal2 is free over the whole block.

We assume the chip crosses the block with horizontal TopMetal2 straps, 10 um
wide, VDD and VSS alternating, each net every 151.2 um (the first VDD strap
at 49.14 um from the south die edge, VSS 75.6 um above each VDD strap), and
joins them to the TopMetal1 stripes of the same net where they cross. That
is twice the stripe pitch with straps wider than the kit's reference grid
(2.2 um at 75.6 um), since this block draws about 90 mW through 4.7 mm2.
The sign-off's ir check is fed at those 408 crossings a net and nowhere
else (``signoff/supply_feed.toml``, written by ``scripts/supply_feed.py``).
With that feed the block's own static drop is 0.135% on VDD and 0.130% on
VSS at 130 MHz (run 50) and 0.141% on VDD and 0.136% on VSS at 136.5 MHz
(run 51). The specification allows 3% per rail for block and chip together, so the chip's
straps and everything above them may take the rest. A chip with sparser
straps should run the ir check again with its own crossings.

Clocks and resets
-----------------

``clk_core`` is the divided RF clock (130 MHz for the base revision and
136.5 MHz for the ECO revision), and the block contains its own tree, which
the ECO leaves as it is. Its mean insertion at the slow corner is 1.866 ns
(1.174 ns typical, 0.777 ns fast), with a clock slew of at most 56 ps at the
typical corner (run 50). The converter port registers are clocked about
0.33 ns ahead of that mean (the earliest 0.339 ns), so the
converter's front end sees the port timing against the clock at the pin,
with 65% of the period on its side in function and 50% of the shift period
in scan shift. ``hclk`` is the 50 MHz fabric clock, asynchronous to
``clk_core``, with 40% of its period outside the block on every AHB signal;
its mean insertion is 0.558 ns at the slow corner (run 50).

``rst_core_n`` may assert at any time, and a pulse shorter than a core cycle
is allowed. ``hresetn`` must be released synchronously to ``hclk``, as the
AMBA AHB-Lite protocol requires, since it goes straight to the bridge's
flip-flops and its release is timed as a synchronous input. Either reset can
be used alone, and the interface description, section "Resets", says what
each does. ``line_sync`` is asynchronous, and its pulses and the low time
between them must each be at least two core cycles long.

Revision B at 162.5 MHz
-----------------------

Revision B is its own set of base layers, with the same ports, pin order,
edges, layers and supply stripes as the released revisions on a larger
outline: a die of 1857.60 by 2604.42 um (the released die is 1831.68 by
2566.62 um). Its TopMetal1 stripes keep the pitch of 75.6 um and the
assumed TopMetal2 straps of the chip the same pitch of 151.2 um, so the
sign-off's ir check is fed at the 408 crossings a net
(``signoff/supply_feed.toml``). With that feed its own static drop is
0.121% on VDD and 0.119% on VSS at 162.5 MHz, drawing 106.9 mW (run 55).

``clk_core`` runs at 6.1538 ns. The tree's mean insertion at the slow
corner is 1.776 ns (1.123 ns typical, 0.749 ns fast), with a clock slew of
at most 67 ps at the typical corner; ``hclk``'s is 0.855 ns (run 55). The
converter port registers are not near that mean: they sit on an offset
branch of the tree and are clocked at 0.938 to 0.961 ns at the slow corner,
0.82 to 0.84 ns ahead of the mean, so that the outputs meet 35% of the
period from the clock pin. The converter's timing is still counted from the
clock pin, 65% of the period outside in function:

==========================  ==============  ==============  ==============  ==============
Run 55, from the clock pin  Setup, slow     Hold, slow      Setup, fast     Hold, fast
==========================  ==============  ==============  ==============  ==============
``cv_drive_*`` inputs       +0.684 ns       +0.648 ns       +1.478 ns       +0.230 ns
``cv_out_*`` outputs        +0.276 ns       +1.309 ns       +1.293 ns       +0.509 ns
==========================  ==============  ==============  ==============  ==============

A chip that times the converter against the block's mean arrival rather
than the pin must take the branch into account: revision B's views give the
clock-to-output and setup arcs of these ports with it.

Single-engine derivative at 136.5 MHz
-------------------------------------

The derivative ``passband_emulator_se`` is a block of its own with one mode
engine and a 32-cycle frame (specification, section "Single-engine
derivative"). Its top module keeps the name ``passband_emulator``, with the
same ports, edges, pin layers and supply stripe pitch as the released
revisions, on a smaller outline: a die of 1492.32 by 2090.34 um and a core of
1472.16 by 2067.66 um. The pins are placed as below, with positions of pin
centres from the die's south-west corner in the routed DEF of run 54. The
flow places the converter pins on each layout, so their order within the
band on the west edge can change from one layout to the next, and the chip
takes the positions from the LEF abstract of the delivered layout.

======  ===================================================  ======================
Edge    Pins                                                 Position, um
======  ===================================================  ======================
west    ``cv_drive_iq[31:0]``                                y = 745.92 to 798.00
west    ``cv_drive_index[2:0]``, ``cv_drive_valid``          y = 799.68 to 804.72
west    ``cv_out_*``, with ``clk_core`` at y = 1090.32       y = 806.40 to 1179.36
west    ``rst_core_n``                                       y = 1344.00
north   ``htrans[0]``                                        x = 11.52
north   ``hclk``                                             x = 276.48
north   ``line_sync``, ``hresetn`` and the other AHB pins    x = 435.84 to 608.64
south   ``test_mode``, ``scan_en``, ``scan_in[16:0]``,       x = 11.52 to 616.32
        ``scan_out[16:0]``
======  ===================================================  ======================

The converter pins therefore span y = 745.92 to 1179.36 um on the west edge,
around its middle. West pins are on Metal3, north and south pins on Metal2,
and the east edge has none. ``htrans[0]``, which drives nothing, sits apart
from the AHB group at the north-west corner.

The supply pins are full-height TopMetal1 stripes, 5 um wide at a pitch of
75.6 um: 20 of VSS, the first 28.98 um from the west die edge, and 19 of VDD,
37.8 um east of each VSS stripe but the last. Along the SRAM column the pins
also hold one narrower TopMetal1 stripe (2.5 um) of each net, 12.2 to 19.2 um
inside the east edge, which the assumed feed leaves unused. With the chip's
TopMetal2 straps of the released revisions (10 um wide, each net every
151.2 um, the first VDD strap 49.14 um from the south die edge), 14 VDD and
13 VSS straps cross this die, and the sign-off's ir check is fed at their
266 VDD and 260 VSS crossings (``signoff/supply_feed_se.toml``). With that
feed the block's own static drop is 0.117% on VDD (1.40 mV) and 0.119% on
VSS (1.42 mV), drawing 53.76 mW on the derivative's workload at 7.326 ns,
393.8 pJ a cycle against its goal of 400 pJ (run 56). That leaves the chip's
straps and everything above them the rest of the 3% per rail.

``clk_core`` runs at 7.326 ns. The tree's mean insertion is 1.548 ns at the
slow corner, 0.979 ns typical and 0.656 ns fast, with a clock slew of at most
57 ps at the typical corner. ``hclk``'s mean insertion is 0.614 ns slow,
0.388 ns typical and 0.257 ns fast (run 56). The tree clocks the two
coefficient macros ahead of the mean so that their 512x64 reads fit the
period: ``u_coef_a`` by 0.801 ns and ``u_coef_b`` by 0.806 ns at the slow
corner, and both by 0.350 ns at the fast corner. The lead is internal and
asks nothing of the chip.

Unlike revision B, the derivative lists no offset branch in its sign-off.
Its converter port registers are clocked at 1.316 to 1.328 ns at the slow
corner (0.219 to 0.231 ns ahead of the mean) and 0.561 to 0.576 ns at the
fast corner, within the 0.5 ns of port skew that the sign-off allows (0.231
ns). From a port register's clock pin to its output pin the slow corner
takes 0.789 ns with derates. The converter's timing is counted from the
clock pin, 65% of the period outside in function:

==========================  ==============  ==============  ==============  ==============
Run 56, from the clock pin  Setup, slow     Hold, slow      Setup, fast     Hold, fast
==========================  ==============  ==============  ==============  ==============
``cv_drive_*`` inputs       +0.881 ns       +0.695 ns       +1.775 ns       +0.250 ns
``cv_out_*`` outputs        +0.169 ns       +1.717 ns       +1.443 ns       +0.700 ns
==========================  ==============  ==============  ==============  ==============

The table comes from the port report on the sign-off's parasitics and
standard-cell views (``make se-routed-figures``), and its setup figures are
those of the sign-off.

The derivative has 17 scan chains on the same ports, with the shift rules
that section "Test" gives. The 16 on ``clk_core`` hold 397 to 401
flip-flops each, and the ``hclk`` chain (``scan_in[16]``, ``scan_out[16]``)
holds 96, which is 6,482 scan flip-flops in all. ``scan_en`` opens every one
of its 127 clock gates.

The derivative's engine clears the state macros with one pass of the 24 slots
after each fall of ``run`` and after the core reset, which goes on after
``run`` is set again until every slot is written or the next run starts, and
then leaves them alone (release 1.5's engine wrote them in every cycle while
``run`` was 0); state read-back returns zero in both. Its spare clusters are as released: the
spare flip-flops stay on the ``clk_core`` tree, with no clock gate of their
own.

The derivative passed the whole sign-off on run 54's layout in run 56.
Software should note that a state read-back of AHB slot 128
or above reads a slot that the engine writes, since the derivative's map
wraps modulo 256. This and the derivative's other open items are listed in
"Open items".

Test
----

``test_mode`` and ``scan_en`` are static in function and must be held at 0.
In shift, both clocks run at 25 MHz with ``test_mode`` and ``scan_en`` at 1,
and the 17 chains (16 on ``clk_core`` and one on ``hclk``) are at most 640
flip-flops long. ``test_mode`` passes both resets straight from their ports,
and ``scan_en`` opens every one of the block's 177 clock gates, so the chains
shift through every flip-flop.

Spare cells
-----------

The base layers of the 136.5 MHz revision are the ones released, so a later
change of function is made in metal on that revision's database. The block
carries 87 spare clusters for it, one at each node of a 200 um grid that falls
on the standard-cell field or in a macro channel. Each cluster
``spare_rRR_cCC`` holds two ``sg13g2_sdfrbpq_1`` flip-flops (``flop0``,
``flop1``), two each of NAND2, NOR2 and inverters, a ``sg13g2_buf_8``, an XOR2,
a MUX2, an AOI21 and an OAI21, two tie-lows, two tie-highs and two unconnected
``sg13g2_antennanp`` diodes. Every spare input is on one of the cluster's
ties, at most 8 to a tie; the spare flip-flops are clocked from the
``clk_core`` tree, reset by the core reset, enabled by ``scan_en`` and part of
the core scan chains. The cells are placed FIXED and are in every view and in
the GDS. The metal revision uses 38 of them in 12 clusters in run 49
(``build/metal/round/used_spares.txt``; release 1.3 used 39 in 13, listed in
``runs/14_metal_revision.rst``); the rest stay tied and are
available to a later change, which follows ``eco/missed_flags.tcl`` and its
steps.

Revisions and views
-------------------

The base and ECO revisions come from one synthesized netlist and one routed
base database. The ECO revision differs only in the cells that its round
sized, buffered or moved, and is proved equal to the base netlist. The metal
revision is the ECO revision's database with spare cells wired in metal and
via layers only. Only the metal revision has the missed-word flags
(``STATUS[21:16]``) and reads ``IDENTITY`` as 0x5045_0101; software can tell
the revisions apart by ``IDENTITY[7:0]``. Its ports, pins, outline, cells,
fill, clock tree and TopMetal1 are those of the ECO revision, so its LEF
abstract is the same and its GDS differs on Metal1 to Metal5 and Via1 to
Via4 alone.

============  ===========  ==========  ========================  ======================
Revision      Clock        Sign-off    Database                  Views
============  ===========  ==========  ========================  ======================
Base          130 MHz      run 50      ``build/flow/final/``     ``build/views/base/``
ECO           136.5 MHz    run 51      ``build/eco/round1/``     ``build/views/eco/``
Metal         136.5 MHz    run 53      ``build/metal/round/``    ``build/views/metal/``
B             162.5 MHz    run 55      ``build/b/flow/final/``   ``build/views/b/``
Derivative    136.5 MHz    run 56      ``build/se/flow/final/``  ``build/views/se/``
============  ===========  ==========  ========================  ======================

Revision B has the metal revision's function and register map, so software
cannot tell it from the metal revision by ``IDENTITY``; the grade is the
board's clock. Its spare clusters are its own, 87 on the same 200 um grid,
all tied, for a later metal-only change on its database.

The single-engine derivative reads ``IDENTITY`` as 0x5045_0201.
``IDENTITY[15:8]`` = 0x02 names the configuration (0x01 in every two-engine
revision), and ``IDENTITY[7:0]`` = 0x01 numbers the register map and
function, as in the metal revision. It is synthesized and laid out
separately, with 55 spare clusters on a 200 um grid, and ``make views-se``
writes its views into ``build/views/se/``.

``make views`` writes for each revision the GDS, the abstract LEF, Liberty
at the slow, typical and fast corners (each from a session with only that
corner loaded, and from a copy of the functional SDC without the driving
cell), the routed netlist, SPEF at each corner and one SDC for each mode.
The timer writes each SDC after reading that mode's constraints on the
routed database, so the file holds plain numbers, ports and pins, and it
sources nothing and needs no file from the build machine. Port delays are
given against the register whose clock arrival is nearest the mean: the
functional SDC keeps the reference pins of the routed layout, and the shift
SDC takes them at the slow corner. Both read without a warning into OpenSTA
with the views' netlist and slow SPEF. None of the views is committed.

``scripts/check_views.py`` then reads every view back. The LEF and Liberty
pins must match the RTL's ports, and each LEF pin must have the layer and
rectangles of the routed DEF. Each Liberty file must be at its own corner,
with a setup and a hold arc to its clock on every input and a rising-edge
arc from its clock on every output, the clocks taken from the port table in
the interface description. The scan chains run on ``clk_core``, except the
last one (``scan_in[16]``, ``scan_out[16]``) on ``hclk``. A few inputs have
other arcs in the models:

============================  ==================================================
Input                         Arcs in the Liberty models
============================  ==================================================
``clk_core``, ``hclk``        clock period, pulse width and insertion delay
``rst_core_n``                setup only, to both clocks, from its delay bound
``line_sync``                 setup only, to ``clk_core``, from its delay bound
``test_mode``, ``scan_en``    none, because function holds them at 0
``htrans[0]``                 none, because the bridge decodes ``htrans[1]``
                              alone and the bit drives nothing in the netlist
============================  ==================================================

The check also fails on any text file in the views folder that names an
absolute path or a folder above it, or includes a file that is not there,
and on an SDC that still holds a Tcl variable, a ``source`` or other Tcl
commands. The session logs are therefore written beside the folder.
