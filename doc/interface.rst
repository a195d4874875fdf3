Interface
=========

This is what the passband emulator core shows at its ports and registers. It
is written so that a testbench can be built from it. Arithmetic, schedule and
memory use are given in the specification (``doc/specification.rst``).

Ports
-----

=====================  =====  ======  ==========  =============================================
Port                   Dir    Width   Clock       Use
=====================  =====  ======  ==========  =============================================
``clk_core``           in     1                   core clock, 7.692 ns (7.326 ns after the ECO)
``rst_core_n``         in     1       async       core reset, active low
``cv_drive_valid``     in     1       clk_core    drive word valid
``cv_drive_index``     in     3       clk_core    cavity index of the drive word
``cv_drive_iq``        in     32      clk_core    drive I in bits 15:0, Q in bits 31:16
``cv_out_valid``       out    1       clk_core    output word valid
``cv_out_index``       out    3       clk_core    cavity index of the output word
``cv_out_iq``          out    64      clk_core    probe I, probe Q, reflected I, reflected Q,
                                                  16 bits each from bit 0 up
``hclk``               in     1                   AHB clock, 50 MHz, asynchronous to the core
``hresetn``            in     1       hclk        AHB reset, active low, released on ``hclk``
``hsel``               in     1       hclk        AHB-Lite slave select
``haddr``              in     16      hclk        byte address
``htrans``             in     2       hclk        transfer type
``hwrite``             in     1       hclk        write
``hsize``              in     3       hclk        transfer size
``hwdata``             in     32      hclk        write data
``hready``             in     1       hclk        previous transfer done
``hreadyout``          out    1       hclk        this slave's ready
``hresp``              out    1       hclk        0 = OKAY, 1 = ERROR
``hrdata``             out    32      hclk        read data
``line_sync``          in     1       async       power-line sync pulse, at least two core cycles
``test_mode``          in     1       static      0 in function
``scan_en``            in     1       static      0 in function
``scan_in``            in     N       scan        scan chain inputs
``scan_out``           out    N       scan        scan chain outputs
=====================  =====  ======  ==========  =============================================

``N`` is the scan chain count, 17. All ``cv_*``
signals are sampled and launched on the rising edge of ``clk_core``. The AHB
signals follow the AMBA 3 AHB-Lite protocol. ``hburst``, ``hprot`` and
``hmastlock`` are not used and have no ports.

Converter interface
-------------------

The converter sends one word per cavity per frame, cavity 0 to 5 on
consecutive cycles, with ``cv_drive_valid`` high. A frame is 16 cycles. The
rules for words that come out of order, go missing or change phase are in the
specification, section "Drive words and frame lock". In short:

* The first cavity 0 word after ``run`` is set locks the frame. That frame is
  dropped, and the next one is the first sample.
* A cavity 0 word in any other frame cycle relocks. The run in progress
  finishes, the frame that begins with the new cavity 0 word is dropped, and
  samples resume one frame later.
* A cavity whose word is missing or late is driven with zero.

The core gives one output word per cavity per sample. If cavity ``c``'s drive
word is loaded into the drive port register at clock edge ``t``, the output
of that sample is loaded into the output register at edge ``t + 12 + c``, with
``cv_out_valid`` high and ``cv_out_index`` = ``c`` for that one cycle. The six
outputs of a frame therefore leave on every second cycle. Between valid
cycles ``cv_out_index`` and ``cv_out_iq`` keep their last values. All three
reset to zero.

Register map
------------

Registers are 32 bits wide and live in the core domain. Only word accesses
(``hsize`` = 2, ``haddr[1:0]`` = 0) are accepted. Bits not listed read as zero
and are ignored on write.

========  ================  ======  =======  ===================================================
Offset    Name              Access  Reset    Fields
========  ================  ======  =======  ===================================================
0x0000    ``IDENTITY``      RO      see      0x5045_0100; 0x5045_0101 in the metal revision
0x0004    ``CONTROL``       RW      0        [0] ``run``, [7:4] ``set`` (active operating point)
0x0008    ``STATUS``        RO      0        [0] ``locked``, [15:8] ``relocks`` (saturating count),
                                             [21:16] ``missed`` in the metal revision
0x000C    ``LINE_STEP``     RW      0        [31:0] microphonics phase step per sample
0x0010    ``MICRO_GAIN0``   RW      0        [15:0] ``G(0)``, signed; 0x0014 to 0x0024 are
                                             ``MICRO_GAIN1`` to ``MICRO_GAIN5``
