Unit interfaces
===============

The core is split into the units below, one module per file in ``rtl/``. This
page fixes the signals between them and the cycle at which each is valid, so
that the units can be written and tested apart. Cycle names follow the
specification: ``I`` is the cycle in which a slot's state read address is at
the state macro's pins, and ``I0`` is that of the run's first slot.

All units but the AHB bridge run on ``clk_core`` and take the synchronized
core reset ``rst_n`` (active low, asserted asynchronously). The engines, the
mechanical unit and the register file each own a ``clock_gate`` and take
``scan_en`` for it. Wide per-cavity or
per-resonance values are flattened, with item ``n`` at ``[W*n +: W]``.

Memory wrappers
---------------

A request is presented during cycle ``X``. The wrapper registers it at the
macro in flip-flops without reset, so the macro sees it in ``X + 1``, and read
data is on ``rdata`` during ``X + 2``, straight from the macro's pins. The
requester captures it at the end of ``X + 2`` in a register beside the macro.

``sram_1p_256x64`` and ``sram_1p_256x32`` (single port, ``W`` = 64 or 32)

=====================  =====  =====  ================================================
Signal                 Dir    Width  Meaning
=====================  =====  =====  ================================================
``clk``                in     1      ungated core clock
``engine_read``        in     1      engine read request, has priority
``engine_addr``        in     8
``loader_request``     in     1      loader access request
``loader_write``       in     1      1 = write, 0 = read
``loader_addr``        in     8
``loader_wdata``       in     32     one 32-bit word
``loader_upper``       in     1      ``sram_1p_256x64`` only: 1 writes bits 63:32 and
                                     0 bits 31:0 (through the macro's bit mask)
``loader_grant``       out    1      ``loader_request & !engine_read``, same cycle
``rdata``              out    W      read data, cycle ``X + 2``
``loader_rdata``       out    W      the loader's read data, registered beside the
                                     macro at the end of ``X + 2``
=====================  =====  =====  ================================================

``sram_2p_256x32`` (port A reads, port B writes)

=====================  =====  =====  ================================================
Signal                 Dir    Width  Meaning
=====================  =====  =====  ================================================
``clk``                in     1      ungated core clock
``engine_read``        in     1      engine read on port A, has priority
``engine_addr``        in     8
``readback_request``   in     1      AHB read-back on port A
``readback_addr``      in     8
``readback_grant``     out    1      granted when the engine does not read and no write
                                     to the same address is requested in this cycle
``write``              in     1      write on port B
``write_addr``         in     8
``write_data``         in     32
``rdata``              out    32     port A read data, cycle ``X + 2``
``readback_rdata``     out    32     the read-back data, registered beside the macro
                                     at the end of ``X + 2``
=====================  =====  =====  ================================================

The two-port wrapper asserts in simulation when a read and a write of one
address reach the macro in one cycle, and returns X for that read. The
single-port wrappers assert when both requesters reach the macro in one
cycle, which the grant prevents.

``clock_gate``: ``clk``, ``enable``, ``scan_en`` in, ``gated_clk`` out, around
``sg13g2_slgcp_1``.

``sync_cell #(RESET_VALUE)``: ``clk``, ``rst_n``, ``d`` in, ``q`` out, two
flip-flops.

``reset_sync``: ``clk``, ``rst_n`` (raw, asynchronous), ``test_mode`` in,
``rst_n_out`` out. Two flip-flops assert asynchronously and release on the
clock. ``test_mode`` passes the raw reset through.

Drive staging
-------------

``drive_staging`` holds the drive port register, the frame counter and lock,
and the six-word drive buffer, and it schedules the runs.

=====================  =====  =====  ================================================
Signal                 Dir    Width  Meaning
=====================  =====  =====  ================================================
``cv_drive_*``         in            the drive ports, registered here
``run``                in     1      ``CONTROL.run``
``run_start``          out    1      pulse in cycle ``I0 - 10`` (frame cycle 7) of a
                                     scheduled run
``run_cancel``         out    1      high during a relock cycle in frame cycles 8 to 15,
                                     so between ``I0 - 9`` and ``I0 - 2``. It cancels
                                     the scheduled run, which then never issues
``issue_start``        out    1      pulse in cycle ``I0`` of a run that issues
``drive_iq``           out    32     drive word of the slot issued in cycle ``I``,
                                     valid during ``I + 1``, zero if missing
``locked``             out    1      frame counter locked
``relock``             out    1      pulse on each phase change after the first lock
=====================  =====  =====  ================================================

Mode engine
-----------

``mode_engine #(ENGINE)`` (0 or 1) sequences its 12 slots from ``run_start``,
reads coefficients and states, and gives the pair sums of each cavity.

=====================  =====  =====  ================================================
Signal                 Dir    Width  Meaning
=====================  =====  =====  ================================================
``run``                in     1      ``CONTROL.run``; 0 makes every write-back zero
``set_select``         in     4      ``CONTROL.set``, latched at the prefetch start
``run_start``          in     1      from drive staging
``run_cancel``         in     1      from drive staging
``detune``             in     144    ``T(c)`` at ``[24c +: 24]``
``drive_iq``           in     32     from drive staging
``coef_read``          out    1      to both coefficient wrappers of the engine
``coef_addr``          out    8      ``{set, slot}``
``coef_a_rdata``       in     64     word A
``coef_b_rdata``       in     64     word B
``state_read``         out    1      to both state wrappers of the engine
``state_read_addr``    out    8
``state_i_rdata``      in     32
``state_q_rdata``      in     32
``state_write``        out    1
``state_write_addr``   out    8
``state_i_wdata``      out    32
``state_q_wdata``      out    32
``pair_valid``         out    1      during ``I + 8`` of the cavity's second slot
``pair_cavity``        out    3
``pair_probe_re``      out    35     ``p * t_re`` summed over the engine's two modes
``pair_probe_im``      out    35
``pair_refl_re``       out    35
``pair_refl_im``       out    35
``pi_valid``           out    1      during ``I + 4`` of an even slot (mode 0 in
                                     engine 0), with the write-back request
``pi_cavity``          out    3
``pi_re``              out    16     ``s'_re[31:16]`` of the new state
``pi_im``              out    16     ``s'_im[31:16]``
=====================  =====  =====  ================================================

A slot stays live from its coefficient read only while ``run`` stays 1: it
writes its computed state at ``I + 5`` and gives ``pair_valid`` at ``I + 8``
only if ``run`` was 1 in every cycle since. Each fall of ``run``, and the
reset, starts a walk of slots 0 to 11 on port B writing zero, in the cycles
with no run in progress. The walk goes on in every such cycle while ``run`` is
0, and after ``run`` rises until it has written all 12 slots or a run starts.

Output combiner
---------------

``output_combiner`` adds the two engines' pair sums, rounds and saturates
them, and loads the output port registers at ``I + 10``. Its inputs are
``run`` and both engines' ``pair_*`` signals, and its outputs are the
``cv_out_*`` ports. ``cv_out_valid`` stays low while ``run`` is 0.

Mechanical detuning
-------------------

=====================  =====  =====  ================================================
Signal                 Dir    Width  Meaning
=====================  =====  =====  ================================================
``run``                in     1      0 holds every state at zero
``issue_start``        in     1      from drive staging
``line_sync``          in     1      raw port, synchronized here
``pi_valid``, ...      in            engine 0's pi-mode tap
``line_step``          in     32
``micro_gain``         in     96     ``G(c)`` at ``[16c +: 16]``
``res_decay``          in     216    ``alpha`` of resonance ``n`` at ``[18n +: 18]``
``res_rotate``         in     216    ``omega``
``res_gain``           in     192    ``g`` at ``[16n +: 16]``
``micro_read``         out    1      to all three microphonics wrappers
``micro_addr``         out    8
``micro_rdata``        in     96     macro ``m`` at ``[32m +: 32]``
``detune``             out    144    ``T(c)``
=====================  =====  =====  ================================================

Register file, loader and bridge
--------------------------------

``ahb_bridge`` is the AHB-Lite slave on ``hclk``. It decodes the map of the
interface description, answers errors itself, and passes each valid
transfer across the four-phase handshake. ``coefficient_loader`` is the
core side of the handshake. It performs register accesses through
``register_file`` and memory accesses through the wrappers' loader and
read-back ports. ``register_file`` holds the registers and drives ``run``,
``set_select``, ``line_step``, ``micro_gain`` and the resonance
coefficients.
