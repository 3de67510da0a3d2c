.. ====================================================================
.. interface.rst   Mitchell-FEQ ports, registers and transfers
.. ====================================================================

================================
Mitchell-FEQ interface
================================

1. Ports
========

Every stream input is sampled, and every output driven, by a register at the
pin. The APB inputs are decoded directly into the registered APB outputs,
which the 5 ns budget allows. The streams are AXI4-Stream: a beat transfers on a rising ``clk`` edge where
valid and ready are both high, and a source holds its beat until it
transfers.

.. table:: Ports

   ================  =====  ======  =====  ===========================================================
   Port              Dir    Width   Clock  Function
   ================  =====  ======  =====  ===========================================================
   ``clk``           in     1              Datapath clock, 1.125 GHz
   ``rst_n``         in     1              Datapath reset, active low, asynchronous
   ``pclk``          in     1              APB clock, 100 MHz
   ``presetn``       in     1              APB reset, active low, asynchronous
   ``fft_tvalid``    in     1       clk    FFT beat valid
   ``fft_tready``    out    1       clk    FFT beat accepted
   ``fft_tdata``     in     48      clk    Two subcarriers, section 3.2 of the specification
   ``fft_tlast``     in     1       clk    Beat 511 of a symbol
   ``fft_tuser``     in     10      clk    Burst tag, table 2
   ``tbl_tvalid``    in     1       clk    Table word valid
   ``tbl_tready``    out    1       clk    Table word accepted
   ``tbl_tdata``     in     64      clk    Two table entries
   ``tbl_tlast``     in     1       clk    Word 511 of a table
   ``tbl_tuser``     in     9       clk    Table tag, table 3
   ``llr_valid``     out    1       clk    LLR beat valid
   ``llr_ready``     in     1       clk    LLR beat accepted by the decoder
   ``llr_data``      out    100     clk    20 LLRs of 5 bits, LLR j in bits 5j+4:5j
   ``llr_last``      out    1       clk    Last beat of a burst
   ``llr_user``      out    5       clk    Bits 3:0 terminal, bit 4 last beat of a symbol
   ``paddr``         in     12      pclk   APB byte address
   ``psel``          in     1       pclk   APB select
   ``penable``       in     1       pclk   APB access phase
   ``pwrite``        in     1       pclk   APB write
   ``pwdata``        in     32      pclk   APB write data
   ``prdata``        out    32      pclk   APB read data
   ``pready``        out    1       pclk   APB transfer done
   ``pslverr``       out    1       pclk   APB error
   ``irq``           out    1       pclk   Interrupt, high while an enabled error bit is set
   ``scan_en``       in     1              Scan shift enable, 0 in mission mode
   ``test_mode``     in     1              Test mode, 0 in mission mode
   ``scan_in``       in     9              Scan chain inputs, chains 0 to 7 on clk, 8 on pclk
   ``scan_out``      out    9              Scan chain outputs
   ================  =====  ======  =====  ===========================================================

2. FFT input
============

The burst tag in ``fft_tuser`` has these fields.

.. table:: fft_tuser

   ======  ============  ================================================================
   Bits    Field         Meaning
   ======  ============  ================================================================
   3:0     terminal      The burst's terminal, read at its first beat
   4       last_symbol   Read with ``fft_tlast``: this symbol is the burst's last
   5       first         The first beat of a burst, and only that beat
   9:6     table_id      The ID of the burst's table, read at its first beat
   ======  ============  ================================================================

The input accepts one beat a cycle within a burst. ``fft_tready`` is low
while burst control waits for a table (rule 4 of section 4.3 of the
specification), while the table macro that the next beat reads is not ready,
while the symbol buffer macro that the next beat writes is still being read,
for at most 4 cycles between bursts, and for at most one cycle for each beat
with ``first`` set inside a burst, within the 4 beats that follow it.

3. Table stream
===============

.. table:: tbl_tuser

   ======  ============  ================================================================
   Bits    Field         Meaning
   ======  ============  ================================================================
   3:0     terminal      The table's terminal, the same on every word
   7:4     table_id      The table's ID, the same on every word
   8       first         Word 0 of a table, and only that word
   ======  ============  ================================================================

``tbl_tready`` is low while the shadow bank holds a complete table that no
burst has taken. It rises again at most 3 cycles after burst control takes
the first beat of the burst that takes or discards that table. While the
input carries whole bursts, each ending with its last symbol and without a
framing fault, that is at most 4 cycles after that beat is accepted, and 3
cycles when ``fft_tready`` was high and no beat was accepted in the cycle
before it. From the second cycle after a shadow table's 511th word is
accepted until its last word is accepted, it is also low in every cycle that
follows one in which it was high, so the last word waits at most one cycle.
It can be low in the 7 cycles after a word that makes a table malformed, and
for 3 cycles after a shadow table's word 511 that lacks ``tbl_tlast``.

4. LLR output
=============