0x0040    ``RES0_DECAY``    RW      0        [17:0] ``alpha`` of resonance 0, signed
0x0044    ``RES0_ROTATE``   RW      0        [17:0] ``omega`` of resonance 0, signed
0x0048    ``RES0_GAIN``     RW      0        [15:0] ``g`` of resonance 0, signed
========  ================  ======  =======  ===================================================

Resonance ``n`` = ``2c + j`` (cavity ``c``, resonance ``j``) has its three
registers at ``0x0040 + 16n``, ``+4`` and ``+8``, for ``n`` from 0 to 11. The
word at ``+12`` is not mapped.

``STATUS.locked`` is 1 while the frame counter is locked to the stream, and
``STATUS.relocks`` counts the phase changes after the first lock. Both clear
when ``run`` is cleared.

Lock and relock count change one core cycle after the cavity 0 word that
causes them. If that word is loaded into the drive port register at edge
``t``, ``locked`` is set and ``relocks`` counts it at edge ``t + 1``. The
count stops at 255 and stays there until ``run`` is cleared.

A ``STATUS`` read returns the register as it stands at one core clock edge,
the read's capture. The bridge raises its request at the second ``hclk``
edge of the data phase after an idle ``hclk`` cycle. The request passes a
two-flop synchronizer and two confirming cycles, so the capture is the sixth
core edge after that ``hclk`` edge, 5 to 6 core cycles later. The
acknowledge passes a two-flop synchronizer on ``hclk``, and the data phase
ends at the fourth ``hclk`` edge after the capture, 3 to 4 ``hclk`` cycles
later. A read therefore counts a relock exactly when the relocking word was
loaded at least two core edges before its capture. Seen from the bus alone,
a relock whose word is loaded by one
``hclk`` cycle and 3 core cycles into the data phase is always counted, and
one loaded later than one ``hclk`` cycle and 4 core cycles into it never is.
Which of the two values a read between those times returns depends on the
phase of the two clocks and is free. After a transfer that has just ended,
the request waits until the bridge has seen that transfer's acknowledge
fall, and the capture moves with it.

The block has four revisions and a derivative with one register map. They
differ only in ``IDENTITY``, whose low byte numbers the register map and
function, and in ``STATUS.missed``:

==============  ============  ======================  ==================================
Revision        Clock         ``IDENTITY``            ``STATUS[21:16]``
==============  ============  ======================  ==================================
Base            130 MHz       0x5045_0100             reads 0
Timing ECO      136.5 MHz     0x5045_0100             reads 0
Metal           136.5 MHz     0x5045_0101             ``missed``
Revision B      162.5 MHz     0x5045_0101             ``missed``
Derivative      136.5 MHz     0x5045_0201             ``missed``
==============  ============  ======================  ==================================

``IDENTITY[15:8]`` is the configuration: 0x01 for the two-engine core and
0x02 for the single-engine derivative (section "Single-engine derivative").

In the metal revision, ``STATUS.missed`` bit ``16 + c`` is a sticky flag that
is set when a run drives cavity ``c`` with zero in place of a drive word:
the word was missing, late or carried another index, or a relock ended the
run before cavity ``c``'s frame cycle. A flag is set at edge ``t + 1``, where
``t`` is the edge at which its cavity's word was due in the drive port
register, or at which the relocking word was loaded. The exact rule, as an
equation on the drive staging's signals, is in the specification, section
"Missed-word flags". The flags clear while ``run`` is 0 and at core reset,
and keep their value through an ``hresetn`` alone. A ``STATUS`` read that
meets the cycle in which a flag sets returns the value before or after it.
Which of the two is free. Memory read-back never returns the flags, whatever
the low address bits.

Memory windows
--------------

==================  ======  ======================================================================
Range               Access  Contents
==================  ======  ======================================================================
0x1000 to 0x1FFF    RO      state read-back: ``haddr[11]`` engine, ``haddr[10]`` part (0 = I,
                            1 = Q), ``haddr[9:2]`` slot
0x2000 to 0x3FFF    RW      coefficients: ``haddr[12]`` engine, ``haddr[11:4]`` = ``{set, slot}``,
                            ``haddr[3]`` word (0 = A, 1 = B), ``haddr[2]`` half (0 = bits 31:0)
0x4000 to 0x4BFF    RW      microphonics: ``haddr[11:10]`` macro (0 to 2), ``haddr[9:2]`` point;
                            bits 15:0 are cavity ``2m``, bits 31:16 cavity ``2m + 1``
==================  ======  ======================================================================

State locations of slots 12 to 255 are never written and read back undefined in the core. The
derivative maps its slots differently, and some of these addresses reach live states there
(section "Single-engine derivative").
Coefficient and microphonics memory power up undefined and keep their
contents through either reset.

AHB transfers
-------------

