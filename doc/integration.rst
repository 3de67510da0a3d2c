.. ====================================================================
.. integration.rst   Notes for chip integration
.. ====================================================================

==============================
Mitchell-FEQ integration notes
==============================

1. Hand-off views
=================

The block is delivered as a hard macro ``feq``. The views below are built
by ``make`` from the routed database.

.. table:: Views

   ===========  ===============================================  ==========
   View         Use                                              State
   ===========  ===============================================  ==========
   GDS          Layout, ASAP7 layer map of the flow              open
   LEF          Abstract with pins on M4 to M7 and M9 supplies   open
   Liberty      Timing models at SS and FF, one per corner       open
   Netlist      Final Verilog netlist                            open
   SPEF         Parasitics at each corner                        open
   SDC          ``constraints/feq_func.sdc``, ``feq_shift.sdc``  available
   ===========  ===============================================  ==========

2. Clocks and resets
====================

``clk`` and ``pclk`` are asynchronous and need no phase relation. Both resets
may be asserted asynchronously. Each must be held low for at least 40 ns, and
the block synchronizes both edges to its own clock, so the stream ports close
and open on clock edges, three cycles at most after the reset pin changes.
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
