Passband emulator core
======================

The passband emulator core stands in for a cryomodule of six five-cell 650 MHz
cavities on an LLRF controller test stand. Each cavity is modelled by four cell
modes (pi and its three nearest passband neighbours), each held as a complex
baseband envelope, so the core holds 24 complex mode states. Once per model
sample every state takes one step of the discharging integrator described in
*Fermilab PIP-II Machine Protection System Digitized Data Noise Elimination
Scheme and its FPGA Implementation*, section "The Dual Time Constant
Discharging Integrator", equation (1), extended to a complex state and rotated
by the mode's own detuning. A mechanical unit adds the Lorentz-force and
microphonics detuning of each cavity.

The block is built in IHP SG13G2 as one flat level, ``passband_emulator``. The
base revision runs its core clock at 130 MHz (7.692 ns). A timing ECO on the
routed database then raises it to 136.5 MHz (7.326 ns) without changing the
netlist's function. From release 1.3 a third revision, the metal revision,
adds per-cavity missed-word flags to the 136.5 MHz database with spare cells
and a change in metal and via layers only (section "Metal revision"). From
release 1.4 a fourth revision, revision B, lays release 1.3's function out
afresh as new base layers at 162.5 MHz (6.1538 ns), bit and cycle exact with
the metal revision (section "Revision B: the 162.5 MHz grade").

The port, register and memory-map details that a verification engineer needs
are in the interface description (``doc/interface.rst``). This document covers
the arithmetic, the schedule, the clocks and the physical plan.

Frame and sample
----------------

A frame is 16 core cycles. The converter sends six drive words per frame, one
for each cavity in index order on consecutive cycles, with no back-pressure.
The core computes one model sample per cavity per frame, which is 8.125 MS/s
at 130 MHz and 8.53 MS/s at 136.5 MHz.

There are two mode engines. Engine 0 holds modes 0 (pi) and 1 of every cavity,
engine 1 holds modes 2 and 3. Each engine owns 12 slots, numbered so that slot
``m`` belongs to cavity ``m / 2`` and to mode ``2e + (m mod 2)`` of engine
``e``. The core's number of engines is fixed at two. A single engine needs a
32-cycle frame and 29 cycles of latency, which the core's frame and latency
limits (16 and 20 cycles) do not allow, so the core has no ``ENGINES``
parameter. The single-engine derivative is a block of its own with its own
limits (section "Single-engine derivative").

The frame counter ``f`` (0 to 15) locks to the drive stream. Frame cycle 0 is
the cycle in which the cavity 0 word is in the drive port register. In every
frame both engines issue slot ``m`` in frame cycle ``m + 1``, so cavity ``c``
issues in cycles ``2c + 1`` and ``2c + 2``. The twelve issues of one frame
form a *run*. Cycles are counted below relative to the run's first issue,
``I0``, so slot ``m`` issues at ``I0 + m``.

Arithmetic
----------

All quantities are two's-complement integers, except ``e`` and ``P``, which
are unsigned. ``x >>> n`` is an arithmetic
right shift (rounding towards minus infinity), and ``sat_n(x)`` clamps ``x``
to the range of an ``n``-bit signed integer. Every rounding adds half an LSB
and shifts, exactly as written.

Word formats
~~~~~~~~~~~~

======================  ======  ===========  ====================================
Quantity                Bits    Fraction     Meaning
======================  ======  ===========  ====================================
``u`` (drive I, Q)      16      0            drive word of the cavity
``s`` (state I, Q)      32      14 w.r.t.    state; ``2^14 * x`` is drive ``x``
                                ``u``        at unit coupling
``c`` (re, im)          27      26           decay and static rotation,
                                             ``(1 - a) * exp(j*theta)``
``k``                   14      13           detuning sensitivity of the mode
``b``                   18      24           drive coupling
``p``, ``r``            16      15           probe and reflected coupling
``D`` (per cavity)      24      26 (rad)     cavity detuning per sample at k = 1
``d``                   21      26 (rad)     mode detuning per sample
``e``                   14      26           ``d * d / 2``, unsigned (0 to 8192)
``c'`` (re, im)         27      26           rotated decay
======================  ======  ===========  ====================================

Mode step
~~~~~~~~~

For a slot of cavity ``c`` with coefficients ``c, k, b, p, r`` from the active
set, detuning ``D`` of its cavity and drive ``u``, one sample computes::

    d     = sat21((k * D + 2^12) >>> 13)
    e     = (d * d + 2^26) >> 27
    c're  = sat27(c_re + ((-(c_re * e) - c_im * d + 2^25) >>> 26))
    c'im  = sat27(c_im + ((c_re * d - c_im * e + 2^25) >>> 26))
    s're  = sat32(((c're * s_re - c'im * s_im + 2^25) >>> 26) + ((b * u_re + 2^9) >>> 10))
    s'im  = sat32(((c're * s_im + c'im * s_re + 2^25) >>> 26) + ((b * u_im + 2^9) >>> 10))

The rotation ``1 - d*d/2 + j*d`` is second order on purpose. The decay per
sample of a pi mode with a loaded Q of 1e7 is about 2.5e-5, and a first-order
rotation grows the magnitude by ``d*d/2`` per sample, which exceeds that decay
once the detuning passes a few kHz. Writing the rotation as ``c - c*e + j*c*d``
keeps the products at 27 by 14 and 27 by 21 bits instead of 27 by 27.

With 26 fractional bits the rounding of ``c'`` moves the rotation angle by at
most about 1.1e-8 rad per sample, which is 0.14% of a 10 Hz detuning at
8.125 MS/s (7.7e-6 rad). A 23-bit fraction would allow up to 1.9% at some
static angles, which is why the coefficient fields are 27 bits wide.

Outputs
~~~~~~~

The probe and reflected outputs use the top 18 bits of each new state,
``t = s' >>> 14``. For cavity ``c`` the sums run over its four modes (two from
each engine)::

    probe_re = sat16((sum(p * t_re) + 2^14) >>> 15)
    probe_im = sat16((sum(p * t_im) + 2^14) >>> 15)
    refl_re  = sat16((sum(r * t_re) + 2^14) >>> 15)
    refl_im  = sat16((sum(r * t_im) + 2^14) >>> 15)

Each sum is exact (36 bits) and is rounded once.

Coefficient entry
~~~~~~~~~~~~~~~~~

Each slot of each of the 16 operating-point sets has a 128-bit entry, split
over the engine's two coefficient macros. Word A sits in macro A and word B in
macro B, both at address ``{set, slot}``.

======  =========  ============================================
Word    Bits       Field
======  =========  ============================================
A       26:0       ``c_re``
A       53:27      ``c_im``
A       63:54      reserved, stored and not used
B       17:0       ``b``
B       31:18      ``k``
B       47:32      ``p``
B       63:48      ``r``
======  =========  ============================================

Mechanical detuning
-------------------

The mechanical unit computes the detuning ``T(c)`` of each cavity once per
run. Engine slots of cavity ``c`` in run ``n + 1`` use ``D = T(c)`` from run
``n``. All four modes of a cavity therefore see one detuning value per sample.

Lorentz force
~~~~~~~~~~~~~

The pi mode's power drives two mechanical resonances per cavity. When engine 0
writes back the pi-mode state of cavity ``c`` it also stores::

    P(c) = min(65535, (s_re[31:16]^2 + s_im[31:16]^2) >> 15)

Each resonance ``n = 2c + j`` (``j`` = 0 or 1) is a complex one-pole state
``z`` (24-bit real and imaginary parts) with register coefficients decay
``alpha`` and rotation ``omega`` (18 bits, 25 fractional bits) and gain ``g``
(16 bits). A step is::

    z're = sat24(z_re + ((-(alpha * z_re) - omega * z_im + 2^24) >>> 25) + ((g * P + 2^11) >>> 12))
    z'im = sat24(z_im + ((omega * z_re - alpha * z_im + 2^24) >>> 25))

The real part is the resonance's contribution to the detuning. Mechanical
modes lie below a few kHz, so a resonance does not need a step every sample.
Run ``n`` (counted from 0 at the first run after ``run`` is set) steps the
three resonances ``3q``, ``3q + 1`` and ``3q + 2`` with ``q = n mod 4``, so
each resonance steps once every four runs (2.03 MS/s at 130 MHz). That lets
one multiplier serve all twelve. The steps use the powers stored by the
previous run, and a step's result is in place before the next run's
detuning reads it. With
25 fractional bits a pole of ``(1 - alpha) + j*omega`` per step covers
mechanical modes up to about 1.2 kHz with a Q of a few hundred.

Microphonics
~~~~~~~~~~~~

The microphonics tables hold 256 points of one power-line period for each
cavity, as 16-bit signed values. A 32-bit phase ``phi`` steps once per run by
the register ``LINE_STEP``, and a synchronized rising edge of ``line_sync``
sets it back to zero instead. With ``i = phi[31:24]`` and ``w = phi[23:16]``::

    v    = A[i] + (((A[(i + 1) mod 256] - A[i]) * w) >>> 8)
    M(c) = (v * G(c)) >>> 8

where ``A`` is the cavity's table and ``G(c)`` its 16-bit microphonics gain.

Detuning
~~~~~~~~

::

    T(c) = sat24(z_re(2c) + z_re(2c + 1) + M(c))

using the resonance states as they stand at the run's first issue, before
that run's steps, and the run's own ``M(c)``.

Run timing
~~~~~~~~~~

These times fix which values each run sees, so the reference model can match
the RTL bit for bit.

=================== =====================================================
Cycle               Event
=================== =====================================================
``I0 - 8``          Prefetch start. The active set is latched for the run.
``I0 + m - 8``      Coefficient read for slot ``m``.
``I0``              ``phi`` takes its new value (zero if a line-sync edge is
                    pending, else ``phi + LINE_STEP``) and the pending edge
                    is cleared. The microphonics reads follow.
``I0 + 2c - 7``     Both engines take ``T(c)`` for the cavity's two slots.
                    It holds the value stored by the previous run.
``I0 + 2c + 5``     Engine 0 writes back the pi mode of cavity ``c``. The
                    new power is used by the next run's steps.
``I0 + 2c - 6`` to  ``T(c)`` of this run is stored for the next run.
``I0 + 2c + 8``
=================== =====================================================

``line_sync`` passes a ``sync_cell`` and two more register stages, and the
rise of the delayed level sets the pending flag. An edge first sampled by the
clock edge that starts cycle ``k`` sets the flag from ``k + 4``. At ``I0`` the
run takes the flag and clears it, except that a rise in cycle ``I0`` itself
sets it again, so that edge is kept. The outcome of each edge, in sampled core
cycles:

