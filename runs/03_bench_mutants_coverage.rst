Bench, mutants and coverage
===========================

The top-level bench has twelve runs, which take 1.5 s of CPU together in the
sign-off command's Verilator build and report a frame of 16 cycles and a
latency of 17 cycles. The mutant run of commit a80029e caught 29 of 30
mutants over all modules (bar 85%) and 16 of 20 in control logic (bar 70%).

The first mutant run left ten survivors. Four got better tests:

=======================================  ===============================================
Survivor                                 Test that now catches it
=======================================  ===============================================
``reset_sync`` test-mode bypass stuck    ``registers`` ends with a test-mode section
microphonics loader grant ignores the    ``workload`` writes unread microphonics points
engine                                   while running
state read-back granted during an        ``workload`` spreads read-backs over all 16
engine read                              frame phases
``hrdata`` updated outside a read        every run checks that ``hrdata`` holds
=======================================  ===============================================

Six stay, each for a reason the ports cannot show:

* The loader's command load with ``request_seen`` stuck at 1 was proved
  equivalent in the later run, since the command registers reload on the edge
  that leaves IDLE.
* The relock clear of cavity 1's buffer entry acts only on an abort in frame
  cycle 0, which only a fall of ``run`` causes, and its slots reach an output
  only if ``run`` is set again within about 8 core cycles. An AHB write takes
  longer than that.
* ``fetch_valid`` of engine 1 without its reset makes engine 1 issue one run
  of zero write-backs after a core reset. No output appears, because the
  combiner needs both engines' sums, and ``run`` cannot be set that soon.
* A read-back granted while port B writes the same slot returns the old word
  in the macro's simulation model, and the specification leaves that order
  free. Only the wrapper's assertion sees it, and mutant runs leave
  assertions out.
* Two clock-gate enables stuck on change power only.

Coverage on commit a80029e was 98.99% of lines and 98.20% of branches. The
gaps were the saturation arms of the mechanical unit's resonance sum and
detuning sum, which no top-level case reached (the unit testbench did), the
register bank's no-write arm behind its own clock gate, and the X arm of the
two-port wrapper's collision. The saturation case now runs 120 frames with
undamped resonances on cavities 0 and 4, so the resonance and detuning sums
clamp at both ends (the model counts 73 low and 55 high detuning clamps), and
the RTL matches it. The other two arms are excluded with their reasons in the
sign-off configuration. With that, lines and branches are both at 100%.