``llr_valid`` and a beat are held until ``llr_ready`` is high. The output
sends the beats of every symbol that was not dropped, in order. Each symbol
ends with a beat that has ``llr_user[4]`` set, and the burst's last symbol
ends with a beat that also has ``llr_last`` set. ``llr_user[3:0]`` carries
the terminal of the burst on every beat.

5. APB registers
================

The slave decodes ``paddr[11:2]``. Registers in the ``pclk`` domain answer
with no wait state. Core registers are in the ``clk`` domain and answer with
at most 8 wait states. While ``rst_n`` is low, as seen in the ``pclk`` domain,
an access to a core register completes at once with ``pslverr`` and has no
effect. An access to an unmapped address completes with ``pslverr``. Writes to
read-only registers are ignored and end without ``pslverr``. An access in the
cycles after ``rst_n`` rises ends with ``pslverr`` until the release has
reached ``pclk`` (at most 4 ``pclk`` cycles). ``irq`` and the APB outputs take
their reset values at most 4 ``pclk`` cycles after ``presetn`` falls. An
access that begins in the 3 ``pclk`` cycles after ``presetn`` rises is held
with ``pready`` low until the slave leaves reset, and then ends as any other
access. ``paddr[1:0]`` is ignored and unused register bits read as 0.

.. table:: Register map

   =======  ==============  ======  ======  ============  ==============================================
   Offset   Name            Access  Domain  Reset         Fields
   =======  ==============  ======  ======  ============  ==============================================
   0x000    ``ID``          RO      pclk    0x46455131    Block identifier
   0x004    ``CONTROL``     RW      clk     0x00000400    15:0 TABLE_WAIT, cycles that a burst waits for
                                                          its table
   0x008    ``STATUS``      RO      clk     0x00000000    3:0 active terminal, 7:4 active table ID,
                                                          8 active valid, 12:9 shadow terminal,
                                                          16:13 shadow table ID, 18:17 shadow state
                                                          (0 empty, 1 loading, 2 complete)
   0x00C    ``BURSTS``      RO      clk     0x00000000    31:0 bursts not dropped, counted when the input
                                                          takes their last beat
   0x010    ``DROPS``       RO      clk     0x00000000    15:0 bursts dropped, whole or in part
   0x014    ``ERROR``       RW1C    pclk    0x00000000    0 burst_dropped, 1 table_malformed,
                                                          2 table_discarded, 3 framing
   0x018    ``IRQ_ENABLE``  RW      pclk    0x0000000F    3:0 one enable for each ``ERROR`` bit
   0x01C    ``PHASE``       RO      clk     0x00000000    11:0 phase of the last solved symbol,
                                                          31:12 its slope, saturated to 20 bits
   =======  ==============  ======  ======  ============  ==============================================

Counters wrap. ``irq`` is ``|(ERROR & IRQ_ENABLE)``. The terminal and ID of
an empty shadow bank or an invalid active bank are not defined.

``DROPS``, ``BURSTS`` and ``STATUS`` change at most 2 ``clk`` cycles after
burst control or the loader takes the beat or word that causes the change,
and ``PHASE`` 37 cycles after burst control takes the last beat of the
symbol. The ``ERROR`` bit of an event is set at most 5 ``pclk`` cycles after
that, or 9 when another event of its kind came in the 9 cycles before.
Output backpressure delays burst control, so with the output stalled and the
symbol buffer full a framing error can wait until the output moves.

6. Requests that meet
=====================

The outcome of each case where two requests meet on one resource is given
below.

.. table:: Meeting requests

   ===================================================  ==============================================
   Case                                                 Outcome
   ===================================================  ==============================================
   A burst flips onto a table still loading             The input stalls only on a macro that is not
                                                        ready. Loading goes on into the now active bank
   A burst whose ID and terminal match neither bank     Section 4.3 rules 3 and 4: dropped if the
                                                        shadow is newer, else wait for the next table
   A table with the burst's ID but another terminal     Discarded, and the burst is dropped
   The writer reaches a macro that the reader holds     The writer, and so ``fft_tready``, waits
   The reader reaches a macro that the writer holds     Cannot happen: a symbol is read after it is
                                                        written and solved
   An event sets an ``ERROR`` bit in the cycle that a   The bit stays set
   write of 1 clears it
   ``CONTROL`` written while a burst waits for a table  The new TABLE_WAIT applies from the next wait
   Core register access while ``rst_n`` is low          ``pslverr`` at once, no effect, no late write
   Core register access when ``rst_n`` falls during it  ``pslverr`` if the reset reaches ``pclk`` no later
                                                        than the acknowledge, else a normal end; either way
                                                        ``CONTROL`` is reset, and no write lands after it
   ``rst_n`` alone during a burst                       Beats in flight are lost; the input and the
                                                        loader wait for the next ``first`` flag
   ``presetn`` alone during traffic                     The datapath runs on; events while ``presetn``
                                                        is low are lost, none is invented
   Both resets together                                 Each side as above, from the later release
   ===================================================  ==============================================

The minimum reset lengths are in section 6 of the specification: 40 ns for
each reset, alone or together.