=====================  ==============================================
First sampled at       Taken at
=====================  ==============================================
``I0 - 4`` or earlier  this run
``I0 - 3``             the next run (it sets the flag in cycle ``I0``,
                       as this run clears it)
``I0 - 2`` and later   the next run
=====================  ==============================================

"The next run" is the next one that issues, since a cancelled run has no
``I0``. Edges taken at the same run reset ``phi`` once, and an edge that sets
the flag in cycle ``I0`` is kept for the next run even when an earlier edge is
taken there. The flag is held clear while ``run`` is 0. Since the pin is asynchronous, an edge that arrives within one
core cycle of the clock edge that starts ``I0 - 4`` can be sampled by that
edge or the next, so it can be taken at either run. The interface description
gives the rule at the pin.

A write to ``LINE_STEP``, ``MICRO_GAIN`` or a resonance register while running
is used by the run in progress or by the next one, which of the two is free.
Each step and each ``M(c)`` uses one value of each register, because a step
takes ``alpha`` and ``omega`` once, in the cycle of its ``g * P`` product.

Pipeline and latency
--------------------

A 16 by 16 product takes most of a period at the slow corner, and an SRAM read
takes 5.1 to 5.4 ns from clock to data there. Every wide product is split over
two register stages, and SRAM read data goes straight into a register beside
the macro's pins.

======================  ===============  ============================================
Cycle                   Stage            Work
======================  ===============  ============================================
``D = c``               drive in         port register at the west edge
``D + 1``, ``D + 2``    staging          two register stages toward the engines
``I - 8``               coefficient      read of ``c, k, b, p, r``
``I - 7``               capture          coefficient word registered at the macro
``I - 6`` to ``I - 1``  rotation         ``k * D``, then ``d * d``, then ``c'``
``I``                   issue            state read address
``I + 1``               read             state captured beside the SRAM pins
``I + 2``, ``I + 3``    multiply         ``c' * s`` and ``b * u``
``I + 4``               sum              add, round, saturate
``I + 5``               write-back       state written on port B
``I + 5``, ``I + 6``    output products  ``p * t`` and ``r * t``
``I + 7`` to ``I + 9``  combine          pair sum, sum across engines, saturate
``I + 10``              out              output port register at the west edge
======================  ===============  ============================================

The output of cavity ``c`` is ready after its second slot, so its output
register loads 12 + ``c`` cycles after its drive word was loaded into the
drive port register: 12 cycles for cavity 0 and 17 for cavity 5, against the
specification's limit of 20. A slot's state is read at ``I`` and written at
``I + 5``, 11 cycles before the next read of the same slot, so the 16-cycle
recurrence holds.

Drive words and frame lock
--------------------------

A word with index ``c`` (0 to 5) is taken for cavity ``c`` of the current
frame when it is in the port register in frame cycle ``c`` and that frame has
a run scheduled. A cavity whose word is missing is driven with zero in that
frame. Words with index 6 or 7, and words that arrive in another cycle, are
ignored. A word is used by exactly one run.

A cavity 0 word that arrives in a frame cycle other than 0 changes the
stream's phase (a relock). From the next cycle on the frame counter follows
the new phase. The run in progress, if any, issues all of its remaining slots
(with zero for the words it has not received), and the run whose prefetch has
started but whose first issue has not is cancelled. The frame that begins with
the relocking word is not a sample: its words are dropped and it gives no
output. The first run of the new phase is the frame after it, once its
coefficient prefetch has run. A relock therefore costs one or two frames and
never lets two runs overlap on a state macro. The frame counter keeps running
when the stream stops, and those frames run with zero drive.

The first lock after ``run`` is set works the same way: the frame with the
first cavity 0 word is dropped, and the next frame is the first sample.

Missed-word flags
~~~~~~~~~~~~~~~~~

The metal revision tells software when a run drove a cavity with zero because
that cavity's word was not taken. Cavity ``c``'s buffer entry takes a clock
edge when its gate enable is high, which is ``word_load`` for ``c``, or
``abort`` while the frame counter is below ``c``. The entry is loaded with the
port word when ``word_load & word_taken`` holds and with zero otherwise. The
flag of cavity ``c`` is a register in the core domain with

.. code-block:: text

   set   = enable & ~(word_load & word_taken)
   flag <= run & (flag | set)

and it clears at core reset. It reads as ``STATUS[16 + c]``. From the
equation:

* A zero word taken in its own frame cycle sets nothing.
* A word that is missing, late or carries another index sets the flag of the
  cavity whose cycle it missed, as does a frame with no words at all.
* A relock at frame cycle ``k`` from 1 to 5 ends the run early, so flags
  ``k`` to 5 are set. A relock at frame cycles 6 to 15 cancels a run whose
  issue has not begun, so no cavity is driven and no flag is set (the relock
  count shows it).
* The frame that locks or relocks has no run, so its words set nothing.
* ``run`` low holds every flag clear, so a fall of ``run`` sets nothing.
* ``hresetn`` alone leaves the flags as they are.

The interface description, section "Register map", gives the edge at which
a flag sets, counted from the drive port register, and what a ``STATUS`` read
that meets it returns.

The run bit
-----------

``CONTROL.run`` resets to 0. While it is 0 the drive port ignores words, the
frame counter is unlocked, no run is scheduled, ``cv_out_valid`` stays low,
the engines write zero into every state slot, and the mechanical unit holds
its resonances, powers, ``phi`` and detuning at zero. No coefficient is read
while ``run`` is 0, so unwritten coefficient memory never reaches a state.
When ``run`` is cleared during a run, that run still issues its remaining
slots but writes zero states, and no further output is given. A slot writes
its computed state only if ``run`` was 1 in every cycle from its coefficient
read to its write-back, and a cavity's output word leaves only if ``run`` was
1 in every cycle from its second slot's coefficient read to the output port
register. A slot whose coefficients were never read therefore writes zero even
when ``run`` returns within a frame. Software loads a set and the microphonics
tables, then sets ``run``.

Each fall of ``run``, and the end of a core reset, starts a zero walk of
every slot on the state write port from slot 0, in the cycles with no run in
progress. The walk goes on after ``run`` is set again until it has written
every slot or the next run starts. A run start ends it early only after a
fall that cut a run short, and the slots that it has not reached were then
written with zero after the fall. However briefly ``run`` is 0, every state
is zero when the next run reads it. While ``run`` stays 0, every state reads
zero from two frames after ``run`` falls or the core reset ends.

Memories
--------

============  =================================  ===============================================
Instances     Macro                              Use
============  =================================  ===============================================
4             RM_IHPSG13_2P_256x32_c2_bm_bist    state I and state Q, one pair per engine,
                                                 address = slot
4             RM_IHPSG13_1P_256x64_c2_bm_bist    coefficient words A and B, one pair per
                                                 engine, address = ``{set, slot}``
3             RM_IHPSG13_1P_256x32_c2_bm_bist    microphonics, two cavities per macro
============  =================================  ===============================================

Each macro sits behind a wrapper (``sram_2p_256x32``, ``sram_1p_256x64``,
``sram_1p_256x32``) that ties ``A_DLY`` and ``B_DLY`` to 1 and holds the BIST
inputs inactive. Every flip-flop that drives a macro input pin has no reset,
so an asynchronous core reset cannot move an address or enable inside the
macro's hold window. Those flip-flops take their idle values at the first
clock edge after reset asserts, and the memory contents survive a core reset.

The state macros are read on port A at ``I`` (frame cycles 1 to 12) and
written on port B at ``I + 5`` (cycles 6 to 15, 0 and 1). The macro has no
collision handling, so a read and a write of one address in one cycle return
undefined data. Engine reads and writes of one slot are five cycles apart. An
AHB read-back uses port A in a cycle that the engine leaves free (cycles 13,
14, 15 and 0 while locked) and in which port B is not writing the same
address. The wrapper asserts in simulation on a same-address read and write.

A single-port macro serves the engine or the loader in one cycle, never both,
and its wrapper asserts that too. The engine always has priority. A
coefficient macro is read by the engine at ``I - 8`` (frame cycles 9 to 15 and
0 to 4), which leaves cycles 5 to 8 to the loader. Loader writes use the
macro's bit mask to write one 32-bit half. A microphonics macro is read twice
per run, at ``I0`` and ``I0 + 1``, and the loader has every other cycle.

The active set is latched at each run's prefetch start, so a run never mixes
two sets. A loader write into the active set is seen by the run in progress or
by the next one, and that order is free. Software writes an inactive set and
then switches.

Clocks, resets and modes
------------------------

=============  =============  ==========================  ========================================
Clock          Source port    Period                      Domain
=============  =============  ==========================  ========================================
``clk_core``   ``clk_core``   7.692 ns (7.326 ns in ECO)  everything but the AHB bridge
``hclk``       ``hclk``       20 ns                       AHB bridge, asynchronous to ``clk_core``
=============  =============  ==========================  ========================================

The core clock is divided from the 650 MHz RF reference outside the block (by
5, and by 100/21 after the clock raise), so the block receives the divided
clock at its port.

``rst_core_n`` asserts asynchronously and is released through a
``reset_sync`` in the core domain. ``hresetn`` is an AHB system reset, which
the AMBA AHB-Lite protocol releases synchronously to ``hclk``. It goes
straight to the bridge's flip-flops, and its release is timed against
``hclk`` (recovery and removal), so
the fabric's master and the bridge leave reset on the same edge and the first
transfer after reset is never lost. Every register that the emulation uses
lives in the core domain, so a reset of ``hclk`` alone leaves the emulation
running with its registers intact.

An AHB access crosses by a four-phase request and acknowledge handshake on
two-flop synchronizers:

* The bridge's address and data holding flip-flops have no reset and stay
  stable from request to acknowledge. The core's read-data holding register
  stays stable while acknowledge is high.
* The bridge's acknowledge synchronizer resets to 1, and the bridge raises a
  new request only after it has seen acknowledge low.
* The core's request synchronizer resets to 1, and the core acts on a
  request only after it has seen the request low once after its own reset.
  It drops a request whose line falls before it has acknowledged.
* The core acts on a request only after seeing it high for two more
  cycles. A short ``hresetn`` pulse can drop the request and let the bridge
  load new holding values while the core captures the old ones, and the
  wait keeps such a capture out of use.