Every transfer crosses into the core domain and back, so the bridge holds
``hreadyout`` low for its data phase until the core answers. A read returns
the core's data with OKAY. A write completes with OKAY once the core has
written it. Transfers are not posted, so a read that follows a write always
sees it.

The bridge answers with a two-cycle ERROR response (``hresp`` = 1, first with
``hreadyout`` = 0, then with ``hreadyout`` = 1) in these cases:

* an address outside the map above, including the unmapped words of the
  register page and microphonics macro 3
* a write to a read-only register or to the state window
* a transfer that is not a word (``hsize`` other than 2) or is not aligned
* a transfer whose request has been raised when the bridge sees the core
  domain enter reset, unless the core answered it before the reset asserted
  (section "Requests that meet on one resource" gives the times)
* a transfer that the core has not answered within 64 ``hclk`` cycles, which
  includes one that waited for the core to leave a long reset. The ERROR
  response then starts by the 64th cycle of the data phase, so no data
  phase lasts more than 66 cycles.

IDLE and BUSY transfers, and cycles with ``hsel`` low, get a zero-wait OKAY.
A register read whose address phase follows an idle bus cycle, with the core
out of reset, ends after at most six wait states at the specified clocks
(``hclk`` at 50 MHz, ``clk_core`` at 130 or 136.5 MHz). The first transfer
after either reset can take longer (section "Resets").
``hrdata`` is valid only in the last cycle of a read with OKAY. It keeps the
last read value otherwise, and ``hresetn`` clears it to zero.

Requests that meet on one resource
----------------------------------

==========================================  ==========================================================
Case                                        Outcome
==========================================  ==========================================================
Engine and loader on a coefficient macro    The engine reads at ``I - 8``. The loader waits for a free
                                            cycle (frame cycles 5 to 8 while running), so an access
                                            takes at most 16 core cycles.
Engine and loader on a microphonics macro   The engine reads twice per run. The loader waits one or
                                            two cycles at most.
Read-back and write-back on a state macro   The read-back waits for a cycle in which the engine does
                                            not read and port B does not write the same slot. The
                                            value returned is the state after the last completed
                                            write-back of that slot. Whether a write-back in the same
                                            frame lands before or after is free.
Write into the active coefficient set       Seen by the run in progress or by the next one. Which of
                                            the two is free. A run never mixes two sets.
Write to ``CONTROL.set``                    Taken at the next prefetch start, so the switch lands on
                                            a frame boundary. Which frame is free within two frames
                                            of the write's OKAY.
AHB transfer while the core is in reset     The bridge waits, with no request raised, until the core
                                            has left reset, and then completes the transfer normally.
                                            The next row gives the outcome of a transfer whose
                                            request the bridge raised before it saw the reset. If
                                            the core is still in reset 64 ``hclk`` cycles after the
                                            data phase began, ERROR, and a write has no effect. A
                                            transfer that the limit ends after the core has left
                                            reset may or may not have taken effect.
Core reset while a transfer is pending      The bridge sees the reset two ``hclk`` edges after it
                                            asserts. A transfer whose request it has raised by then
                                            ends with ERROR, starting within 6 ``hclk`` cycles of
                                            the assertion, unless the core answered it before the
                                            assertion. That transfer ends with OKAY by the third
                                            ``hclk`` edge after the assertion. A transfer whose
                                            request is not yet raised waits as in the row above,
                                            and a read then returns the value after the reset.
                                            A write that the reset ends with ERROR may or may not
                                            have taken effect. A register write whose data phase
                                            has lasted three ``hclk`` cycles when the reset asserts
                                            never lands after the reset ends, so the register then
                                            reads its reset value.
``hresetn`` while a transfer is pending     The transfer is abandoned. A write may or may not have
                                            taken effect. The core drops a request that falls before
                                            it has acknowledged, and the bridge's next request waits
                                            until the old acknowledge has fallen.
==========================================  ==========================================================

Resets
------

``rst_core_n`` alone
    The core domain resets: ``run`` = 0, every register to its reset value,
    the frame counter unlocked, outputs low and zero. The drive port ignores
    words. SRAM contents are kept, because the flip-flops that drive the
    macro pins have no reset and cannot change between clock edges. The
    state macros are then cleared to zero while ``run`` is 0. An AHB
    transfer that arrives during the reset waits for its end, as above.
    After the reset ends, software sets
    ``run`` again (the coefficients and tables need no reload), and the
    first cavity 0 word locks the frame. A pulse shorter than a core cycle
    resets the core domain as a long one does.

``hresetn`` alone
    The bridge resets and answers OKAY with ``hreadyout`` high, as the
    protocol requires. The emulation keeps running with its registers and
    memories intact, and its converter outputs continue without a gap.

