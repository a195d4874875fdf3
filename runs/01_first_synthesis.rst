Run 1 and 2: first synthesis and the cell count
===============================================

The first synthesis of the whole core (run 1, slow corner, 7.692 ns, registers
kept under their RTL names) gave 111,211 cells and 9,727 flip-flops, against the
specification's planned size of 64,000 cells and a bar of 1.5 times that for
the synthesized netlist. Two units made most of it:

==========================  =======  =======
Unit                        Cells    Flops
==========================  =======  =======
mode_engine (each)          40,200   2,820
mechanical_detuning         20,226   1,634
all others                  10,500   2,440
==========================  =======  =======

The engines are set by their products. The specification's arithmetic needs
about 7,900 partial-product bits per engine, and with no full-adder cell in the
kit each bit costs about 3.4 cells. The mechanical unit stepped all twelve
Lorentz resonances in every run, so it needed four 18 by 24 products every
cycle.

We made three changes, each bit-exact or specified first:

* The engine's rotation and ``c' * s`` use the three-multiply form of a complex
  product, and ``d * d`` a squarer. The exact integer sums before rounding are
  unchanged, so the unit testbench and the reference model still match bit for
  bit. Each engine went from 39,600 to 35,200 cells in synthesis alone.
* The specification now steps each resonance once every four runs, with 25
  fractional bits in its coefficients, so that one serial multiplier serves all
  twelve. The mechanical unit went from 20,226 to 10,524 cells.
* Nothing else changed in function.

Run 2, on the RTL of commit 75d51b1, gave 93,085 cells and 9,181 flip-flops:

==========================  =======  =======
Unit                        Cells    Flops
==========================  =======  =======
mode_engine u_engine0       35,939   2,604
mode_engine u_engine1       35,976   2,592
mechanical_detuning         10,524   1,527
register_file                3,489     765
top (wrappers, syncs)        3,391     983
coefficient_loader           1,302     182
output_combiner              1,097     160
drive_staging                1,003     272
ahb_bridge                     364      96
total                       93,085   9,181
==========================  =======  =======

The engine count is fixed at two. A single engine would come to about 57,100
cells (the total less one engine, derived from run 2 and not synthesized), but
its 32-cycle frame and 29-cycle latency miss the specification's limits of 16
and 20.

The count sets the scan chains. 9,085 core flip-flops need 15 chains of at most
640, so the block has 16 chains with the ``hclk`` chain.