* A ``reset_sync`` on ``hclk`` fed by ``rst_core_n``, followed by a
  ``sync_cell``, tells the bridge that the core is in reset. The bridge then
  ends a transfer whose request it has raised with an ERROR response and
  drops the request, unless the core acknowledged the transfer before the
  reset asserted, in which case it ends with OKAY. A transfer with no
  request raised waits until the core has left reset. The interface
  description, section "Requests that meet on one resource", gives the
  times at the bus.
  The ``sync_cell`` resets to 0, so after ``hresetn`` the bridge waits to
  see the core running before it raises a request.
  The extra ``sync_cell`` keeps the asynchronous assertion away from the
  bridge's state flip-flops.
* Every transfer ends within 66 ``hclk`` cycles, with its data or with an
  ERROR response that starts by the 64th.

``line_sync`` is an asynchronous pulse from the power line, synchronized in
the core domain by a ``sync_cell``.

Clock gating uses ``clock_gate`` around ``sg13g2_slgcp_1``, whose scan enable
forces the clock on during shift, so the scan chains pass through every flop.
The gates and what each covers are listed under Power. The SRAM clock pins and
the converter port registers are on the ungated core clock.

==========  =========  ===============================  ==================================
Mode        Name       Clocks                           Held by case analysis
==========  =========  ===============================  ==================================
Function    ``func``   ``clk_core`` 7.692 ns,           ``test_mode`` = 0, ``scan_en`` = 0
                       ``hclk`` 20 ns
Shift       ``shift``  both ports at 40 ns (25 MHz)     ``test_mode`` = 1, ``scan_en`` = 1
==========  =========  ===============================  ==================================

The design has full scan with muxed-D flip-flops. Chains do not mix clocks.
Core chains hold at most 640 flip-flops each, and one chain serves ``hclk``.
Synthesis gives about 9,500 core flip-flops (run 4), so the block has 17
chains: 16 core chains of about 594 flip-flops, which leaves room under the
limit, and the ``hclk`` chain of 96.
``test_mode`` bypasses the reset synchronizers so that the resets are
controlled from their ports during test.

Physical plan
-------------

Outline
~~~~~~~

The block is a rectangle 1.4 high to 1 wide, so the west edge, which carries
the converter ports, is the long one. It is sized for 52% utilization, counted
as placed standard-cell area (without fill) plus macro area, over core area.
``scripts/outline.py`` derives it from the synthesized cell report: cell area
without buffers, plus the scan flip-flops' extra area, plus 15% for placement
buffering, tie cells, the clock tree and hold repair, plus the macros'
906,254 um2, all over 0.52. The outline was then set from the routed design
so that it reads 52% with room for the closure's hold cells and the ECO's
buffers: a core of 1,811.52 by 2,543.94 um (4,608,398 um2) inside a die of
1,831.68 by 2,566.62 um (4,701,227 um2), margins of 10.08 um at the sides and
11.34 um at the top and bottom. Run 12 reads 52.46% on it (release 1.0 read
52.08%), with the 135 clock gates and the repair at 7.326 ns, and run 15 reads
52.22% with the spare cells of release 1.2. Both the routed base database and
the ECO database must read within 0.5 points of 52%.

The eleven macros stand in one column 14.4 um inside the east edge, paired into
sandwiches with one macro mirrored (MX, pins up) below a channel and one
unmirrored (R0, pins down) above it. From south to north: engine 0's state I
with coefficient A, engine 0's state Q with coefficient B, the microphonics
sandwich (two 256x32 side by side below, one above), and engine 1's two
sandwiches. Each macro's signal pins are spread along its whole bottom edge,
so a channel carries several hundred nets along its length, and the channel
height sets how many it can carry. The macros block Metal1 to Metal4, so no
signal crosses one.

Spare cells
~~~~~~~~~~~

From release 1.2 the base layers of the 136.5 MHz revision are the ones that
are released, so a later change of function must be made in metal alone. The
block therefore carries spare cells that are already placed, tied, powered,
clocked and scanned. They stand in clusters at the nodes of a 200 um grid
(origin at x 105 um, y 130 um), wherever a node falls on the standard-cell
field or in a macro channel. A cluster may move up to 20 um from its node to
clear a macro halo, and a node with no room within that distance gets no
cluster. The grid's origin gives each channel one row of nodes and keeps the
field's last column within 200 um of the macro column. This gives 87
clusters: 65 on the field west of the column, 20 in the five channels and two
beside the microphonics sandwich.

==============  ====================  =====  ========
Kind            Cell                  Count  um2 each
==============  ====================  =====  ========
Scan flip-flop  ``sg13g2_sdfrbpq_1``      2  63.50
NAND2           ``sg13g2_nand2_1``        2  7.26
NOR2            ``sg13g2_nor2_1``         2  7.26
Inverter        ``sg13g2_inv_1``          2  5.44
Strong buffer   ``sg13g2_buf_8``          1  23.59
XOR2            ``sg13g2_xor2_1``         1  14.52
MUX2            ``sg13g2_mux2_1``         1  18.14
AOI21           ``sg13g2_a21oi_1``        1  9.07
OAI21           ``sg13g2_o21ai_1``        1  9.07
Tie-low         ``sg13g2_tielo``          2  7.26
Tie-high        ``sg13g2_tiehi``          2  7.26
Antenna diode   ``sg13g2_antennanp``      2  5.44
==============  ====================  =====  ========

A cluster takes 281.2 um2 in three rows (flip-flops, gates, then inverters,
ties and diodes), 24,464 um2 for all 87. Every tied input (24 a cluster) goes
to one of the cluster's ties, none with more than 8 loads, Liberty's fanout
limit. Three ties would leave every tie full, and a later change
that needs a register without reset moves that register's ``RESET_B`` to a
tie-high, so the cluster has a second one with four loads on each. The two
diodes stay unconnected: a metal-only round cannot add a diode, and a spare
input on a 200 um wire breaks the cumulative antenna ratio.

The clusters are created right after the first global placement, before the
chains are stitched, and are placed FIXED. The gates, ties, diodes and tie
nets are kept from every repair (dont_touch). The flip-flops are left free,
because the tree builder stops at a dont_touch flip-flop, and so are their
chain nets, which shift-mode hold repair may buffer. A spare flip-flop takes
``D`` from a tie, ``CLK`` from ``clk_core``, ``SCE`` from ``scan_en`` and
``RESET_B`` from the core reset, so it joins a ``clk_core`` chain. A spare
flip-flop clocked in every cycle was estimated at about 6.9 uW with its part of
the tree, 1.1 mW for 160 (8.5 pJ a cycle). Spares have no function, so the
equivalence checks compare nothing of theirs.
``scripts/check_spares.py`` checks the grid, its coverage (every point of the
field within one pitch of a cluster in x and in y), each cluster's kinds and
counts, and each spare's master, place and tie connections against the
creation record, on every stage from global placement to the ECO database.

Area
~~~~

The utilization limit is 52.5%. Release 1.2 aims at most 52.4% on the routed
base and on the ECO database, spares counted, so that 0.1 point stays for a
later change. With run 12's macros and core that is 1,508,546 um2 of standard
cells, against run 12's 1,511,455 um2. The spares add 24,464 um2, so about
27,400 um2 must be given back, and more where the ECO adds cells.

The measures were priced from run 12's instance table, its stage databases and
its routed netlist before the flow changed (``make area-budget`` writes the
tables into ``doc/area_budget.rst``). A cell is removed or downsized only where
both corners keep their margin at 7.326 ns.

==============================  ======================================  ==========
Measure                         Basis in run 12                         Estimate
==============================  ======================================  ==========
Shared ties                     1,914 ties on SRAM test pins, one a     -10,700
                                pin; 441 serve them at up to 8 loads
                                within 20 um
Repair priced for area          22,500 um2 of cells above drive 1,      -14,000
                                83,961 um2 of setup buffers; repair
                                gives its surplus slack back and
                                prices 1% of period at 0.6% of area
Hold margin at the SRAMs only   1,217 register hold cells, 12,100 um2,  -3,000
                                repaired with the SRAMs' 0.1 ns margin
Recovery on closure parasitics  slack above 0.05 ns at 7.326 ns on      -1,500
                                the first closure round
Spare clusters                  87 clusters of 281.2 um2                +24,464
Tree                            174 more sinks, about 22 leaf buffers   +400
Total                                                                   -4,300
==============================  ======================================  ==========

The SRAM inputs read about 0.06 ns worse on extracted wires than on the
estimates, which is why release 1.1 repaired hold with a margin of 0.1 ns.
From release 1.2 only the SRAM inputs keep that margin, given as hold
uncertainty on the SRAM clock pins while the placement and the global routes
are repaired, and the registers are repaired with 0.05 ns.
Mapping was not changed. Synthesized logic is 96% at drive 1 and the scan
flip-flops are fixed by the scan plan, so mapping offers little. Downsizing the
788 flip-flops of drive 2 would give 1,430 um2 before the repair that they
need. The results of each measure are in the run records.

Converter ports and budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The converter's front end takes 65% of the period outside the block, counted
from the clock at the pin, which leaves 35% for the path between the pin and
the first or last flip-flop: 2.69 ns at 7.692 ns and 2.56 ns at 7.326 ns. An
output register launches at its clock insertion ``L``, read late at the slow
corner with the 5% derate. Its clock-to-output and port buffer took 0.655 ns
in run 12 (a ``sg13g2_sdfrbpq_2`` and a ``sg13g2_buf_8``), and the setup
uncertainty is 0.231 ns, so the output path needs::

    L + 0.655 + 0.231 <= 2.56 ns

at 136.5 MHz, which keeps ``L`` at or below 1.68 ns. The plan's estimate of
0.62 ns before derate and ``L`` of 1.60 ns was not met by release 1.0, whose
registers were clocked at 1.66 ns and whose faster output path still met
7.326 ns. The input path from the pin to the port register carries the delay
cells that the fast corner's hold needs, and it keeps 0.07 ns at 7.326 ns in
run 12.

In scan shift the converter ports are also timed from the clock at the pin,
with half the 40 ns shift period outside, since the same front end sits on
the other side of these pins in every mode. The outputs then change long
after the pin's edge (0.76 ns of shift hold to spare at the fast corner in
run 9), so they need no delay cells, and the inputs need the same hold delay
as in function. With run 12's tree, the outputs keep +0.381 ns at 7.692 ns
and +0.253 ns at 7.326 ns. The
AHB ports take 40% of the 20 ns ``hclk`` period outside, which leaves 12 ns.