First access after a reset
    A transfer whose address phase is in the first ``hclk`` cycle after
    ``hresetn`` rises is accepted and completes normally, after up to two
    extra wait states. A transfer whose address phase is in the first
    ``hclk`` cycle after ``rst_core_n`` rises also completes normally, after
    up to five extra wait states while the bridge sees the core leave reset.

``line_sync``
    A rising edge resets the microphonics phase at one run. An edge first
    sampled by the rising edge of ``clk_core`` that starts cycle ``I0 - 4``
    of a run, or by an earlier one, is taken at that run. An edge first
    sampled at ``I0 - 3`` or later is taken at the next run that issues,
    which is the one after a cancelled run. With a run in every frame, ``I0``
    is frame cycle 1, so an edge sampled in frame cycles 2 to 13 is taken at
    the next frame's run and one sampled in frame cycles 14, 15, 0 or 1 at
    the run after it. Edges taken at the same run reset the phase once. While
    ``run`` is 0 no edge is kept, and an edge not yet taken when ``run`` is
    cleared is lost.

    The pin is asynchronous, so an edge that arrives within one core cycle
    of the clock edge that starts ``I0 - 4`` can be sampled by that clock
    edge or by the next, and it can be taken at either run. A pin that
    changes at the falling edge of ``clk_core``, as the testbench drives it,
    has one first sampling edge for each rise and follows the rule exactly.
    A pulse, and the low time between two pulses, must each last at least
    two core cycles, so that the synchronizer samples every level.

Single-engine derivative
------------------------

The single-engine derivative has the core's ports, pin order, register map,
memory windows and AHB behaviour, and the metal revision's function. Its one
engine needs a frame of 32 cycles, so everything that counts cycles of the
frame changes. For the same drive words, register writes and line pulses in
the same frames it gives the same outputs and register read data as the
metal revision. The figures that differ:

===================================  ===========================  ===========================
Item                                 Core (metal revision)        Derivative
===================================  ===========================  ===========================
``clk_core``                         7.326 ns                     7.326 ns
Frame                                16 cycles                    32 cycles
Sample rate                          8.53 MS/s                    4.27 MS/s
Drive words                          cavity ``c`` in frame        cavity ``c`` in frame
                                     cycle ``c``                  cycle ``c``
Output of cavity ``c``, drive word   ``t + 12 + c``               ``t + 14 + 3c``
loaded at edge ``t``
Outputs of a frame                   every second cycle           every fourth cycle
Latency, cavity 5                    17 cycles                    29 cycles
Relock that cancels a run            frame cycles 8 to 15         frame cycles 24 to 31
Line-sync edge taken at a run        first sampled by frame       first sampled by frame
                                     cycle 13 before it           cycle 29 before it
Coefficient access by the loader     frame cycles 5 to 8,         frame cycles 17 to 24,
                                     at most 16 core cycles       at most 32 core cycles
State read-back                      frame cycles 13 to 15 and 0  frame cycles 25 to 31 and 0
``IDENTITY``                         0x5045_0101                  0x5045_0201
===================================  ===========================  ===========================

A write to ``CONTROL.set`` is still taken at a prefetch start, within two
frames of the write's OKAY, and a relock still costs one or two frames. In
the memory windows, engine ``e``, slot ``m`` is the mode ``2e + (m mod 2)``
of cavity ``m / 2`` in both blocks. The derivative stores it in its one
engine's slot ``4 (m / 2) + 2e + (m mod 2)``, which software never sees.
Coefficient slots 12 to 15 of each set are stored and read back as in the
core.

The state window's slot field ``m`` (``haddr[9:2]``) reaches state address
``4 (m / 2) + 2e + (m mod 2)`` modulo 256, so its top bit is dropped, and a
read of slot ``m`` from 128 to 255 returns exactly what a read of slot
``m - 128`` of the same engine and part returns:

=================  ===================================  =======================================
Slot ``m``         State address                        Read returns
=================  ===================================  =======================================
0 to 11            0 to 23                              the live state of the slot
12 to 127          24 to 255                            undefined (never written)
128 to 139         0 to 23, as slot ``m - 128``         the live state of slot ``m - 128``
140 to 255         24 to 255, as slot ``m - 128``       undefined (never written)
=================  ===================================  =======================================

For example, engine 1, part Q, slot 131 (``0x1E0C``) reads state address 7,
the Q part of cavity 1, mode 3, as engine 1, part Q, slot 3 (``0x1C0C``)
does. Such a read waits and meets write-backs as a read of slot ``m - 128``
does (section "Requests that meet on one resource"). A write anywhere in the
state window is answered with ERROR and changes nothing, as in the core.
