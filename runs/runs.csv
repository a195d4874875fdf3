run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,note
1,2026-12-22,before 13d5b17,synthesis,-1.25,-545.7,,,,1430361,,first synthesis: 111211 cells and 9727 flops; mechanical unit 20226 cells
2,2026-12-22,75d51b1,synthesis,,,,,,1235000,,93085 cells and 9181 flops after the engine and mechanical area work
3,2026-12-22,75d51b1,detailed placement,-0.04,-0.04,,136851,,,48.9,worst path: loader read-back mux behind a coefficient macro
4,2026-12-22,662cfa2,synthesis,,,,,,1264421,,93429 cells and 9587 flops with the loader capture registers
5,2026-12-22,e3c1cb4,GDS (signed off once),0.245,0,-0.105,127,0,1478593,51.75,sign-off FAIL: structure crossings electrical slack rtl record; IR 2.63%; power 97.2 mW
6,2026-12-22,e3c1cb4,GDS,0.03,0,-0.03,,0,,51.80,shift output hold repaired in the flow; not signed off
7,2026-12-22,32b487c,GDS (signed off),0.056,0,0.072,,0,1485607,51.90,"SIGNOFF PASS at 130 MHz; IR 2.99% (plan goal 2.5% missed); power 98.7 mW; at 7.326 ns output setup -0.072 ns on 35 converter outputs"
8,2026-12-22,7167a9d,GDS (signed off),0.019,0,0.107,,0,1487906,51.95,"SIGNOFF PASS at 130 MHz; IR 0.08% on the new grid; power 98.1 mW; at 7.326 ns output setup -0.109 ns on the converter outputs"
9,2026-12-22,18a5d6b,GDS (signed off),0.220,0,0.100,0,0,1493570,52.08,"SIGNOFF PASS at 130 MHz under the amended limits; IR 0.147% fed at the chip straps; power 100.4 mW; converter outputs +0.092 ns at 7.326 ns; no delay cells on them"
10,2026-12-22,0a91f5a,GDS ECO round 1 (signed off),0.092,0,0.105,,0,1493812,52.08,"SIGNOFF PASS at 136.5 MHz; 68 instances touched (0.064%); IR 0.155% at the chip straps; power 105.2 mW"
11,2026-12-22,010d3ce,release 1.0 (signoff --release),,,,,,,,"SIGNOFF PASS with --release on both configurations, on the databases of runs 9 and 10"
12,2026-12-23,de1be37,GDS (signed off),0.219,0,0.072,0,0,1511455,52.46,"release 1.1 base: SIGNOFF PASS at 130 MHz; 86.04 mW, 661.8 pJ per cycle; IR 0.111% at the chip straps; converter outputs +0.253 ns at 7.326 ns; global route 4 tracks over before the repairs, none after"
13,2026-12-23,de1be37,GDS ECO round 1 (signed off),0.091,0,0.072,,0,1511477,52.46,"release 1.1 ECO: SIGNOFF PASS at 136.5 MHz; 90.14 mW, 660.3 pJ per cycle; 3 instances touched (0.003%); IR 0.116% at the chip straps"
14,2026-12-23,f7faf16,release 1.1 (signoff --release),,,,,,,,"SIGNOFF PASS with --release on both configurations, on the databases of runs 12 and 13; energy 661.8 and 660.3 pJ per cycle"
15,2026-12-23,c5b36a7,GDS (signed off),0.250,0,0.086,0,0,1500106,52.22,"release 1.2 base: SIGNOFF PASS at 130 MHz; 87 spare clusters (24,467 um2); 86.79 mW, 667.6 pJ per cycle; IR 0.136% at the chip straps; global route without overflow before and after the repairs; port registers 1.367 to 1.402 ns"
16,2026-12-23,c5b36a7,GDS ECO round 1 (signed off),0.122,0,0.086,,0,1500137,52.22,"release 1.2 ECO: SIGNOFF PASS at 136.5 MHz; 90.93 mW, 666.1 pJ per cycle; 5 instances touched (0.005%); IR 0.142% at the chip straps"
17,2026-12-23,7249065,metal-only trial on run 16 (signoff --only),,,,,,1500137,,"frozen, equiv, rtl, routing, antenna, DRC, LVS and slack at 136.5 MHz passed; a register cloned onto a spare flop and a 202 um net through a spare buffer; Metal1 to Metal5 and Via1 to Via4 on its seven nets only"
18,2026-12-23,9f3a8df,release 1.2 (signoff --release),,,,,,,,"SIGNOFF PASS with --release on both configurations, on the databases of runs 15 and 16; energy 667.6 and 666.1 pJ per cycle; mutants 96.7% and 90% by the design's own bench"
19,2026-12-23,uncommitted,metal round on run 16 (own extraction),-0.257,,0.070,,0,1500137,,"a MUX2 at each holding register bit added 0.25 to 0.6 ns to the old data path; bits 17, 18 and 21 missed setup"
20,2026-12-23,15fa346,metal round on run 16 (signoff --only),0.121,0,0.087,,0,1500137,,"flags join the last NAND's slackest input; equiv, rtl, frozen, routing, antenna and slack passed; the router moved 13 neighbour nets; with them held, 6 violations were left at fully wired clusters"
21,2026-12-23,0b8e415,metal round on run 16 (signoff --only),0.119,0,0.088,,0,1500137,,"one flag or merge a cluster, every other net held as special wiring: routed clean in 8.3 s, no neighbour moved, 39 spares in 13 clusters; equiv, frozen, routing, antenna, slack, electrical and clocks passed; +0.012 ns setup on the round's own extraction"
22,2026-12-23,aa6109c,metal revision on run 16 (signed off),0.119,0,0.088,,0,1500137,52.22,"release 1.3 metal revision: SIGNOFF PASS at 136.5 MHz; 39 spares in 13 clusters, 0 cells added or moved, 104 nets routed again, no neighbour moved; 90.95 mW, 666.3 pJ per cycle; equiv 9129 of 9129 registers; start checksum of release 1.2 passed"
23,2026-12-23,ae68b93,release 1.3 (make signoff RECORD=--release),,,,,,,,"SIGNOFF PASS with --release on all three configurations from a fresh clone in 51 minutes; base and ECO DEFs bit for bit as runs 15 and 16, metal DEF as run 22; energy 667.6, 666.1 and 666.3 pJ per cycle"
24,2026-12-23,6214dd2,revision B first full pass (signoff),0.081,0,0.095,0,0,1560598,53.53,"folded RTL at 6.1538 ns on the released outline, converter port registers on an offset branch (lead 0.88 ns): 29 checks passed, only the record missing; 106.95 mW, 658.1 pJ per cycle; die set to 52% from it"
25,2026-12-23,4810bf9,revision B at its RTL freeze (signed off),0.071,0,0.089,0,0,1558435,51.96,"SIGNOFF PASS at 162.5 MHz with --record; outline 1857.60 x 2604.42 um, port register lead 0.92 ns, tree mean 1.848 ns, port registers 0.940 to 0.989 ns; 106.12 mW, 653.1 pJ per cycle; 94,758 cells synthesized"
26,2026-12-23,bac91a2,release 1.4 (make signoff RECORD=--release),,,,,,,,"SIGNOFF PASS with --release on all four configurations from a fresh clone in 84 minutes; base, ECO and metal DEFs bit for bit as runs 15, 16 and 22 (checksums checked), revision B's as run 25; energy 667.6, 666.1, 666.3 and 653.1 pJ per cycle"
27,2026-12-23,4058d91,release rebuild (make signoff),,,,,,,,"fresh clone, 81 minutes: SIGNOFF PASS on base, ECO, metal and revision B; base, ECO and metal DEFs match the checksums of runs 15, 16 and 22; revision B's DEF has run 25's MD5 796bcfc7, and its SHA-256 joins eco/release_1_4.sha256"
28,2026-12-23,cfbab93,derivative first synthesis and placement,-0.539,-52.80,,,,1551092,51,"single-engine derivative at 7.326 ns: 54,318 cells and 6,330 flops synthesized; outline 1472.16 x 2067.66 um core for 52%; placed with ideal clocks, only the four 512x64 read classes fail (246 endpoints); none with the macros 0.8 ns early; field regions 46 to 47% dense"
29,2026-12-23,cfbab93,derivative bench (signoff --only lock design bench coverage mutants),,,,,,,,"lock 3/3, design 14/14, bench 16/16 with frame 32 and latency 29 cycles, coverage 100% lines and branches, mutants 96.7% all and 95.0% control; 5 min 9 s"
30,2026-12-24,5c07674,release rebuild with four checksums (make signoff),,,,,,,,"fresh clone, 74 minutes, after the derivative's changes to shared scripts: SIGNOFF PASS on base, ECO, metal and revision B; all four DEFs match eco/release_1_2.sha256, release_1_3.sha256 and release_1_4.sha256"
31,2026-12-24,36f428d,derivative first full pass (stopped in sign-off),,,,2,0,,,"tree stage builds the coefficient macros' lead (0.808 and 0.744 ns) and port registers to 1.314 ns in two trees; routed to GDS; routed floorplan check fails the northmost channel at 197.1 um against 200, four-state start sees 7 outputs on 16-cycle frames; sign-off stopped after placement"
32,2026-12-24,dc6f6a4,derivative sign-off (make signoff-se),,,,2,0,,,"channels rounded up to whole rows (203.2, 203.2, 200.9 um); every sign-off check passes but ir, which stops at a feed point beyond the derivative's die; four-state start still on 16-cycle frames"
33,2026-12-24,e39266a,derivative sign-off (make signoff-se),0.072,0.0,0.089,2,0,937696,51.87,"every stage on the platform's cell views; fourth tree fits: macros 0.654 and 0.758 ns ahead, port registers to 1.320 ns, port skew 0.470 ns; 28 checks pass, energy goal fails at 433.3 pJ against 400, record missing; 15 minutes"
34,2026-12-24,e39266a,derivative sign-off with --record (make signoff-se),0.072,0.0,0.089,2,0,937696,51.87,"same layout as run 33 (DEF SHA-256 fe15a079...); SIGNOFF OPEN with the energy goal on the pending list; views-se read back PASS (47 checks)"
35,2026-12-24,69f0ce4,release 1.5 (make signoff RECORD=--release),,,,,,,,"fresh clone, 103 minutes with CI beside it for 17: SIGNOFF PASS with the release bars on base, ECO, metal and revision B; the derivative passes 29 checks and all its own, and fails the release bars on its energy goal alone (433.3 pJ against 400); all five DEFs match eco/release_1_2 to release_1_5.sha256"
36,2026-12-24,1bba4bc with the flow of 2f960e8,derivative layout of release 1.6 (make se-gds; signoff --only power),0.0,0.0,0.09,6,0,,,"RTL measures (zero walk's single pass, mechanical unit's gates) and estimates at the extraction's wire figures; first tree fits (stage mean 1.631 ns, port registers 1.429 to 1.442 ns); 53.899 mW, 394.9 pJ; global route 6 tracks over on 6 edges (east corridor, coefficient macro's west face)"
37,2026-12-24,2f960e8 with a 21.6 um corridor,derivative layout (make se-gds),0.0,0.0,0.08,2,0,,,"east corridor 21.6 um: the corridor's overflow gone, 2 tracks left at the 512x64 macro's west face"
38,2026-12-24,85cf82a,derivative sign-off (make signoff-se),0.072,0.0,0.075,0,0,933017,51.72,"west halo 28.8 um as well: no overflow before detailed routing; tree stage mean 1.435 ns against 1.428 routed, coefficient leads 0.808 and 0.775 ns, port skew 0.244 ns; 54.027 mW, 395.8 pJ; every check passes but goals (the pending row no longer fails) and record; DEF SHA-256 32a8a585...ff60d, the same at 5 and 8 threads"
39,2026-12-24,6dd6200,derivative sign-off with --record (make signoff-se),0.072,0.0,0.075,0,0,933017,51.72,"fresh clone, same DEF as run 38; SIGNOFF PASS with 28 checks, energy 395.8 pJ; lock not applicable in a clone outside the project's folder; 14 minutes"
40,2026-12-24,2d9d067,release 1.6 (make signoff RECORD=--release),,,,,,,,"fresh clone, 88 minutes: SIGNOFF PASS with the release bars on base, ECO, metal, revision B and the derivative (energy 395.8 pJ); all five DEFs match eco/release_1_2 to 1_4 and release_1_6.sha256"
41,2026-12-24,547baa6,mutant draws --seed 2 and 3 (core and derivative),,,,,,,,"release 1.6 benches; core 80.0% and 80.0% of all mutants (bar 85%), derivative 76.7% and 76.7%; control passes in all four; no layout change: make released-checksums on a clean clone matched all five DEFs at 8 threads in 28 minutes"
42,2026-12-24,59676c7,"design, bench and coverage on the merged benches (four configurations)",,,,,,,,"benches of record 21: all pass, 12 runs each; simulation 4.18 s core, 5.21 s metal, 5.28 s B, 5.94 s derivative; lines 100% on all, branches 100% core and derivative, 99.687% metal and B"
43,2026-12-24,638eda6,mutant draws --seed 2 and 3 (core),,,,,,,,"core survivor checks alone: seed 2 86.7% (passes), seed 3 80.0% (fails the 85% bar); control 95.0% on both"
44,2026-12-25,52031e2,"layouts of all five on the repaired RTL at 8 threads, slack and electrical",,,,,,,,"base setup +0.333 ns hold +0.094 ns at 7.692 ns; ECO +0.152/+0.094 (11 hold buffers); metal +0.151/+0.094 (38 spares); B +0.083/+0.095 at 6.1538 ns; derivative +0.072/+0.078, power 54.809 mW = 401.5 pJ (goal 400); DEFs in eco/release_1_7_start.sha256 and release_1_7.sha256"
45,2026-12-25,87f681e,release 1.6 derivative rebuilt for comparison (se-gds and power),,,,,,,,"DEF at release 1.6's checksum, power 54.027 mW as run 39"
46,2026-12-25,uncommitted,"derivative with the couplings on the samples' gate (trial)",0.060,,0.074,,,,,"power 54.976 mW (402.7 pJ); not taken"
47,2026-12-25,52031e2,"make signoff RECORD=--release THREADS=8 on a fresh clone (base, ECO, metal), with signoff-b and signoff-se beside it",0.333,,0.094,,,,,"base SIGNOFF FAIL (clocks: port skew 0.507 ns > 0.5; record: excepted endpoints 6518 vs 6426), 28 passed, 88.09 mW = 677.6 pJ; metal SIGNOFF FAIL (clocks 0.508 ns, record, drc and routing: Via1/Via2 short on spare_r05_c02_tiehi1_net), 27 passed, 92.31 mW; ECO and B sign-offs killed for lack of memory, derivative's routing check timed out; all five DEFs at their checksums after the run (make released-checksums lines)"
48,2026-12-25,uncommitted,"base tree from run 44's detailed placement with port_register_lead 0.33 and 0.35 (tree stage, tree checks; 0.33 routed to the final stage)",,,,,,,,"0.33: mean 1.892 ns, port registers -0.319 to -0.300 ns at the tree stage, -0.340 to -0.320 ns routed, outputs +0.055 ns at 7.326 ns; 0.35: mean 2.017 ns, outputs -0.092 ns, fails the tree check"
49,2026-12-25,b6df2b5,"layouts of all five at 8 threads, ECO and metal rounds again",,,,,0,,,"base and ECO DEFs in eco/release_1_7_start.sha256, metal in release_1_7.sha256; B and derivative at run 44's checksums; ECO 9 hold buffers, 18 nets; metal 38 spares, no router violation; make views views-test passed"
50,2026-12-25,b6df2b5,"make signoff-base RECORD=--record THREADS=8",0.194,,0.097,,0,1508795,52.41,"SIGNOFF PASS (29 passed); 88.42 mW = 680.1 pJ; port skew 0.339 ns; IR 0.135%/0.130%"
51,2026-12-25,f0e58d4,"make signoff-eco RECORD=--record THREADS=8",0.066,,0.097,,0,1508860,52.41,"SIGNOFF PASS (30 passed); 92.64 mW = 678.6 pJ; IR 0.141%/0.136%"
52,2026-12-25,67005d2,"make signoff-metal RECORD=""--release --record"" on a fresh clone with run 49's build folder",,,,,,,,"the clone rebuilt the base's final stage, the ECO round and the metal round by dates, all five DEFs at their checksums; the sign-off refused the two options together (SIGNOFF ERROR)"
53,2026-12-25,67005d2,"make signoff-metal RECORD=--record THREADS=8",0.066,,0.095,,0,,52.41,"SIGNOFF PASS (30 passed); 92.65 mW = 678.8 pJ; IR 0.142%/0.136%; DRC and routing clean"
54,2026-12-25,24f028d,"derivative with gated token fields, sequencer, ring count and drive word: layout at 8 threads, power and slack checks",0.063,,0.075,,,,,"53.755 mW = 393.8 pJ (run 44: 54.809); DEF 047720a0; a first form with the stage clocks in one vector gave 53.651 mW and failed a token assertion in the two-state bench, not taken"
55,2026-12-25,b3eb763,"make signoff-b RECORD=--record THREADS=8",0.083,,0.095,,0,,51.96,"SIGNOFF PASS (29 passed); 106.92 mW = 657.9 pJ; IR 0.121%/0.119%"
56,2026-12-25,d82a4ea,"make signoff-se RECORD=--record THREADS=8",0.063,,0.075,,0,936080,51.82,"SIGNOFF PASS; 53.755 mW = 393.8 pJ against the goal of 400; port skew 0.231 ns; IR 0.117%/0.119%"
57,2026-12-25,5a2d978,"synthesis of the base, metal, B and derivative sources after the zero walk's comments changed, 4 threads",,,,,,,,"netlists byte for byte as run 49's: e347c0d9, aaa99cfd, 3e44f9a8, c6ee2f22"
58,2026-12-25,5a2d978,"release 1.7: make signoff RECORD=--release THREADS=8 on a fresh clone with an empty build folder",0.063,,0.075,,0,,,"274 minutes: SIGNOFF PASS with the release bars on base (+0.194/+0.097, 680.1 pJ), ECO (+0.066/+0.097, 678.6 pJ), metal (+0.066/+0.095, 678.8 pJ), B (+0.083/+0.095, 657.9 pJ) and the derivative (+0.063/+0.075, 393.8 pJ); all five DEFs match eco/release_1_7_start.sha256 and release_1_7.sha256"
59,2026-12-25,44e64c2,".ci/run (make ci THREADS=4) on a clean clone, empty HOME, beside run 58",,,,,,,,"46 of 46 steps passed in 3,355 s; new dips through a running converter: 320 in the core (191 locked on the first word), walk ended early at 3 of 499 core restarts at 136.5 MHz and 55 of 867 in the derivative; walk_stops_at_rise and live_slots stay listed misses"