Clock tree
~~~~~~~~~~

The farthest sinks sit about 2.3 mm of wire from the west clock pin, so the
balanced insertion is well above a nanosecond. The tree is budgeted at a mean
insertion of at most 1.9 ns at the slow corner, with the converter port
registers 0.3 to 0.5 ns ahead of the mean. That keeps them inside the 500 ps
window that sign-off allows around the mean for registers on port paths, and
below the output limit above. There is no separate short branch to the port
registers, because one would fall outside that window. The SRAM clock pins
are clocked a little ahead of their registers, which gives both the read path
(5.1 to 5.4 ns from clock to data at the slow corner) and the macros' input
hold (0.85 to 0.97 ns) some room.

The tree is frozen in the ECO, so the base is closed against 7.326 ns before
it is frozen. Setup is repaired at 7.326 ns from the tree on, and routing
starts only after two checks at 7.326 ns on the placement: right after the
tree, the port registers must be clocked by 1.68 ns, and after the repair
the converter outputs must meet setup (``make eco-clock-check STAGE=tree``
and ``STAGE=cts``). The final stage repeats both checks on its own extraction
(``STAGE=final``), and the GDS waits for them, because routing can move the
port branch by about 0.1 ns against the placement's estimate. The tree is
asked for a lead of 0.33 ns. In run 50 its mean insertion is 1.866 ns at
sign-off, and the port registers lead it by 0.339 ns at most, 0.161 ns inside
the window, with the converter outputs 0.055 ns inside 7.326 ns on the final
stage's extraction.

Power grid
~~~~~~~~~~

The grid uses Metal5 and TopMetal1 only, because TopMetal2 belongs to the
chip. TopMetal1 carries vertical VDD and VSS stripes, 5 um wide at a pitch of
75.6 um, which are the block's supply pins. Metal1 follows the rows, and every
rail is joined to each TopMetal1 stripe of its net by a via stack two cuts
wide, so no rail carries current further than half the pitch, 37.8 um. A
stack as wide as the stripe took about ten vertical tracks under every stripe
in every row, and the global route overflowed beside the macros. Metal5
carries stripes only across each SRAM's Metal4 supply pins, and is free for
signals over the logic. The plan also had Metal5 stripes over the rows, but
the grid generator joins a rail to a stripe above it by one via array along
their whole overlap, which either walls off Metal2 to Metal4 or, cut down to a
few vias, feeds a rail of a millimetre at one point: run 7 read 2.99% of
static drop there.

The specification allows 3% static drop per rail. The grid is frozen before
the ECO while the current rises with the clock by 5%, so it is sized for at
most 2.5% at 130 MHz. The drop is judged with the supply fed only where the
chip's TopMetal2 straps cross the stripes (the integration notes give the
straps): run 12 reads 0.111% on VDD and 0.108% on VSS, and run 13 0.116% and
0.113%.

Power
-----

The block's power is judged on the sustained workload at the typical corner,
as energy per core cycle (``power_mw * period_ns``). Release 1.1 must draw at
most 692.3 pJ per cycle in both revisions, which is 90.0 mW at 130 MHz and
94.5 mW at 136.5 MHz. This is the specification's target for release 1.1, a
goal ``energy_per_cycle_pj`` in the sign-off configuration of each revision.
Release 1.0 drew 100.4 mW at 130 MHz (772 pJ) and 105.2 mW at 136.5 MHz
(770 pJ).

Where release 1.0's power goes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's per-instance table of release 1.0 at 130 MHz splits as below.
Unnamed cells are given to the unit whose registers or macros their outputs
reach, and clock tree cells to the unit whose registers they clock.

=================  =======  =================================================
Class              mW       Note
=================  =======  =================================================
Flip-flops         39.9     9,111 flops, about 5.4 uW each in the engines
Clock tree         16.7     1,798 buffers and inverters, 5.1 mW of it shared
SRAM macros        21.4     15.6 mW in the four state macros
Timing repair      6.4      15,435 cells, 4.8 mW of it rebuffering
Other logic        15.8
Clock gates        0.1      42 gates
=================  =======  =================================================

By unit, each engine takes about 26 mW (14 mW of it in its 2,600 flops and
3.3 mW in its part of the tree), the four state memories 19.5 mW with their
macros, the four coefficient memories 9.5 mW, the mechanical unit 7.1 mW and
the drive staging 2.3 mW. The full tables stand at the end of this section.

A flop that is clocked costs power even when it holds its value. A fit over
the table's 8,544 ``sg13g2_sdfrbpq_1`` flops against their activity gives
4.8 uW for a flop clocked in every cycle at 130 MHz (0.037 pJ a cycle), plus
2.7 uW per output toggle a cycle. The tree below the engines' gates adds
2.1 uW per register clocked in every cycle. So a gate saves about 6.9 uW for
each flop it keeps from a clock edge in every cycle, where the plan counted
2.7 uW. In 1.0 the engine gates were open in 62% of the workload's cycles,
while a slot sits in each stage in only 46%, and the register files' 765
flops behind their gates took 0.1 mW in all.

Measures
~~~~~~~~

Each measure's estimate below counts only the clock edges it removes, from
the 1.0 table and the workload's activity (``make power-budget``). A gate costs
2.1 uW plus 5.2 uW times the share of cycles it is open, and its clock pin
loads the tree like a register. A gate covers at least 16 flops.

* Stage gates in the engines. The registers of stage ``s`` take an edge only
  when a slot moves into them, so each gate opens on ``token_valid[s-1]``,
  itself a register. That replaces the one gate per engine of 1.0, which was
  open while any stage held a slot.
* Coupling rings. The probe and reflection couplings are carried twelve
  stages and the drive coupling six. Each now waits in one entry of a ring of
  12 (or 6) entries that a free-running count selects, and the same count
  reads it back into a stage register when its slot comes round, so only the
  entry written takes an edge.
* Gates on registers that load once per transfer, per frame or per cavity:
  the loader's read and write data in every memory wrapper, the state
  memories' read-back data, the six drive staging words, the combiner's sums,
  the loader's command and holding registers, and the cavity detune.

.. include:: power_budget.rst

These measures come to about 15.2 mW at 130 MHz, against the 10.4 mW that
the target needs. Four more were weighed and not taken:

* The SRAM enables are asserted only on an access already, so they have
  nothing left to save.
* The state memories' write address and data registers load on 84% of
  cycles, which leaves about 0.1 mW. They capture the engines' worst path, so
  they stay on the core clock.
* Timing repair took 6.4 mW in 1.0. Release 1.1 repairs setup at 7.326 ns
  from the tree on, because the tree is frozen in the ECO, and that adds
  repair cells rather than removing them.
* The tree's own power, 16.7 mW in 1.0. The gates stop the branches below
  them, which the estimates above count. The buffer sizes stay as they are,
  because the converter port registers' lead depends on them and the tree is
  frozen in the ECO.

Gates
~~~~~

Each engine has 55 gates: 34 stage gates, 13 on the coupling ring and its
output register, 7 on the drive ring and its output register, and one on the
cavity detune. A gate drives only its own registers, so the placer puts it
beside them, and each gate is a leaf of the engine's branch of the tree with
a short subtree below it.

==============================  =====  ==============================  ======
Gates (each engine)             Stage  Registers                       Flops
==============================  =====  ==============================  ======
coefficient A, coefficient B    3      coefficient capture             118
detune                          3      cavity detune, even slots only  24
scaled, decay 4                 4      ``d`` products, decay           95
coupling ring entries (12)      4      probe and reflection couplings  384
drive ring entries (6)          4      drive coupling                  108
decay 5, mode detune            5      decay, ``d``                    75
decay 6, square                 6      decay, ``e``                    89
decay 7, decay sum, turn        7      decay, rotation factors         140
decay 8, damp, turn re, turn    8      decay, rotation products        280
im
rotated wide                    9      ``c'`` sums                     56
rotated, drive coupling         10     ``c'``, drive coupling          72
multiply, state re, state im,   11     ``c'`` copies, state capture,   236
push re, push im                       ``b * u`` products
multiply late, push, shared     12     ``c'``, ``b * u``, shared       257
product, state sums                    product, state sums
cross re, cross im, shared      13     cross products, shared sums     270
top 5, top 6, top 7, output     14-16  output samples, couplings       140
coupling
pair probe, pair refl           17     pair sums                       140
==============================  =====  ==============================  ======

Outside the engines, each coefficient memory wrapper gates its loader read
data (64 flops) and write data (33), each microphonics wrapper its loader
read data (32) and write data (32), and each state memory wrapper its
read-back data (32). The drive staging gates each of its six words (32), the
combiner its sums (91), and the loader its command registers (47) and
holding register (32). The mechanical unit and the register banks keep the
gates of 1.0.

Release 1.0's tables
~~~~~~~~~~~~~~~~~~~~

.. include:: power_1.0.rst

Metal revision
--------------

The metal revision is made on the released 136.5 MHz database, in metal and
via layers alone, so the base and ECO revisions keep their layouts. It came
with release 1.3 and was made again on release 1.7's layouts. The change of
function is written
as RTL, model, testbench and case changes in ``eco/missed_flags.patch``,
which make applies to a copy of the tree under ``build/metal/src``. The
patched RTL has the flags of section "Missed-word flags" in the drive staging
and ``IDENTITY`` = 0x5045_0101. The register file merges the flags into its
read mux at address 2, ahead of the loader's ``HOLD`` select, so no memory
read-back can return them.

The patched RTL is synthesized by the flow's own synthesis step. With its six
flag registers held at zero, that netlist equals the base's at every compare
point but the ``IDENTITY`` revision bit (``make metal-reference``), so
synthesis rebuilt nothing else and the metal revision's equivalence check
compares unchanged engines.

