Runs 3 to 6: from placement to a routed block
=============================================

Run 3 placed the design at -0.04 ns but global routing overflowed 136,675
track-edges, almost all on Metal2 and Metal4 and spread over the whole field.
The grid joined each Metal1 rail to the Metal5 stripe above it with one via
array along the whole overlap, which made a wall on Metal2 to Metal4 every
18.9 um. Two-cut stacks per rail took the overflow to about 1,000.

After the clock tree, global routing still overflowed 60,870 track-edges in
the channels and in the pockets between sandwiches, and the SRAM read paths
missed by up to 0.44 ns because their capture registers sat far from the
macros. Two causes were found. The pockets trapped logic behind the macros'
backs while the channels were only 94 um high, and the legalizer took the
channels' density limits as hard blockages, emptied them and moved cells by
55 um on average. The sandwiches now stand back to back, the channels share
the rest of the height (about 248 um each), and the density limits are
dropped after global placement. The wrappers also lost 476 write and mask
registers that crowded the channels.

===========================  =========  ========  ===========  ==========  ==========
Run                          Overflow   WNS (ns)  Hold (ns)    DRC         Util.
===========================  =========  ========  ===========  ==========  ==========
3, placement                 136,675    -0.04     not run      not routed  48.9%
4, tree, before the column   60,870     -0.44     +0.10        not routed  51.2%
5, routed                    127        +0.19     +0.07        0           51.75%
6, shift output repair       not read   +0.03     -0.03        0           51.80%
===========================  =========  ========  ===========  ==========  ==========

Run 5 was signed off once (excerpt in ``runs/signoff/run5_full.txt``). DRC,
LVS, routing, antennas, IR drop (2.63%, against the specification's 3% and
the plan's own 2.5% goal, which is missed), clocks, power (97.2 mW), gate
simulation, equivalence, bench, coverage and mutants pass. The misses are in
``signoff/pending``. At 7.326 ns on the same tree one read-back path misses
setup by 0.022 ns, which is left for the ECO. The tree's mean insertion is
1.998 ns against the plan's 1.9 ns.
