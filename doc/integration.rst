Integration notes
=================

The passband emulator core is delivered as one hardened block,
``passband_emulator``, with its own power grid, clock tree and scan chains.
This page lists what the chip needs to know to place it, feed it and time it.
The ports and registers are described in the interface description, and the
design in the specification.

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

The east edge has no pins. The SRAM column stands against it, so the chip
can abut another block there.

Layers and supplies
-------------------

Signals use Metal1 to Metal5. The block's supply pins are its vertical
TopMetal1 stripes, VDD and VSS, at 1.2 V. TopMetal2 is free over the whole
block, so the chip's grid can cross it there and drop vias onto the
TopMetal1 stripes.

The specification allows 3% static drop per rail for the block and the chip
together. The block's grid is sized for at most 2.5% at 130 MHz, measured
from its own TopMetal1 pins, so the chip's grid above those pins must keep
its own share within what remains. The measured figure is given in the
README's targets table once the sign-off run has read it.

Clocks and resets
-----------------

``clk_core`` is the divided RF clock (130 MHz, 136.5 MHz after the ECO), and
the block contains its own tree. The tree's mean insertion at the slow
corner is about 2 ns, and the converter port registers are clocked 0.3 to
0.5 ns ahead of that mean, so the converter's front end sees the port timing
against the clock at the pin, with 65% of the period on its side.
``hclk`` is the 50 MHz fabric clock, asynchronous to ``clk_core``, with 40%
of its period outside the block on every AHB signal.

``rst_core_n`` may assert at any time. ``hresetn`` must be released
synchronously to ``hclk``, as the AMBA AHB-Lite protocol requires, since it
goes straight to the bridge's flip-flops and its release is timed as a
synchronous input. Either reset can be used alone: the interface description
says what each does. ``line_sync`` is asynchronous and must be at least two
core cycles long.

Test
----

``test_mode`` and ``scan_en`` are static in function and must be held at 0.
In shift, both clocks run at 25 MHz with ``test_mode`` and ``scan_en`` at 1,
and the 17 chains (16 on ``clk_core`` and one on ``hclk``) are at most 640
flip-flops long. ``test_mode`` passes both resets straight from their ports.

Views
-----

``make views`` writes the block's GDS, abstract LEF, Liberty at the slow,
typical and fast corners (each from a session with only that corner loaded),
the routed netlist, SPEF and the SDC of each mode into ``build/flow/views/``.
None of them is committed.