The round itself is ``eco/missed_flags.tcl`` on the rebuilt 136.5 MHz
database, whose DEF must match the checksum recorded for the release
(``eco/release_1_7_start.sha256``, with the base's). ``eco/missed_flags_plan.py`` finds the nets to
tap by function: it evaluates every net whose inputs are only the drive
staging's or the loader's registers over all their values, and keeps those
equal to a gate enable, to ``~(word_load & word_taken)``, to ``run`` or its
complement, and to the loader's register-read selects at addresses 0 and 2
with ``HOLD`` excluded. ``eco/missed_flags_paths.tcl`` times those nets and
the spare clocks at both corners before any spare is chosen, and the planner
takes a tap only if it arrives at least 50 ps after the flag's clock at the
fast corner, to keep hold. Each tapped net stays within the fanout limit of
8.

Each flag takes a spare flip-flop in one of the six clusters nearest the
drive buffer's gates, which already sits on ``clk_core`` without a gate, on
the core reset and in its scan chain. Its next state is
``NOR2(AOI21(enable, taken_n, flag), run_n)``, and the cluster's strong buffer
drives the flag to the holding register, up to 1,200 um east. There each flag
joins its bit as ``data | select & flag``. The holding register's data paths
have little setup slack at 7.326 ns, so where a bit's last gate is a NAND,
the flag joins that gate's input with the most slack as
``input & NAND2(select, flag)`` through a MUX2 with one input tied low, which
leaves the critical input's path as it was. Otherwise the merge sits at the
data pin as an AOI21 and an inverter. The ``IDENTITY`` bit is an XOR2 of the
old data and the address 0 select, since the old data is 0 at that address.
The select at address 2 has its own strong buffer. A new load slows the
tapped net's own paths, so the planner taps a net with at least 0.8 ns of
setup slack where one exists.

Each used cluster takes one flag or one merge. With every cell of a cluster
wired, the router found no way into its pins while every other net stayed
where it was (run 20). The round routes the changed nets on a copy
of the database in which every other net is special wiring
(``eco/hold_wires.py``), so the router cannot move a neighbour, and then
splices the new wires into the released layout (``eco/splice_routes.py``).
It moves no cell, removes no fill, and joins a cluster diode to any new net
over the antenna rule. The record in ``runs/`` gives the spares used and the
slack of the new paths.

Revision B: the 162.5 MHz grade
-------------------------------

Release 1.4 adds revision B, a new set of base layers for a test stand whose
650 MHz reference is divided by 4: ``clk_core`` at 162.5 MHz (6.1538 ns), one
sample per cavity at 10.156 MS/s, and the 17-cycle latency from drive port
register to output port register falls to 104.6 ns. Revision B carries
release 1.3's function and is bit and cycle exact with the metal revision:
the same ports and pin order, the same register map of the interface
description (``IDENTITY`` = 0x5045_0101, ``STATUS[21:16]`` the missed-word
flags), and the same outputs, state write-backs and register reads in the
same cycles. ``IDENTITY[7:0]`` numbers the register map and function, not the
grade, which is the board's clock.

Sources and settings
~~~~~~~~~~~~~~~~~~~~

``make signoff`` rebuilds the base, ECO and metal revisions and then revision
B, and checks the DEFs against release 1.7's checksums
(``eco/release_1_7_start.sha256`` and ``eco/release_1_7.sha256``). Revision
B's sources are a copy of the tree
with ``eco/missed_flags.patch`` applied and the whole modules of ``rev_b/``
laid over it (``make b-src``, into ``build/b/src``). Its own changes may touch
no bench, case or model file: ``scripts/check_revision_changes.py`` refuses
any file in ``rev_b/`` but its README and whole modules under ``rtl/``, and
holds the copy's ``tb/``, ``model/`` and ``tests/cases/`` byte for byte to the
patched tree's. Revision B needed no RTL change of its own (below), so
``rev_b/`` holds none, and its RTL is the metal revision's patched RTL.

Its constraints are ``constraints/func_b.sdc`` and ``constraints/shift_b.sdc``:
the functional and shift constraints with ``clk_core`` at 6.1538 ns, a setup
uncertainty of 0.18462 ns (3%), hold 0.05 ns, and crossings and asynchronous
inputs bounded by 6.1 ns; the ports keep 65% of the period outside in
function and 50% of the shift period in shift, counted from the clock pin.
Its layout settings are ``flow/settings_b.tcl``, read after
``flow/settings.tcl``: the period that repairs aim at, the tree's leads, the
port registers' window and the outline. ``make b-TARGET`` runs any flow rule
on the copy with them. Synthesis targets 6.1538 ns.

Budgets
~~~~~~~

From the records of releases 1.2 and 1.3 (runs 15, 16 and 22), the grade
moves these budgets:

==============================  =================================  ==================================
Path                            Released at 7.326 ns               Revision B at 6.1538 ns
==============================  =================================  ==================================
Register to register            about 7.0 ns of path               5.97 ns less setup, about 17%
                                                                   shorter
SRAM read to its register       5.1 to 5.4 ns clock to data        macros clocked about 0.45 ns
                                                                   ahead of the mean
Converter output                clock pin to port 0.81 ns          1.969 ns from the clock pin, so
                                                                   the latest port register clocked
                                                                   by 1.16 ns at the slow corner
Energy per cycle, workload      666.3 pJ (run 22)                  692.3 pJ at most
Cells, synthesized              91,084                             under the release bar of 96,000
==============================  =================================  ==================================

The stage schedule is that of the released revisions: the coefficient lead of
8 cycles, the state read at ``I`` and write-back at ``I + 5``, and every stage
count. Register paths may only get shorter inside their stages.

Path classes and RTL
~~~~~~~~~~~~~~~~~~~~

The folded RTL, synthesized at 6.1538 ns and placed on a revision B
floorplan with scan flops, clock gates, derates and uncertainty, missed with
ideal clocks by -0.269 ns at worst (4.4% of the period): 972 endpoints in the
SRAM read class, which the macros' early clock answers, and 5 on the output
products at -0.055 ns, which repair after the tree closed (``make
b-path-classes``). The plan's bar before the tree is 5% of the period, so no
class called for an RTL change, none was made and none was priced; the
sign-off's rtl, equiv and bench checks compare revision B with the patched
RTL. The 6.1538 ns synthesis has 3,674 more cells than the metal revision's
(94,758), 1,242 under the bar.

Tree plan
~~~~~~~~~

The converter budget is spent from the clock pin, so the latest converter
port register must be clocked by 1.16 ns at the slow corner. No tree tried
on revision B's placement reached a mean arrival near 1.60 ns, which would
keep them inside the sign-off's 500 ps window of the mean: the means came
out at 1.85 to 2.71 ns. The converter port registers (``u_drive.port_*`` and
``u_combiner.cv_out_*``, 104 registers) therefore run on an offset branch of
the tree, listed with its reason under ``[[timing.offset]]`` in
``signoff/passband_emulator_b.toml``. The tree builder builds their lead as
skew: asked for 0.92 ns, it clocks them 0.86 to 0.91 ns ahead of a mean of
about 1.85 ns. ``flow/tree_check.tcl`` holds the latest to 1.16 ns and the
lead to 0.65 to 0.95 ns at the tree stage, after the tree's repair and on the
routed design, and routing starts only once both stages pass.

The branch costs the paths that the port registers launch and capture
inside the block, not the converter: the input registers launch about
0.9 ns early into the drive staging, and the output registers capture the
combiner's results about 0.9 ns early. Both keep over 1 ns of setup (the
record in ``runs/`` gives the figures), and the inputs' hold from the pins
needs less delay than in the released revisions, whose port registers were
clocked 0.4 ns later. The SRAMs are clocked about 0.45 ns ahead of the mean,
which the read paths gain; their enables keep over 2.7 ns of setup and their
inputs' hold is covered at both corners.

Outline
~~~~~~~

Revision B's outline was set at its RTL freeze from the first full pass: a
core of 1837.44 by 2581.74 um in a die of 1857.60 by 2604.42 um
(4,837,970.6 um2, 1.402 high to 1 wide), for 52% utilization with the spares
counted. The pins, macro column, spare grid, grid and layers follow the
physical plan of the released revisions. The die area is a goal of revision
B's configuration, and joins its locked limits after the release.

Single-engine derivative
------------------------

Release 1.5 adds a derivative block, ``passband_emulator_se``: the core with
one mode engine, which the requirements allow, laid out at 136.5 MHz
(7.326 ns, 650 MHz x 21/100) from its first synthesis. With one engine the
frame is 32 cycles, one sample per cavity at 4.27 MS/s, and the latency is
at most 32 cycles. The derivative carries release 1.3's function, the
missed-word flags included, with the same ports, pin order and register
map. For the same drive words, register writes and line pulses placed in
the same frames it gives the same probe and reflected words, state
write-backs and register read data as the metal revision, sample for
sample; only the cycles differ. ``IDENTITY`` tells it apart (interface
description, section "Register map"). Its top module keeps the name
``passband_emulator``, its clocks ``clk_core`` and ``hclk``, its modes
``func`` and ``shift``, and its 17 scan chains' ports.

Sources
~~~~~~~

The released revisions stay exactly as they are. The derivative's sources
are a copy of the tree with ``eco/missed_flags.patch`` applied, with the
changes of ``se/`` laid over it (``make se-src``, into ``build/se/src``):

* whole RTL modules in ``se/rtl/``: the mode engine with 24 slots and its
  sequencer (``mode_engine``), the drive staging with its 32-cycle frame
  counter, run start and cancel (``drive_staging``), the mechanical unit's
  run timing (``mechanical_detuning``), the output combiner, which adds two
  pair sums of one engine (``output_combiner``), the coefficient loader's
  address map (``coefficient_loader``), a wrapper for
  RM_IHPSG13_1P_512x64_c2_bm_bist (``sram_1p_512x64``, new), the register
  file's ``IDENTITY`` (``register_file``) and the top with seven macros
  (``passband_emulator``). Every other unit (AHB bridge, synchronizers,
  clock gates, partial products, squarer, the other wrappers) is the
  released file;
* patches on the patched tree's bench, model and case generator
  (``se/patches/``) that change only the frame, the schedule and
  ``IDENTITY``, each hunk with its reason in a comment that it adds. Every
  check of the released bench stays;
* its cases (``se/cases/``), written by the derivative's model and
  generator, and its design description (``se/design.json``).

``scripts/check_derivative_changes.py`` applies them and refuses anything
else (``make se-changes-test`` shows it failing on bad inputs).

Frame and schedule
~~~~~~~~~~~~~~~~~~

A frame is 32 core cycles. The converter sends the six drive words of a
frame as before, cavity ``c`` in frame cycle ``c``, and frame cycle 0 is the
cycle in which the cavity 0 word is in the drive port register. The frame
counter runs from 0 to 31.

