.. ====================================================================
.. integration.rst   Notes for chip integration
.. ====================================================================

==============================
Mitchell-FEQ integration notes
==============================

1. Hand-off views
=================

The block is delivered as a hard macro ``feq``. ``make views`` writes the
views below into ``build/views`` from the routed database and fails when a
view is missing or empty, or when the pins of the LEF, the Liberty models
or the netlist differ from the ports of the database.

.. table:: Views

   ===============  ======  =======================================================
   File             Corner  Contents
   ===============  ======  =======================================================
   ``feq.gds``      all     Layout as streamed by the flow
   ``feq.lef``      all     Abstract from ``write_abstract_lef``, signal pins on M4
                            and M5, supply pins on M9, obstructions as written
   ``feq.v``        all     Routed netlist without fill, decap and tap cells
   ``feq.sdc``      all     Mission-mode constraints as timed after routing
   ``feq_SS.spef``  SS      Parasitics extracted with the platform's rules, which
                            are the same at both corners
   ``feq_FF.spef``  FF      Parasitics extracted with the same rules
   ``feq_SS.lib``   SS      Timing model at 0.63 V and 100 C
   ``feq_FF.lib``   FF      Timing model at 0.77 V and 0 C
   ===============  ======  =======================================================

Each Liberty model is written in an OpenROAD session that loads only the
cells of its own corner and reads the SPEF extracted in that session. The
model is built from the hand-off SDC with its ``set_driving_cell`` commands
left out, because ``write_timing_model`` would otherwise add the delay of
the assumed driver to every arc. The hand-off SDC is the flow's
``write_sdc`` output after routing rather than ``constraints/feq_func.sdc``.
Its port delays already name the register clock pin that the committed file
chose at the mean clock arrival once the tree was built, so it can be read
without the sign-off helper that the committed file sources.

2. Clocks and resets
====================

``clk`` and ``pclk`` are asynchronous and need no phase relation. Both resets
may be asserted asynchronously. Each must be held low for at least 40 ns, and
the block synchronizes both edges to its own clock, so the stream ports close
and open on clock edges, three cycles at most after the reset pin changes.
At power-up the stream ports may show valid or ready for those first three
cycles, with no data behind them, so the LDPC decoder should hold
``llr_ready`` low while it is in reset itself.
During scan shift (``scan_en`` and ``test_mode`` high) both clocks run at
10 ns and the reset synchronizers are bypassed.

3. Streams
==========

Every stream port is registered inside the block. The input budgets (400 ps
FFT, 445 ps table, 355 ps LLR, each way, from the mean clock arrival at the
port registers) are given in the SDC and must be met by the chip's routing
to the pins. The MAC must send tables in burst order with counting table
IDs, and the FFT must set ``first`` on the first beat of each burst, so that
the block can come back into step after a reset of ``clk`` alone. The LDPC
decoder sees one ``llr_user[4]`` beat at the end of every symbol and
``llr_last`` at the end of every burst that was not dropped. A burst dropped
in its middle ends without ``llr_last``, and the ``ERROR`` register and
``irq`` report it.

4. Test
=======

Scan has eight chains on ``clk`` and one on ``pclk`` (``scan_in[8]`` to
``scan_out[8]``), stitched by placement. ASAP7 scan flops have only an
inverting output, so each chain inverts once for every flop. The chain
lengths and their inversion are written by the flow with the layout.

5. Power
========

Standard-cell power and the SRAM power of 3 mW a macro assumed for the
static IR drop analysis are estimates, because the SRAM views are typical
only. Power figures are quoted in the README with the run that made them.
