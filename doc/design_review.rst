Design review
=============

The plan was read against the requirements before design work, by working
concrete cases through it, and findings P1 to P10 are that review's. S1 to S6
are six further failing cases found against the specification before RTL
freeze. P12 to P15 are the review of the power recovery plan of release 1.1,
P16 to P20 the review of the spare-cell plan of release 1.2, P21 to P26
the review of the metal-only change of release 1.3, P27 to P30 the review
of the 162.5 MHz grade of release 1.4, P31 to P35 the review of the
single-engine derivative of release 1.5, and P36 to P40 the review of the
derivative's energy work of release 1.6. The table
keeps each case, the fix that went into the specification, and the test or run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Forming d and c' needs six stages, so the coefficient reads reach into
       the loader's cycles, and a set sampled at cycle 0 ran cavity 3 on two
       sets.
     - high
     - Reads at ``I - 8`` (cycles 9 to 4), the loader in cycles 5 to 8 with
       engine priority in the wrapper, the set latched once per run, and b,
       p and r carried with the slot.
     - bench run ``set_switch``, single-port wrapper assertions
   * - P2
     - A 16-bit c gives a pi-mode bandwidth 21% high or no decay at all.
     - high
     - 26 fractional bits in c, the rotation and c' (see S5), 32-bit state.
     - ``make model-accuracy``, bench run ``saturation``
   * - P3
     - About 8,000 partial-product bits per engine make twice the planned
       cells, since the kit has no full adder.
     - high
     - The first synthesis counts each unit, and the outline and chain count
       follow from it.
     - synthesis record in ``runs/``
   * - P4
     - A stream restarting five cycles late makes a slot's write-back meet
       its next read on the two-port macro.
     - high
     - A relock completes the run in progress, drops the frame that begins
       with the new word, and starts the next run after its prefetch.
     - bench run ``relock``, two-port wrapper assertion
   * - P5
     - A short reset of one domain left the AHB handshake waiting for a
       level that the other side had forgotten.
     - high
     - Holding flip-flops without reset, acknowledge synchronizer reset to
       1, request synchronizer reset to 1, ERROR on a core reset, and a
       64-cycle limit on every transfer.
     - bench runs ``core_reset`` and ``ahb_reset``, bridge unit test
   * - P6
     - A short clock branch to the converter registers puts them more than
       500 ps ahead of the mean arrival.
     - high
     - No separate branch. The tree's mean insertion is at most 1.9 ns at
       the slow corner, with the port registers 0.3 to 0.5 ns ahead.
     - ``make eco-clock-check`` (sign-off ``clocks,slack`` at 7.326 ns): on
       the trees of runs 7 and 8 clocks pass and slack misses on the
       converter outputs by 0.072 and 0.109 ns; on run 9's tree (mean
       1.909 ns, port registers 0.25 ns ahead) both pass, +0.092 ns
       (``runs/signoff/run9_eco_clock.txt``); run 10's sign-off at
       7.326 ns
   * - P7
     - A grid reading 2.9% at 130 MHz reads about 3.05% once the current
       rises by 5% in the ECO.
     - high
     - The grid is sized for 2.5% at 130 MHz, and the integration notes
       give the block's own drop.
     - sign-off ``ir``: run 7 read 2.99% on VDD; with every rail joined to
       TopMetal1, run 8 read 0.08% fed along every stripe; fed only at the
       chip's TopMetal2 strap crossings, run 9 reads 0.147% at 130 MHz and
       run 10 0.155% at 136.5 MHz
   * - P8
     - Unwritten coefficient memory makes every state X and can saturate
       the states in silicon.
     - medium
     - The ``run`` bit, reset to 0, under which no coefficient is read and
       every state is written zero.
     - bench run ``run_bit``, ``make four-state``
   * - P9
     - Hold cells and ECO buffers move utilization by up to a point inside
       one frozen outline.
     - medium
     - Utilization is read on the routed base and on the ECO database, each
       within 0.5 points of 52%.
     - ``make check-floorplan`` on the placed design, and the routed check
       in ``make signoff``: run 9 reads 52.08% on the base and run 10
       52.08% on the ECO database
   * - P10
     - With one engine, two 256-word macros hold only 10 sets.
     - medium
     - The engine count is fixed at two (S6), so every set has its own
       address range.
     - bench run ``registers`` writes and reads back all 16 sets
   * - S1
     - An asynchronous core reset moves SRAM address and enable pins inside
       the hold window and can overwrite stored words.
     - high
     - Every flip-flop that drives a macro input has no reset, so the pins
       change only on clock edges, and the contents survive a core reset.
     - bench run ``core_reset`` (contents survive), ``make check-sram-pins``
       on the synthesized netlist
   * - S2
     - The core-in-reset flag reaches the bridge's state flip-flops with an
       asynchronous assertion.
     - high
     - A ``sync_cell`` follows the ``hclk`` reset synchronizer, and the
       core's request synchronizer resets to 1.
     - sign-off ``crossings``, bench run ``core_reset``
   * - S3
     - A master that starts a transfer in the first cycle after ``hresetn``
       rises loses it while a reset synchronizer still holds the bridge.
     - high
     - ``hresetn`` is released synchronously by the fabric, as the protocol
       requires, and goes straight to the bridge's flip-flops. It is timed
       as an input of ``hclk``.
     - bench run ``ahb_reset``, recovery and removal in sign-off
   * - S4
     - A relock that stops issuing mid-frame steps two modes of a cavity and
       not the other two.
     - high
     - The run in progress issues all its remaining slots, with zero for
       words it has not received, and the dropped frame gives no output.
     - bench run ``relock``
   * - S5
     - With 23 fractional bits the rounding of c' shifts a 10 Hz detuning by
       up to 1.9% at some static angles.
     - high
     - 26 fractional bits in c, the rotation and c', and 21 bits in d.
     - ``make model-accuracy`` (26 bits pass, 23 bits fail)
   * - S6
     - The rule "the engine count nearest 32,000 cells" selects one engine,
       which misses the frame and latency limits.
     - high
     - Two engines, fixed. The first synthesis only sizes the outline and
       the scan chains.
     - synthesis record in ``runs/``
   * - P12
     - The measures as first written save about 8 mW, not the 10.4 mW that
       90.0 mW at 130 MHz needs, because a stage register that reloads its
       own value in an empty cycle saves only its clock pin and leaf nets.
     - high
     - Each measure is priced from the 1.0 per-instance table and the
       workload's activity before any RTL change. The SRAM measure is struck.
       The table gives 4.8 uW for a flop clocked in every cycle, not 2.7 uW.
       The coupling lines become rings so that only the entry written is
       clocked.
     - ``make power-budget`` and the power tables by class and unit of each
       1.1 run against 1.0 in ``runs/``
   * - P13
     - Stage gates near the root part the multiplier paths' launch and
       capture clocks high in the tree, and the 5% derate and the skew
       between subtrees take the engines' 0.06 to 0.08 ns at 7.326 ns.
     - high
     - Gates of 18 to 94 flops, each beside its registers and a leaf of the
       engine's branch. Setup is repaired at 7.326 ns from the tree on, so the
       base meets the ECO's clock before the tree is frozen.
     - ``make eco-clock-check STAGE=tree`` and ``STAGE=cts`` before routing
       (the route stage waits for both), and the ECO revision's sign-off
   * - P14
     - Included limit files add up, so a 90.0 mW bar in both configurations
       fails the 136.5 MHz revision at about 94 mW.
     - medium
     - The target is energy per core cycle, ``power_mw * period_ns`` at most
       692.3 pJ, a goal in each revision's configuration.
     - the goals check of both sign-off runs
   * - P15
     - The tree rule asked for the converter port registers at 1.60 ns or
       less, which 1.0 never met (1.66 ns, 0.25 ns ahead of the mean). With
       the tree frozen, a register later than about 1.75 ns fails the outputs
       at 136.5 MHz.
     - medium
     - The estimate is corrected to the measured clock-to-output and port
       buffer, and the lead asked of the tree is raised from 0.35 to 0.42 ns.
       The tree is accepted on the outputs' setup at 7.326 ns right after it
       is built, inside the sign-off's 500 ps window.
     - ``make eco-clock-check STAGE=tree``, and the ECO revision's sign-off
   * - P16
     - With the kit's sizes a cluster takes 256 to 278 um2, and the plan's
       figures (1,511,455 + 19,000 - 17,000 um2) read 52.507%, over the
       52.5% limit, before the ECO adds its own cells.
     - high
     - Clusters priced from the LEF (281.2 um2 with four ties and two diodes),
       an aim of 52.4% on both databases, and each area measure priced from
       run 12's instance table before the flow changed.
     - the utilization line of the floorplan check on the routed base and the
       ECO database in ``make signoff``, and the area tables with each
       measure's estimate against its result in ``runs/``
   * - P17
     - A cluster has 24 tied inputs, so a tie-high and a tie-low drive 12
       each against Liberty's fanout limit of 8, on about 80 nets in each
       revision.
     - medium
     - Four ties a cluster, none with more than 8 loads, ``SCE`` on
       ``scan_en``. The second tie-high leaves room for a ``RESET_B`` moved
       to it.
     - the electrical check of both sign-off runs, and the tie lines of
       ``scripts/check_spares.py``
   * - P18
     - The tree builder stops at a dont_touch flop, and a spare beside the
       bridge could join an ``hclk`` chain, which the floorplan check fails.
     - medium
     - Spares created after the first global placement and before stitching,
       placed FIXED, dont_touch on gates, ties and diodes only, flops and
       chain nets free, clocked from ``clk_core``, and checked at every stage.
     - the flow through the tree, the chain lines of the floorplan and spare
       checks, the scan shift through all 17 chains, and shift-mode hold in
       sign-off
   * - P19
     - A spare input carries about 220 um of minimum wire under the antenna
       ratio of 200, clusters stand up to 200 um apart, and the flow's only
       antenna repair adds a diode, which a metal-only change cannot.
     - medium
     - Two unconnected ``sg13g2_antennanp`` in each cluster, and an antenna
       step in the round that joins a cluster diode to a changed net over the
       rule.
     - the trial round's antenna and frozen checks, with a net of about
       200 um (``make trial-signoff``)
   * - P20
     - Asks of 0.38 and 0.40 ns left the converter outputs at -0.096 and
       +0.028 ns at 7.326 ns, so no recorded ask gives both more margin on
       the window and the outputs.
     - medium
     - The tree is accepted on the 500 ps window and the 1.68 ns limit with
       the outputs met at 7.326 ns, on the placement and again on the routed
       layout's extraction. The ask is 0.33 ns on release 1.7's netlist, where
       0.42 ns left the routed port registers outside the window (run 48).
     - ``make eco-clock-check`` at ``STAGE=tree`` and ``STAGE=cts``, the same
       check at ``STAGE=final`` that the GDS waits for, and the sign-offs of
       the base and the ECO revision
   * - P21
     - With the new ``STATUS`` and ``IDENTITY`` bits merged after the
       loader's ``HOLD`` select, a coefficient word written as 0 at 0x2000
       reads back as 0x0000_0001, and state slot 2 at 0x1008 returns the
       flags in bits 16 to 21.
     - high
     - The register file merges the flags at address 2 of its read mux,
       ahead of the select. In the metal round the holding register's data
       takes ``select & flag``, where the select is the loader's
       register-read select at address 2 with ``HOLD`` excluded, found by
       function.
     - read-backs at low addresses 0 and 2 of the state, coefficient and
       microphonics windows with flags set in the patched bench, on the RTL
       and on the metal netlist (sign-off ``gatesim``); the metal revision's
       ``equiv``
   * - P22
     - The first rule in words set a flag when the entry was written with
       zero, listed a fall of ``run`` as a cause and flagged the words that a
       late relock drops, none of which the equation does.
     - medium
     - The equation ``run & (flag | enable & ~(word_load & word_taken))``
       stands once in the specification, and the cases follow from it.
     - patched bench: a zero word in its own cycle, relocks at frame cycles
       3 and 12, ``run`` falling and rising mid-frame
   * - P23
     - The locked bench already has twelve runs, the most allowed, so new
       cases as runs of their own fail the design check.
     - medium
     - The new cases run inside the existing runs.
     - the metal configuration's ``design`` and ``bench`` checks in CI
       (``make metal-bench``)
   * - P24
     - The set terms start at the converter port registers, clocked about
       0.43 ns ahead of the mean, and a spare flip-flop's leaf can arrive up
       to 1.9 ns, so a short path through spare gates may miss hold, and no
       delay cell can be added.
     - medium
     - The candidate taps and the spare clocks are timed at both corners on
       the released database before any spare is chosen, and a tap must
       arrive 50 ps after the flag's clock at the fast corner.
     - the metal round's new-path slack at both corners, and the metal
       revision's sign-off ``slack``
   * - P25
     - If a fresh synthesis of the patched RTL rebuilds the engines, the
       metal revision's equivalence check must prove restructured products
       and may not decide them.
     - medium
     - The patched netlist, with its flags held at 0, is compared with
       the base's before any spare is mapped, and the first mapped
       database goes through ``equiv`` at once.
     - ``make metal-reference`` (all 30,841 compare points compared, only
       the ``IDENTITY`` bit differs); ``equiv`` passed on the first mapped
       database
   * - P26
     - Every bit-for-bit rebuild of release 1.2 ran at 8 threads, and make's
       default is 4.
     - low
     - ``make signoff`` builds every revision at 8 threads, and the metal
       round starts only once the rebuilt 136.5 MHz DEF matches the checksum
       recorded for the release.
     - ``make metal-start`` (``eco/release_1_7_start.sha256``) inside
       ``make signoff``
   * - P27
     - Folding the flag patch into the tree, rewriting the frozen RTL for
       6.1538 ns and moving the locked limits and bench to revision B's stops
       a checkout of release 1.3 from passing the lock, makes the base and
       ECO netlists fail the patched bench, and leaves the released
       revisions unbuilt by ``make signoff``.
     - high
     - The frozen RTL, flow, ECO round and metal round stay in the tree;
       revision B is built from a copy with the flag patch and its own
       modules (``rev_b/``, none needed), with its own constraints, settings
       and configuration; the lock keeps the released files and adds the
       flag patch and revision B's limits.
     - ``make signoff RECORD=--release`` from a fresh clone of the release
       commit: all four configurations, and the base, ECO and metal DEFs
       checked against the checksums of runs 15, 16 and 22
       (``make released-checksums``); ``make b-changes-test``
   * - P28
     - A tree mean of 1.66 ns puts the earliest port register 0.535 ns ahead,
       outside the 500 ps window, or the latest output misses; the port
       registers' lead grew 37 ps from the tree stage to routing, and the
       released SDC carries 46 ps more setup uncertainty than 3% of
       6.1538 ns.
     - medium
     - No tree reached a mean near 1.60 ns (1.85 to 2.71 ns over nine
       tries), so at the first tree the converter port registers went on a
       listed offset branch, led about 0.9 ns ahead of the mean with their
       latest by 1.16 ns; the lead is held at every stage, and
       ``constraints/func_b.sdc`` carries 0.18462 ns.
     - ``flow/tree_check.tcl`` at 6.1538 ns at the tree, repaired and routed
       stages (run 25: latest 0.995, 0.995 and 0.989 ns); the sign-off's
       ``clocks`` and ``slack`` checks at every corner (run 25)
   * - P29
     - The energy goal has 26 pJ of room over run 22, and carry-save splits
       of the products would take about 31 pJ in flops and leaf clock pins.
     - medium
     - Each measure is priced before it lands; the folded RTL met the
       placement bar, so no RTL measure was needed and none was priced. The
       table by class against run 22 stands in the record, with the cell
       count (94,758, 1,242 under the bar).
     - revision B's energy goal on the workload at 6.1538 ns (run 25:
       653.1 pJ); ``make power-table-b`` (``runs/power_b.rst``); the
       sign-off's ``size`` check
   * - P30
     - The SRAMs' memory, write and read enables need 0.3 to 1.0 ns of
       setup, so clocking the macros early is planned from the enables'
       figure, not the address's.
     - low
     - The macros are clocked about 0.45 ns ahead of the mean; every SRAM
       input pin is timed by class at both corners.
     - ``make b-routed-figures`` (run 25: enables +2.732 ns of setup at the
       slow corner, ``runs/signoff/b_run25_sram_pins.txt``)
   * - P31
     - With the released run times on the four-slot spacing, cavity 5 takes
       its ``T(5)`` in the cycle in which the mechanical unit stores the new
       one, a run early; the drive staging and mechanical unit were off the
       list of changed modules, and the pi-power tap fired on every even
       slot, mode 2 included.
     - high
     - The derivative's own run-timing table: ``T(0)`` to ``T(4)`` stored at
       ``I0 + 7 + c`` as released, ``T(5)`` from a holding register at
       ``I0 + 15``; the drive staging and mechanical unit are changed
       modules; the tap takes mode 0 alone.
     - ``make se-model-check`` on the nine cases' stimuli and
       ``detune_walk``, which moves every ``T(c)`` on every run, and on
       stimuli that put a drive word, a relock and a line-sync edge in each of
       the 32 frame cycles, with a model that takes ``T(5)`` a run early and
       models with the relock or line-sync window moved by a cycle among its
       refused inputs (``make se-model-test``); the derivative's bench on its
       cases (run 29), and again in its first full pass (run 33)
   * - P32
     - The converter outputs need the latest port register by 1.53 ns at
       7.326 ns, and the draft's 1.60 ns or the released 1.68 ns would pass
       registers that miss output setup by up to 66 ps.
     - medium
     - ``flow/settings_se.tcl`` holds the latest port register to 1.53 ns
       and every one within 0.5 ns of the mean.
     - ``flow/tree_check.tcl`` at 7.326 ns at the tree, repaired and routed
       stages, and the sign-off's clocks and slack checks (run 33: port
       registers to 1.320 ns routed, port skew 0.470 ns; coefficient macros
       0.654 and 0.758 ns ahead of the mean, inside 0.6 to 1.0 ns)
   * - P33
     - On a core of about 1,500 by 2,100 um, the field beside the engine's
       two sandwiches would hold the engine at about 86%.
     - medium
     - The column stands at the north end of the east edge with fixed
       channels (``column_channel``), microphonics northmost, so the engine
       opens west and south into the full-width field under it.
     - ``make se-density-map`` on the first global placement (run 28: 46 to
       47% in every field region) and on the routed placement (run 33: 46.6
       to 48.8% in the field, 20.9% in the channels), ``make se-path-classes``
       (run 28), and the routed floorplan check at 51.99% (run 33)
   * - P34
     - Revision B's DEF has no checksum that a rebuild is held to, and the
       derivative is likely to touch the shared tree and timing scripts.
     - medium
     - Revision B's SHA-256 joins the checked list, confirmed against run
       25's MD5; the derivative's changes to shared scripts are options that
       the released settings leave off.
     - ``make signoff`` from a fresh clone checks all four DEFs bit for bit
       (``make released-checksums``, run 30), and the derivative's with them
       from release 1.5
   * - P35
     - With only the derivative's limits locked, its release could pass on a
       bench, model and cases that the project can still edit.
     - medium
     - The derivative's bench patch, model and generator patches and cases
       are to join the lock once they pass on its RTL, before the layout
       work.
     - the lock check on the derivative's configuration, which holds them
       with 70 locked files (run 33 and every run since)
   * - P36
     - The draft's measures came to about 2 mW against 5.5 mW asked; the zero
       walk, which writes both state macros in every cycle while ``run`` is
       low, was missing.
     - high
     - The zero walk makes one pass of the 24 slots after ``run`` falls and
       after reset, listed first and priced at 2.90 mW; the coefficient
       wrappers and the engine's empty cycles are dropped; the bar is 5.7 mW.
     - the priced table in the specification before the RTL changes; the
       locked bench, model check and four-state start on commit 1bba4bc;
       ``make se-state-clear`` and its bad-input test; the state units'
       lines of the sign-off's power table (run 38: 2.86 mW less; run 39
       recorded)
   * - P37
     - Behind a clock gate the converter output registers would leave the
       tree stage's port window, for at most 0.4 mW.
     - high
     - The converter port registers stay on the free clock, with that
       reason in the specification.
     - the tree stage's log and the tree check at the tree, repaired and
       routed stages (run 38: port registers up to 1.202 ns, outputs +0.277
       ns), the sign-off's port skew (0.244 ns) and output setup (runs 38
       and 39)
   * - P38
     - A spare clock gate breaks the tie fanout, may stop the tree builder and
       moves the released DEFs through the shared spare scripts.
     - medium
     - Weighed last, in the derivative's settings alone, with its enable on
       a tie with room and no dont_touch. Tried with run 38's netlist, the
       builder built through the gates and the spare check passed, but the
       gated layout left 86 endpoints of the scan chains through the spare
       flip-flops unconstrained, since the timer takes a gate with its
       enable tied off as constant, and the tree moved the block by -0.24
       to +0.33 mW. With the goal met without it, it is not taken, the
       shared scripts stay as released and the metal-change steps are
       unchanged.
     - the sign-off's constraint check and power on the gated trial layouts,
       and a trial round using one gated spare flip-flop (+0.697 ns of hold
       at the slow corner, +0.258 ns at the fast); the four released DEF
       checksums in release 1.6's ``make signoff`` (run 40)
   * - P39
     - The locked outline bounds what the tree and repair can remove:
       utilization may not fall under 51.5%.
     - medium
     - Every measure is priced in area as well as power; the net removal is
       held to about 14,000 um2.
     - the routed floorplan check and the sign-off's utilization (run 38:
       51.72%, 4,679 um2 removed; runs 39 and 40)
   * - P40
     - Correcting the tree stage's reading moves the port registers about
       0.14 ns later, while the 1.53 ns limit rests on release 1.2's output
       stage, and the port skew kept only 30 ps.
     - medium
     - ``port_register_limit`` is set from run 34's own output paths
       (0.751 ns, limit 1.52 ns) before the stage is corrected; the stage
       reads the tree with the extraction's wire figures; the port registers
       stay within 0.45 ns of the mean.
     - the tree check with the outputs' setup at the tree, repaired and
       routed stages and the sign-off's output setup at the slow corner
       (run 38: stage mean 1.435 ns against 1.428 routed, port skew 0.244
       ns, outputs +0.277 ns; runs 39 and 40)