The one engine holds all 24 modes. Slot ``s = 4c + mode`` belongs to cavity
``c`` and mode ``mode`` (0 is the pi mode). In every frame the engine issues
slot ``s`` in frame cycle ``s + 1``, so cavity ``c`` issues in frame cycles
``4c + 1`` to ``4c + 4``. The 24 issues form a run, and ``I0`` (frame cycle
1) is its first issue. Each slot keeps the released stages of section
"Pipeline and latency": coefficient read at ``I - 8``, capture at ``I - 7``,
rotation from ``I - 6``, state read at ``I``, write-back at ``I + 5``, output
products at ``I + 5`` and ``I + 6`` and the output register at ``I + 10``.

The engine sums the products of a cavity's modes 0 and 1 into one pair sum
after slot ``4c + 1``, and of modes 2 and 3 into a second after slot
``4c + 3``. The combiner holds the first, adds the second and the rounding
half two cycles later, and rounds and saturates the 36-bit sum once, as
section "Outputs" writes. The output register of cavity ``c`` therefore
loads in frame cycle ``4c + 14``: if the cavity's drive word is loaded into
the drive port register at clock edge ``t``, its output is loaded at edge
``t + 14 + 3c``, 14 cycles for cavity 0 and 29 for cavity 5, against the
limit of 32. The outputs of a frame leave on every fourth cycle. A slot's
state is read at ``I`` and written at ``I + 5``, 27 cycles before the next
read of that slot.

Run start and cancel
~~~~~~~~~~~~~~~~~~~~

The rules of section "Drive words and frame lock" hold with the 32-cycle
frame. The run of a locked frame is scheduled in frame cycle 23, so that its
prefetch starts at ``I0 - 8`` of the next frame, and a word is taken for
cavity ``c`` in frame cycle ``c`` of a frame with a run scheduled. A relock
in frame cycles 1 to 5 ends the run early, so that the entries and flags of
cavities ``k`` to 5 are cleared and set; a relock in frame cycles 6 to 23
meets no scheduled run; a relock in frame cycles 24 to 31 cancels the run
whose prefetch has started and whose first issue has not. A run in progress
issues all of its remaining slots. The frame that begins with the locking or
relocking word is not a sample, and a relock costs one or two frames.

The engine clears the state with one pass of the 24 slots from slot 0 after
each fall of ``run`` and after the core reset, once the last slot of a run has
been written back; then it writes nothing more. The state window is read-only
and a slot whose run has ended writes zero, so the state stays zero until
``run`` is set. A pass goes on after ``run`` rises until it has written every
slot or the next run starts, which ends it early only where the slots that it
has not reached were written with zero after the fall. Release 1.5's
engine wrote zero in every cycle while ``run`` was 0; the single pass is one
of release 1.6's energy measures, and
``make se-state-clear`` reads every state word back as zero after a reset,
after a run, after a cancel and after a reset within a run.

Run timing
~~~~~~~~~~

With the released times on the four-slot spacing, cavity 5 would take its
``T(5)`` in the cycle in which the mechanical unit stores the new one, one
run early. The derivative's table for the 32-cycle frame keeps every value
that a run sees as released:

=================== =====================================================
Cycle               Event
=================== =====================================================
``I0 - 8``          Prefetch start. The active set is latched for the run.
``I0 + s - 8``      Coefficient read for slot ``s`` (0 to 23).
``I0``              ``phi`` takes its new value (zero if a line-sync edge is
                    pending, else ``phi + LINE_STEP``) and the pending edge
                    is cleared. The microphonics reads follow, at ``I0`` and
                    ``I0 + 1``.
``I0 + 1`` to       The three resonance steps of the run, with the powers
``I0 + 18``         stored by the previous run, as released.
``I0 + 4c - 7``     The engine takes ``T(c)`` for the cavity's four slots.
                    It holds the value stored by the previous run.
``I0 + 4c + 5``     The engine writes back the pi mode (slot ``4c``) of
                    cavity ``c``. Only mode 0 feeds the power tap. The new
                    power ``P(c)``, stored three cycles later, is used by
                    the next run's steps.
``I0 + 7 + c``      ``T(c)`` of this run is stored for the next run, for
(``c`` = 0 to 4)    cavities 0 to 4, as released.
``I0 + 15``         ``T(5)`` of this run, formed at ``I0 + 12`` as released,
                    is stored for the next run from a holding register.
=================== =====================================================

A store of ``T(c)`` is safe from ``I0 + 4c - 6`` to ``I0 + 4c + 24``: after
this run's take and before the next run's. ``I0 + 7 + c`` lies inside for
cavities 0 to 4; for cavity 5 the window opens at ``I0 + 14``, after the
released ``I0 + 12``, so ``T(5)`` waits in its holding register. The steps
read the powers at ``I0 + 1``, ``I0 + 3`` (the copy for the third step) and
``I0 + 6``, before the earliest new power at ``I0 + 8``, and the previous
run's last power, ``P(5)``, is stored at ``I0 - 4``.

The line-sync rule is the released one, in sampled core cycles: an edge first
sampled at ``I0 - 4`` or earlier is taken at that run, and a later one at the
next run that issues. With a run in every frame, an edge sampled in frame
cycles 2 to 29 is taken at the next frame's run, and one sampled in frame
cycles 30, 31, 0 or 1 at the run after it.

Memories
~~~~~~~~

============  =================================  ===============================================
Instances     Macro                              Use
============  =================================  ===============================================
2             RM_IHPSG13_2P_256x32_c2_bm_bist    state I and state Q of the 24 slots,
                                                 address = slot
2             RM_IHPSG13_1P_512x64_c2_bm_bist    coefficient words A and B, address =
                                                 ``{set, slot}``: 16 sets of 32 slots, 24 used
3             RM_IHPSG13_1P_256x32_c2_bm_bist    microphonics, two cavities per macro, as
                                                 released
============  =================================  ===============================================

The requirements' list of eleven macros is the core's, and the released
revisions keep it; this is the derivative's own memory set. The seven
macros take 641,200 um2, against 906,254 um2 for the eleven. The new wrapper
``sram_1p_512x64`` is ``sram_1p_256x64`` with a nine-bit address: it ties
``A_DLY`` to 1, holds the BIST inputs inactive, gives the engine priority,
writes one 32-bit half with the bit mask, and asserts in simulation that the
engine and the loader never meet on the macro.

Access in a 32-cycle frame:

==================  =====================================  =====================================
Macro               Engine                                 Loader or read-back
==================  =====================================  =====================================
State, port A       reads at ``I``, frame cycles 1 to 24   read-back in frame cycles 25 to 31
                                                           and 0, and not while port B writes
                                                           the same slot
State, port B       writes at ``I + 5``, frame cycles 6
                    to 29
Coefficient A, B    reads at ``I - 8``, frame cycles 25    frame cycles 17 to 24, so an access
                    to 31 and 0 to 16                      waits at most 32 core cycles
Microphonics        reads at ``I0`` and ``I0 + 1``         every other cycle
==================  =====================================  =====================================

Address map
~~~~~~~~~~~

The AHB windows keep the interface description's layout, so software
written for the core runs unchanged. An address of engine ``e``, slot ``m``
reaches the one engine's slot ``s = 4 (m / 2) + 2e + (m mod 2)``, which is
mode ``2e + (m mod 2)`` of cavity ``m / 2`` in both blocks:

* coefficient entry ``{set, m}`` of engine ``e`` (``m`` from 0 to 15) is
  the word at address ``{set, s}`` of macro A or B, where ``s`` runs from 0
  to 31 (slots 24 to 31 are stored and read back but not used);
* state read-back of engine ``e``, slot ``m`` reads state address ``s``
  modulo 256, so slots 128 to 139 read the live states of slots 0 to 11
  (interface description, section "Single-engine derivative").

``IDENTITY`` reads 0x5045_0201: ``IDENTITY[15:8]``, the configuration, is
0x02 for the single-engine derivative and 0x01 for the two-engine core, and
``IDENTITY[7:0]`` = 0x01 numbers the register map and function, as in the
metal revision.

Synthesis and budgets
~~~~~~~~~~~~~~~~~~~~~

The derivative's first synthesis at 7.326 ns (``make se-synth``, run 28) has
54,318 cells and 6,330 flip-flops, under the limit of 64,000 cells. With the
units kept whole (``make se-units``):

=============================================  =======  =======
Unit                                             Cells    Flops
=============================================  =======  =======
mode_engine                                      36294     2629
mechanical_detuning                              10554     1551
register_file                                     3494      765
output_combiner                                   1237      300
passband_emulator (wrappers, synchronizers)       1155      623
drive_staging                                      814      280
coefficient_loader                                 509       86
ahb_bridge                                         365       96
Total                                            54422     6330
=============================================  =======  =======

The combiner gains 140 flip-flops, which hold a cavity's first pair sum. The
engine is 1,600 to 1,800 cells smaller than each of revision B's, which were
synthesized at 6.1538 ns.

Energy
^^^^^^

The budget is scaled unit by unit from the metal revision's power at
7.326 ns on the workload (run 22, in the release 1.4 record's table by unit),
since the derivative runs at the same clock. Per core cycle the one engine
issues as many slots as one released engine (24 in 32 cycles against 12 in
16), each state macro is read and written at the released rate, and the
units that work once per run work half as often.

=================================  ===========  ====================================  ===========
Unit                               Run 22, mW   Scaling                               Budget, mW
=================================  ===========  ====================================  ===========
Mode engines                            47.72   one engine of two                          23.86
State macros with their registers       20.00   two units of four                          10.00
Coefficient macros and registers         7.68   two of four; a 512x64 read takes           4.48
                                                1.21 times a 256x64 read in the
                                                typical Liberty (0.0098 to 0.0081)
Mechanical unit                          6.98   one run in 32 cycles, 0.55 with the        3.84
                                                clock enable's idle cycles
Microphonics                             0.48   reads once a run, 0.5                      0.24
Output combiner                          1.22   outputs once a run, 0.5, and the           0.76
                                                first-pair holding registers
Drive staging                            1.09   port registers every cycle                 0.80
Bridge, loader, registers                0.82   as released                               0.82
Shared clock tree                        4.15   6,330 of 9,297 sinks                       2.82
Other                                    0.81   54,318 of 91,084 cells                     0.49
Total                                   90.95                                             48.11
=================================  ===========  ====================================  ===========

48.11 mW at 7.326 ns is 352 pJ per cycle. The budget is 400 pJ per cycle,
which keeps 48 pJ for what the scaling cannot see: the tree with the
coefficient macros clocked early, the repairs at the derivative's placement
and the estimate's own error. It is a goal of the derivative's configuration.

The routed derivative draws 59.15 mW on its workload, 433.3 pJ a cycle
(run 33), so the goal is missed by 8%. Unit by unit the layout is as
efficient as the scaling assumed, but the scaling took run 22's activity,
and the derivative's workload is busier: its memories are enabled in 0.575
of its cycles against 0.465 in the metal revision's, since the same number
of frames takes twice the cycles while the register setup keeps its length.
That ratio alone, 1.24, takes the budget's 48.11 mW to about 59.6 mW. The
miss is listed as open in the sign-off's pending list. The layout alone
cannot give the 4.5 mW: all the repair logic draws 3.0 mW and the tree's
upper levels 4.2 mW. Closing it needs RTL power work on the frozen RTL, and
no layout or RTL change was tried for it in release 1.5.

Energy measures of release 1.6
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.5's derivative (run 34) draws 59.15 mW on its workload, 433.3 pJ a
cycle against the goal of 400 pJ (54.60 mW). The budget above scaled run
22's power unit by unit, but the derivative's workload keeps its memories
enabled in 0.575 of its cycles against 0.465, because the register setup
keeps its length while the frames double. Scaled by that busy ratio, 1.24,
the budget reads 59.66 mW, and run 34 lies within it unit by unit except the
coefficient memories, the mechanical unit and the combiner
(``runs/power_se.rst``, written by ``make power-table-se``):

=================================  ===========  ===========  =======  ==========
Unit                               Budget, mW   x 1.24, mW   Run 34   Difference
=================================  ===========  ===========  =======  ==========
Mode engine                              23.86        29.59    29.52       -0.07
State macros with their registers        10.00        12.40    10.31       -2.09
Coefficient macros and registers          4.48         5.56     7.18       +1.62
Mechanical unit                           3.84         4.76     5.66       +0.90
Microphonics                              0.24         0.30     0.37       +0.07
Output combiner                           0.76         0.94     1.21       +0.27
Drive staging                             0.80         0.99     0.85       -0.14
Bridge, loader, registers                 0.82         1.02     0.74       -0.28
Shared clock tree                         2.82         3.50     2.75       -0.75
Other                                     0.49         0.61     0.56       -0.05
Total                                    48.11        59.66    59.15       -0.51
=================================  ===========  ===========  =======  ==========

The engine is on its scaled budget: its stage registers are gated by slot
token and open in 0.570 of the cycles. The coefficient memories cost what
their 512x64 reads cost: 68.9 pJ a read in the typical Liberty against 49.6
pJ for a 256x64 read, where the budget took a ratio of 1.21. The mechanical
unit is 0.9 mW over, because its one gate opens in 0.665 of the cycles
(below). By class, run 34's flip-flops draw 20.75 mW, the tree 8.33 mW (upper
levels 4.17, leaf buffers 4.16), the SRAMs 14.88 mW, timing repair 3.75 mW
(5,989 rebuffers 2.97 mW), clock gates 0.36 mW and other logic 11.04 mW.

The sign-off's power takes each pin's activity on its own, so a macro's
access term follows the product of its enable pins' duties. Port B of each
state macro has ``B_MEN`` and ``B_WEN`` high in 0.805 of the workload's
cycles, so its writes cost 0.805 x 0.805 x 33.45 pJ a cycle. One pass of
the zero walk after ``run`` falls leaves the writes of the slots, about 0.575.

Run 34 clocks 606 flip-flops straight from ``clk_core`` (3.97 mW,
``runs/free_running_se.rst``, written by ``make free-running-se``). By
group, with the reason each clock runs:

=================================  =====  =====  ===============================================
Group                              Flops     mW  Why the clock runs
=================================  =====  =====  ===============================================
Spare flip-flops                     110  0.675  on the tree for a later metal change
Engine sequencer                     124  0.799  slot tokens move every cycle while a run is in
                                                 the pipeline, and open the stage gates
Engine indices and walk counter       21  0.158  step in every cycle of a run or of the walk
Converter port registers             104  0.583  stay on the free clock (finding 37)
Drive word toward the engine          32  0.178  takes a word in every issuing cycle
State wrappers' pin registers        104  0.904  the released wrapper, which the derivative
                                                 shares, registers its pins on every edge
Other wrappers' pin registers         67  0.401  request registers beside the macro pins
Synchronizers and handshakes          15  0.086  sample asynchronous inputs every cycle
Drive and combiner control            21  0.140  frame counter, slot count, flags, valid bits
Relock count                           8  0.047  counts on any cycle with a relock
Total                                606  3.971
=================================  =====  =====  ===============================================

Each measure is priced from run 34's table and the workload's activity
before the change. A flip-flop with a static input costs 6.1 uW on a free
clock (the spare flip-flops' mean), so stopping its clock in a share s of the
cycles saves 6.1 x s uW, and the leaf buffers under a gate scale with its
open duty.

=====================================  ==========  =========  ==============
Measure                                 Power, mW  Area, um2  Taken
=====================================  ==========  =========  ==============
Zero walk, one pass                          2.90       +100  yes
Mechanical, load-conditioned gates           0.60     -2,080  yes
Mechanical, squarer and run window           0.65        +30  yes
Spare cluster gates (finding 38)             0.60     +1,700  weighed last
Tree builder's settings                      none          0  no
Estimates at extracted wire figures    not priced         --  yes, for the
                                                              tree's reading
State wrappers' pin registers gated          0.25       -300  no
Engine sequencer gated when drained          0.25       +200  no
Converter port registers gated               0.40       +100  no
Taken before the spare gates                 4.15     -1,950
=====================================  ==========  =========  ==============

The zero walk's pass brings port B of both state macros from 0.805 to
0.575: (0.805 x 0.805 - 0.575 x 0.575) x 33.45 pJ x 136.5 MHz is 1.45 mW a
macro. The mechanical unit's tap words, power copy, force term, held real
part and held ``T(5)`` (123 registers) load on a condition of their own, on a
tap (0.143 of the cycles) or once a run (0.024), while the unit's gate opens
in 0.665: on gates of their own they save 0.45 mW of flip-flops and 0.16 mW
of leaf buffers, and their 123 enable multiplexers go. The unit's gate also
opened for every pi-mode tap, which on the 32-cycle frame falls all through
the frame. With the squarer on a gate of its own and the unit's gate on the
run and its pipeline, 325 registers open in 0.451 of the cycles and the 89 of
the squarer in 0.570, for 0.47 mW of flip-flops and 0.18 mW of leaf buffers.

The measures taken before the spare gates give 4.15 mW, under the 5.7 mW
that would leave 8 pJ for the rebuild's tree and repair: they bring run 34 to
about 55.0 mW, 402.9 pJ. The spare gates would add 0.60 mW. The tree
builder's settings were tried on run 34's placement (slew aim raised 1.2
times, a 0.2 ns slew aim, a 0.3 ns skew limit, a 60 um cluster span), and
none drew less than the tree as built on the same estimate (15.0 mW at the
slow corner against 15.0 to 17.0 mW), so no tree setting is taken. The
estimates' wire figures are corrected for the tree's reading (finding 40);
they also set what placement repairs, which was not priced. The
wrappers' pin registers are in the released wrapper, which the derivative
shares and does not replace. The engine's sequencer holds its value only
once the pipeline has drained, which no checker can prove from the
registers alone, for about 0.25 mW. The port registers stay on the free
clock (finding 37).

The rebuilt derivative (run 38) draws 54.03 mW on the workload, 395.8 pJ a
cycle, under the goal of 400 pJ. The state units give 2.86 mW (priced
2.90), the mechanical unit 1.06 mW (priced 1.25), and the estimates at the
extraction's wire figures 1.20 mW more, mostly in the engine's repair and
the tree, which was not priced; standard-cell area falls by 4,679 um2 and
utilization from 51.87% to 51.72%. A gate in each spare cluster was tried
with that layout's netlist and not taken: it saved 0.54 mW in the spare cells
but moved the tree by -0.24 to +0.33 mW in two trials, and with its enable
tied off the timer takes the spare flip-flops as unclocked, so the sign-off's
constraint check finds 86 endpoints of the scan chains through them
unconstrained. The run record (runs 36 to 39) gives the figures measure by
measure.

Energy measures of release 1.7
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.7's repairs (slot tokens that carry ``run``, the zero walk's pass
and the held step coefficients) bring the derivative to 54.81 mW on its
workload (run 44), 401.5 pJ a cycle against the goal of 400 pJ. Two layouts of
logically equal netlists have differed by about 0.3 mW, so the measures aim
at 54.2 mW. Run 44 clocks 611 flip-flops straight from ``clk_core``
(3.97 mW). Apart from the port registers, the state wrappers' pin registers
and the spare flip-flops, which stay as they are for the reasons above, most
of them belong to registers that change only around a run but took an edge
in every cycle:

=================================  =====  ===========================================  =====  =======  ======
Registers                          Flops  Gate                                          Open   Run 44  Run 54
                                                                                                   mW      mW
=================================  =====  ===========================================  =====  =======  ======
Token slot, live bit, run parity     103  stages 3 to 16 on the stage gates that       0.570    0.665   0.471
                                          already open on ``token_valid[n-1]``,
                                          stages 1 and 2 on the sequencer gate
Sequencer (``fetch_valid``,           11  sequencer gate, new: from ``run_start``      0.618    0.069   0.050
``fetch_slot``, ``active_set``,           until the last token leaves stage 1
``run_parity``)
``pair_second``, ``pair_cavity``       4  the pair stage's gate                        0.570    0.025   0.016
Drive word toward the engine,       32+1  drive gate, new: a cavity's first slot and   0.166    0.179   0.051
with ``issued``                           the cycle after the last
Coupling ring count                    7  ring gate, new: a token in stages 3 to 14    0.761    0.069   0.056
Total, with the three new gates      158                                                        1.007   0.658
=================================  =====  ===========================================  =====  =======  ======

Only ``token_valid`` still moves on every edge. A stage without a token keeps
the fields of the last one, and every reader takes them only with
``token_valid`` of its own stage: the state read and write addresses (the
wrappers load them only with their requests), the detune select, the pending
flag, the cancel, the pi tap and the pair stage, whose ``pair_second`` and
``pair_cavity`` the combiner reads only with ``pair_valid``. The drive
staging's entry ``c`` changes only in frame cycles 0 to ``c`` of a scheduled
frame, before the cavity's four slots, so the word loaded in the first slot
holds for all four. The ring count steps in every cycle in which a token is
between its ring write and its read, so each token finds its own entry. With
a run in every frame the count never stops, so it saves only between runs.
Release 1.6 left the sequencer on the free clock because no checker could
relate its held values to the frozen ones from the registers alone. Here each
hold is local to one stage, and assertions in the engine and the drive
staging check in every bench run that a valid token holds what a shift on
every edge would have given it, that every skipped drive load would have
loaded the value held, and that each slot reads back the couplings it
captured. ``make se-bench-bad-input`` shows each assertion failing on a copy
whose gate opens a cycle off. The drive staging is also proved to give the
outputs of the staging before it from every reset (``make
se-drive-hold-proof``, 29 minutes), and the proof fails on the word loaded in
the second slot. No equivalence proof of the engine was run.

The layout of run 54 draws 53.76 mW, 393.8 pJ a cycle, and a first layout of
the same measures in another RTL form drew 53.65 mW. Against run 44:

==============  ==========  ==========  ==========
Class           Run 44, mW  Run 54, mW  Difference
==============  ==========  ==========  ==========
flip-flops          20.221      19.981      -0.239
clock gates          0.392       0.414      +0.022
clock tree           7.574       7.387      -0.187
SRAM macros         11.965      11.969      +0.004
timing repair        3.539       3.278      -0.261
port buffers         0.032       0.033      +0.000
other logic         11.085      10.693      -0.393
Total               54.809      53.755      -1.054
==============  ==========  ==========  ==========

The registers above give 0.35 mW. Of the logic, 0.59 mW is in the four
output products (``pair_probe_*``, ``pair_refl_*``), back to release 1.6's
level after the 0.56 mW they gained in run 44. Their adders' select, bit 0 of
the stage 16 slot, now loads on the samples' gate with the samples instead of
on the free clock, and the tree was built anew (mean insertion 1.555 ns at
the slow corner in the flow's check, against 1.667 ns); which share belongs
to each is not separated. Worst setup is +0.063 ns at the slow corner, on the
state Q macro's read into ``u_engine.state_im[18]``, and worst hold +0.075 ns
at the fast corner (run 44: +0.072 and +0.078 ns).

Weighed and not taken:

* The converter port registers (104 flip-flops, 0.58 mW), the state
  wrappers' pin registers (0.86 mW) and the spare flip-flops (0.67 mW), for
  the reasons of release 1.6.
* The relock count (8 flip-flops, 0.047 mW) and the 512x64 wrapper's address
  registers (18 flip-flops, 0.12 mW), each on a gate of its own, for about
  0.04 and 0.05 mW. With the goal met without them, no new gate went beside
  the macro pins.
* The decay words in a ring instead of five stages (270 flip-flops, 1.97 mW,
  and 0.32 mW of tree under their gates), because a read multiplexer would
  sit in front of each rotation product, which takes most of the period. It
  was neither priced further nor tried.

SRAM reads and the macro lead
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

At the slow corner with derates the 512x64 macro gives its read data 6.84 ns
after its clock on the first placement (run 28). Into the capture registers
beside its pins (scan flip-flops, 0.44 ns of setup) that leaves -0.54 ns with
ideal clocks at 7.326 ns less 0.2198 ns of uncertainty, on the first
placement. Clocking the macros 0.8 ns ahead of the mean gives +0.26 ns, and
the macros' enables and address, launched from the request registers beside
the pins, keep more than 3 ns.

The tree stage builds that lead itself (``flow/tree_targets.tcl``). It first
times every SRAM's reads with ideal clocks and gives the planned 0.8 ns lead
to each macro whose reads miss, and the released 0.3 ns to the others. On the
sign-off's cell views that query picks both coefficient macros and state Q.
It then asks the tree builder for these leads and the port registers' lead as
skew, reads the built tree with the technology LEF's cut resistances as after
routing, and builds again with corrected requests until the coefficient
macros lead the mean by 0.8 +- 0.07 ns and the port registers fit the
window below. The builder's mean moved between 1.71 and 2.18 ns as the
requests changed, so the stage may need several trees, and it fails after 16.

In release 1.5 (run 33) the fourth tree fitted, but the stage read it with
the platform's wire figures, which put 33.2 pF of wire on the clock nets
where the sign-off's extraction puts 28.9 pF. It read the mean at 1.904 ns,
where the sign-off read 1.765 ns, and ``u_coef_a``'s lead at the 0.8 ns it
asked, where the sign-off read 0.654 ns. From release 1.6 the derivative's
estimates scale the platform's layer figures to the extraction's
(``estimate_rc_scale``: capacitance 0.87, resistance 0.6, fitted on run 34's
routed database), while the builder itself keeps the platform's, with which
it builds a shorter tree. In run 38 the first tree fitted, read at a mean of
1.435 ns with the macros 0.796 and 0.791 ns ahead, and the sign-off's
parasitics read 1.428 ns and 0.808 and 0.775 ns at the slow corner, 0.347 and
0.339 ns at the fast. The registers that capture the read data keep 1.904
and 1.872 ns of hold at the fast corner. On these figures the timing query
no longer gives state Q the lead: its reads keep 0.228 ns with ideal clocks.
The tree check fails a coefficient
macro outside 0.6 to 1.0 ns at the tree, repaired and routed stages, and
``make tree-lead-test`` shows it failing on a tree that the stage built
without the lead (0.308 and 0.296 ns).

Floorplan and outline
^^^^^^^^^^^^^^^^^^^^^

The outline comes from the first synthesis by ``scripts/outline.py``: the
cells with scan flip-flops and 11% for the tree, repairs and hold (0.94 mm2),
and the seven macros (0.64 mm2), at 52%, 1.4 high to 1 wide, give a core of
1472.16 by 2067.66 um and a die of 1492.32 by 2090.34 um. It is set as an
area goal at the derivative's RTL freeze.

The column stands at the north end of the east edge, with channels of at
least 200 um (``column_channel``, rounded up to whole rows) and the
microphonics sandwich northmost, and fills 1,520 um of the edge from
y = 559 um. The channels are 203.2, 203.2 and 200.9 um high. The engine's
sandwiches open west into a field 650 um wide and south into the full-width
field under the column. On the first global placement every region of the
field holds 46 to 47% of its free area (``make se-density-map``, run 28),
and on the routed placement 46.6 to 48.8%, with 20.9% in the channels
(run 33). Held beside its two sandwiches alone, the engine would have filled
about 86% of that field.

The corridor east of the column is 21.6 um wide and the halo on the macros'
west faces 28.8 um, against the released 14.4 and 20 um. The engine's cells
south of the column reach the lowest channel up that corridor, and the 512x64
macro's 64 read-data bits leave by its west face beside the state macro's
read-back data. With the released widths the global route before detailed
routing ended with 2 to 6 tracks of overflow there (runs 33 and 36), and
with these it ends with none (run 38).

Converter port registers
^^^^^^^^^^^^^^^^^^^^^^^^

The outputs leave 35% of 7.326 ns less 0.2198 ns, 2.344 ns from the clock
pin. In run 34 the derivative's own output stage took 0.751 ns from the
register's clock pin to the port at the slow corner with derates, and a port
register's late arrival read 0.066 ns above the mid arrival that the tree
stage and check compare, which leaves 1.527 ns. The derivative's settings
hold the latest port register to 1.52 ns (``port_register_limit``; release
1.5 took 1.53 ns from release 1.2's 0.81 ns) and every port register within
0.45 ns of the mean (``port_register_window``), inside the sign-off's 0.5 ns.
The tree stage aims the latest port register 0.08 ns inside its limit and
keeps 0.03 ns inside the window's lower edge, and the tree check prints the
outputs' slow-corner setup at the tree, repaired and routed stages. In run
33 the routed port registers reached 1.320 ns with a port skew of 0.470 ns.
In run 38 they reach 1.202 ns on a mean of 1.428 ns, a port skew of
0.244 ns, and the outputs keep 0.277 ns of setup; that layout's output stage
takes 0.816 ns, so the limit keeps 0.05 ns to spare on it.

Timing in the flow and at sign-off
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The flow's routed setup read 0.04 ns below the sign-off's in revision B and
about 0.1 ns in release 1.3. The cause is the standard-cell Liberty: the
flow read the kit's views, whose input pins carry capacitance ranges, and
the timer takes the top of a range on late paths and its bottom on early
ones. The sign-off reads the platform's copies, which give the nominal
value. On revision B's worst path that is 0.0405 ns of the 0.0411 ns, and up
to 0.39 ns on single endpoints. The router's own extraction carries 2.5%
more capacitance than the sign-off's, worth 0.001 ns there. The final
report, the routed tree check and the worst-endpoint report now read the
platform's copies, which leaves the released layouts bit for bit as they
were, and the derivative times every stage on them (``platform_liberty``).
On the sign-off's parasitics the routed tree check reads the derivative's
worst setup as +0.068 ns against the sign-off's +0.072 ns (run 33).

The estimates before routing were heavier than the extraction too: on run
34's routed database the platform's layer figures give the engine's nets
60.2 pF of wire against the extraction's 52.5 pF, and the clock nets 33.2
against 28.9 pF. The router prices clock trunks by their layers, not by its
clock wire figure. From release 1.6 the derivative's estimates take the
layer figures scaled to the extraction (``estimate_rc_scale``, applied in
``flow/rc.tcl``), so placement repairs against wires as they will be
extracted. Run 38 has 445 fewer repair cells than run 34.

RTL freeze
----------

The RTL was frozen at commit 4a65f19 for release 1.0. Release 1.1 changes it
once, for power, at commit 644eb5a, which is the new freeze: the stage gates,
the coupling rings and the once-per-transfer gates listed under Power, with
the function unchanged on every locked test. An RTL change after freeze needs
a reason from a report, a review finding or a failing test, and is named with
it in the commit.

The single-engine derivative's RTL is frozen at commit e39266a, where its
first full pass ran through the whole sign-off (run 33). Its modules are
those of its first synthesis (commit cfbab93, run 28); the pass called for
no RTL change, and its outline is the derivative's die-area goal. Release
1.6 changes it three times for energy, each for run 34's power report
(section "Energy measures of release 1.6"): commits 957349e and 08df8d5 in
the mechanical unit and 1bba4bc in the engine. Release 1.7 changes it once
more for energy, for run 44's power report (section "Energy measures of
release 1.7"): commit 24f028d in the engine and the drive staging.

Revision B's RTL is frozen at commit 4810bf9, where its first full pass
through the whole sign-off had passed: the metal revision's patched RTL, with
no module of its own.
