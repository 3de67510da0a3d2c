.. ====================================================================
.. specification.rst   Mitchell-FEQ block specification
.. ====================================================================

==========================================
Mitchell-FEQ equalizer and soft demapper
==========================================

1. Design
=========

Mitchell-FEQ equalizes and demaps the upstream bursts of a coax head-end
receiver that serves sixteen terminals in turn. A burst holds one or more
OFDM symbols of 1,024 subcarriers from one terminal. The block applies that
terminal's one-tap equalizer, removes the common phase and the phase slope
that the pilots show, and sends 5-bit max-log LLRs to the LDPC decoder.

The block is one flat ASAP7 hard macro named ``feq``. It runs the datapath
on ``clk`` at 1.125 GHz (889 ps) at SS, 0.63 V, 100 C, and the APB register
slave on ``pclk`` at 100 MHz. The input carries two subcarriers a cycle, so
the datapath has two lanes. Lane 0 takes the even subcarrier (2w) and lane 1
the odd one (2w+1) of input beat w. A symbol takes 512 input beats.

The ports, registers and transfer rules are given in ``interface.rst``. This
document defines the function exactly, so that the reference model in
``model/`` and the RTL give the same bits.

2. Units
========

The units are listed in data-flow order.

.. table:: Units

   ============================  ==============================================================
   Unit                          Function
   ============================  ==============================================================
   Input port                    Registers the FFT beat, checks the framing (section 4.1)
   Table loader                  Writes a table into the shadow bank, checks it, derives the
                                 pilot constants (section 4.2)
   Burst control                 Chooses the table of each burst, flips banks, drops bursts,
                                 drives the unit clock gates (section 4.3)
   Equalizer lane (x2)           One-tap complex multiply (section 5.2)
   Pilot estimator               Common phase and slope per symbol (section 5.3)
   Symbol buffer                 Holds equalized subcarriers until their symbol's phase is
                                 known, ping-pong over four macros (section 4.4)
   Rotator lane (x2)             Phase accumulator, quarter-wave table, rotate (section 5.4)
   Demapper lane (x2)            Gray rectangular QAM, max-log LLRs (section 5.5)
   LLR packer                    Packs 20 LLRs a beat, flushes at every symbol end (section 5.6)
   APB slave and crossings       Registers and status between ``pclk`` and ``clk``
   ============================  ==============================================================

The sine and cosine table has ``SINCOS_ENTRIES`` entries a quarter wave (a
power of two from 128 to 1,024). It is the only sizing parameter, and it is
set to 128. The first synthesis gave 72,065 cells at 128, 72,600 at 256 and
75,176 at 1,024 entries (``runs/``), so no table size reaches the planned
50,000 cells. The smallest table comes nearest, and the planned size of the
block is corrected to about 72,000 cells. The demapper lanes (about 9,000
cells each against 4,500 planned) and the LLR output queue (5,600) carry
most of the difference.

3. Data formats
===============

3.1 Numbers and operators
-------------------------

All samples are two's complement integers. The following operators are used
throughout.

.. table:: Operators

   ===================  ==================================================================
   Operator             Definition
   ===================  ==================================================================
   rnd(x, s)            sign(x) * floor((abs(x) + 2^(s-1)) / 2^s), rounding to nearest
                        with ties away from zero
   sat(x, n)            x clamped to [-(2^(n-1) - 1), 2^(n-1) - 1], symmetric
   wrap(x, n)           x modulo 2^n, in [0, 2^n - 1]
   swrap(x, n)          x modulo 2^n, in [-2^(n-1), 2^(n-1) - 1]
   a >>> i              arithmetic shift right (floor division by 2^i)
   ===================  ==================================================================

Saturation is symmetric everywhere, so -2048 never leaves a 12-bit stage and
-16 never appears as an LLR. The input may carry -2048.

3.2 FFT beat and table word
---------------------------

An FFT beat holds two subcarriers, each 24 bits as {Q[11:0], I[11:0]}. Lane 0
is in ``fft_tdata[23:0]`` and lane 1 in ``fft_tdata[47:24]``.

A table is 512 words. Word w holds subcarrier 2w in bits 31:0 and 2w+1 in
bits 63:32. Each 32-bit entry is laid out as follows.

.. table:: Table entry

   ========  ===========  ==========================================================
   Bits      Field        Meaning
   ========  ===========  ==========================================================
   11:0      coef_i       Real part of the coefficient, value coef_i / 1024
   23:12     coef_q       Imaginary part of the coefficient, value coef_q / 1024
   27:24     load         0 unused, 1 to 10 bits of the constellation, 15 pilot;
                          11 to 14 are reserved and treated as unused
   31:28     scale        LLR scale, the gain is scale + 1
   ========  ===========  ==========================================================

A data subcarrier has a load of 1 to 10. A pilot is sent as a known positive
real value, so after equalization its angle is the phase error.

3.3 Symbol buffer word
----------------------

The symbol buffer stores the table layout with the equalized I and Q in place
of the coefficient: {scale, load, eq_q, eq_i} for each of the two subcarriers
of a beat.

4. Control
==========

4.1 Input framing
-----------------

A symbol is exactly 512 beats. ``fft_tuser`` carries the burst's terminal, its
table ID and two flags (``interface.rst``, section 2). The first beat of a
burst has ``first`` set, and only it. The burst's terminal and table ID are
taken from that beat. ``fft_tlast`` marks beat 511 of every symbol, and the
beat that carries ``fft_tlast`` also carries ``last_symbol`` when the symbol
is the burst's last.

The input is in one of three states: waiting for a first beat, in a burst, or
dropping a burst. After reset, and after any framing error, beats are
accepted and discarded until a beat with ``first`` set arrives. A framing
error is any of the following. It raises the event ``framing``.

* A beat with ``first`` set inside a burst. The burst in progress is dropped
  from its current symbol on, and the beat starts a new burst.
* ``fft_tlast`` on a beat other than 511, or missing on beat 511. The burst is
  dropped from its current symbol on, and the input waits for ``first``.

When a burst is dropped from a symbol on, the symbols before it are output
normally, the symbol in progress and every later symbol of the burst give no
LLRs, and the burst gives no ``llr_last`` beat.

Framing is also checked in a burst that is dropped as a whole. A dropped
burst raises ``burst_dropped`` and counts in ``DROPS`` once.

4.2 Table loader
----------------

A table arrives on the table stream as 512 words. Every word carries the
table's terminal and table ID, the first word has ``first`` set and word 511
has ``tbl_tlast`` set. A table is well formed when it has exactly these 512
words with ``first`` on word 0 only and ``tbl_tlast`` on word 511 only.

The loader writes a table into the shadow bank, word w of the lower half
(w < 256) to the bank's lower macro and word w of the upper half to its
upper macro. It accepts one word a cycle, except as interface section 3
states.

A word without ``first`` while no table is being loaded is discarded. This
is how the loader comes back into step after a reset. A malformed table
(``first`` before word 511 was reached, ``tbl_tlast`` early or missing) is
discarded and raises the event ``table_malformed``. A word with ``first``
that ends a malformed table starts the next table.

Each table macro has a ready flag, set when its 256th word has been written
and cleared when a new table starts in its bank. A table counts as complete
at its last write.

The loader derives the pilot constants of each table while it loads, from
the entries with load 15. Let n_lo and n_hi be the numbers of pilots below
subcarrier 512 and from 512 on, n = n_lo + n_hi, and P_lo and P_hi the sums
of their subcarrier indices. When both n_lo and n_hi are nonzero the
constants are as follows, and otherwise F, R and C are zero.

.. table:: Pilot constants

   ========  ================================================================  ======  ==============================
   Name      Definition                                                        Bits    Meaning
   ========  ================================================================  ======  ==============================
   F         floor((4096 * n_hi + floor(n / 2)) / n)                           13      n_hi / n in 1/4096
   R         floor((2^20 * n_lo * n_hi + floor(den / 2)) / den),               21      1 / (c_hi - c_lo) in 2^-20
             den = n_lo * P_hi - n_hi * P_lo
   C         floor((16 * (P_lo + P_hi) + floor(n / 2)) / n)                    14      pilot centroid in 1/16
                                                                                       subcarrier
   ========  ================================================================  ======  ==============================

The constants are stored with their bank and are ready at most 160 cycles
after the table's last word. Every symbol carries the bank that equalized it,
so the estimator never reads the constants of a later table.

4.3 Burst control and bank selection
------------------------------------

The two table banks alternate as active and shadow. Tables carry a 4-bit
table ID that the MAC counts up modulo 16, and every burst names the ID of
its table. Tables arrive in burst order. A table ID K' is older than the
burst's ID K when wrap(K - K', 4) is 1 to 7, and newer when it is 8 to 15.

At the first beat of a burst with terminal T and table ID K, burst control
decides as follows. A table matches when its ID is K and its terminal is T.

1. The shadow bank holds a table with ID K, complete or still loading. If it
   matches, the banks flip and the burst uses it. If its terminal is not T,
   the table is discarded (event ``table_discarded``) and the burst is
   dropped (event ``burst_dropped``).
2. Otherwise, the active bank's table matches. The burst uses it again and
   the shadow bank is left as it is.
3. Otherwise, the shadow bank holds a newer table. The burst is dropped (its
   table is missing) and the shadow table is kept for a later burst.
4. Otherwise the shadow bank is empty or holds an older table. An older table
   is discarded (event ``table_discarded``). The input takes up to 3 beats
   after the first, keeps them, and then waits with ``fft_tready`` low for
   the first word of the next table, for at most ``CONTROL.TABLE_WAIT``
   cycles. The wait is counted from the cycle in which the first beat is
   accepted, later by any beats queued before it. A table whose first word
   is accepted within that many cycles is judged by rules 1 and 3 again, an
   older one being discarded and the wait going on, and a later one is not.
   When the wait runs out the burst is dropped.

A burst that is dropped as a whole has its beats accepted and gives no LLRs.

A burst may flip onto a table that is still loading. The input then stalls
only while the macro that the next beat reads is not ready, and takes that
beat at most 4 cycles after the table word that makes the macro ready is
accepted, so a burst can start as soon as the first 256 words of its table
are in. A wait that ends with the burst dropped lets the input move at most
5 cycles after the first word of the table that ends it. If that table
turns out malformed, the burst is dropped from its current symbol on, and
the active bank then holds no table.

The MAC must keep the IDs of the active table, the shadow table and the next
table in the stream distinct, which the counting IDs do. A malformed table is
an error of the MAC. When bursts meet one while it is still loading, whether
they are dropped and which events are raised depends on the timing. Both
streams keep moving in every case, and the next well-formed table that is in
time is used normally.

Between bursts whose tables are in time, the input accepts the first beat of
the next burst after at most 4 idle cycles.

4.4 Symbol buffer
-----------------

The symbol buffer is four macros. S0 and S1 form half A, S2 and S3 half B.
Symbols are written alternately into half A and half B, words 0 to 255 of a
symbol into the half's first macro and 256 to 511 into its second. The reader
reads a symbol once its phase is known, one word a cycle while the output
accepts.

Ownership is kept per macro. The writer starts a macro only when the reader
has finished the symbol that last used it, and the reader starts a macro
only when the writer has finished it. The writer waiting on a macro is how
output backpressure reaches ``fft_tready``. A macro is never read and
written in the same cycle.

A symbol that is dropped in progress is abandoned: the writer returns to the
start of the half and the symbol is never read.

5. Arithmetic
=============

5.1 Pipeline and latency
------------------------

Every port is registered at its pin. Every SRAM output is registered next to
the macro. The latency from a symbol's last accepted input beat to the
transfer of the beat that holds its last LLR is at most 600 cycles with
``llr_ready`` held high. The plan is as follows.

.. table:: Latency budget

   ==========================================================  ======
   Step                                                        Cycles
   ==========================================================  ======
   Input register, table read, equalizer, write, pilot sums    8
   Estimator solve after the last beat                         32
   Symbol buffer read through rotator, demapper and packer     13
   Readout of 512 words, one a cycle                           511
   Total (limit 600)                                           564
   ==========================================================  ======

Within a burst the input takes one symbol every 512 cycles.

5.2 Equalizer
-------------

For input I, Q and coefficient ci, cq of the subcarrier's table entry:

* eq_i = sat(rnd(I * ci - Q * cq, 10), 12)
* eq_q = sat(rnd(I * cq + Q * ci, 10), 12)

The products are exact, and the equalizer works at full precision for every
load. An unused subcarrier (load 0, 11 to 14) has its operands held at zero,
so its symbol buffer entry has eq_i = eq_q = 0.

5.3 Pilot estimator
-------------------

For each symbol the estimator sums the equalized pilots of the lower half
(k < 512) into S_lo = (X_lo, Y_lo) and of the upper half into S_hi. The sums
are exact. It then takes the angle of each sum by the CORDIC vectoring below,
in units of 1/65536 of a turn.

The angle vec(x, y) is computed as follows. The sums are first normalized,
so that small sums keep their precision through the shifts, and the angle is
kept with four extra bits until the end.

1. If x = 0 and y = 0, the angle is 0.
2. Let e be the largest integer with abs(x) * 2^e < 2^21 and
   abs(y) * 2^e < 2^21. Then x = x * 2^e and y = y * 2^e.
3. If x < 0, then x and y are negated and a = 2^19. Otherwise a = 0.
4. For i = 0 to 15: if y >= 0, then (x, y, a) becomes
   (x + (y >>> i), y - (x >>> i), a + A[i]), else
   (x - (y >>> i), y + (x >>> i), a - A[i]).
5. The angle is wrap(floor((a + 8) / 16), 16).

A[i] = floor(2^20 * atan(2^-i) / (2 pi) + 0.5), in 2^-20 turn. The values
are 131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81,
41, 20, 10, 5. The error is below 1.1 LSB of the 16-bit angle. The registers
need 24 bits, because the gain of the iterations is 1.647.

With theta_lo = vec(S_lo) and theta_hi = vec(S_hi), and the constants of the
symbol's bank, the common phase phi (1/65536 turn, at the pilot centroid) and
the slope s (2^-20 turn a subcarrier) are:

.. table:: Estimator results

   ===========================  =====================================================  ==========
   Pilots                       phi                                                    s
   ===========================  =====================================================  ==========
   In both halves               wrap(theta_lo + rnd(F * delta, 12), 16),               sat(rnd(delta * R, 16), 24)
                                with delta = swrap(theta_hi - theta_lo, 16)
   Lower half only              theta_lo                                               0
   Upper half only              theta_hi                                               0
   None                         0                                                      0
   ===========================  =====================================================  ==========

Taking the angle of the total instead is biased when the pilots are not
symmetric about their centroid. With all pilots in one half the common phase
is still measured.

The phase of subcarrier k, in 2^-20 turn, is then

* A0 = wrap(16 * phi - rnd(s * C, 4), 20)
* p20(k) = wrap(A0 + k * s, 20)
* p12(k) = wrap(floor((p20(k) + 128) / 256), 12)

The reported phase of the symbol is wrap(floor((phi + 8) / 16), 12), at 4,096
to a turn (register ``PHASE``).

5.4 Rotator
-----------

With N = ``SINCOS_ENTRIES`` and b = log2(4N), the table index of subcarrier
k is p = p12(k) >>> (12 - b), and p represents the angle 2 pi (p + 0.5) /
(4N). The table holds one quarter wave of N magnitudes:

* ROM[j] = floor(2047 * sin(2 pi (j + 0.5) / (4N)) + 0.5), for j = 0 to N-1.

With q = p >>> log2(N) and i = p mod N:

.. table:: Quarter-wave indexing

   ===  ===============  ===============
   q    sin              cos
   ===  ===============  ===============
   0    ROM[i]           ROM[N-1-i]
   1    ROM[N-1-i]       -ROM[i]
   2    -ROM[i]          -ROM[N-1-i]
   3    -ROM[N-1-i]      ROM[i]
   ===  ===============  ===============

The rotator removes the phase:

* I' = sat(rnd(eq_i * cos + eq_q * sin, 11), 12)
* Q' = sat(rnd(eq_q * cos - eq_i * sin, 11), 12)

For a data subcarrier with a load of 1 to 4 the rotator works at reduced
precision. The low four bits of eq_i, eq_q and of both table magnitudes are
cleared (x AND NOT 15, on the two's complement value for the samples and on
the magnitude for the table) before the products. The equalizer, the
estimator and the pilots keep full precision, because the precision is cut
only after equalization, where the amplitude is known. Pilots and unused
subcarriers give no LLRs, so their rotator output is not defined.

5.5 Demapper
------------

A subcarrier with load b carries m_I = ceil(b / 2) bits on the I axis and
m_Q = floor(b / 2) on the Q axis, so an odd load puts its extra bit on I.
Each axis with m bits is a Gray-coded PAM of M = 2^m levels, level t
(t = 0 to M-1) at L(t) = (2t + 1) * 2^(10-m) - 1024, with label
g(t) = t XOR (t >>> 1). BPSK uses the I axis alone with m = 1. The outer
levels lie near +-1024, half the sample range, so that the corner of a
1024-QAM constellation (magnitude 1,403) is not clipped by the equalizer's
12-bit saturation at any residual phase. The MAC scales the coefficients to
this level.

For the axis value y (I' or Q') the nearest level is
t* = min(M - 1, max(0, (y + 1024) >>> (11 - m))). For each bit j of the
label, from j = m-1 (the MSB) down to 0:

1. u = t* + 2^j and B = u with its low j+1 bits cleared. The run of levels
   that shares bit j of g(t*) ends at t_lo = B - 2^j - 1 below and at
   t_hi = B + 2^j above, the nearest levels of the other bit value.
2. Of t_lo (if t_lo >= 0) and t_hi (if t_hi <= M-1), t' is the only one, or
   t_lo when 2y < L(t_lo) + L(t_hi), else t_hi.
3. D = (y - L(t'))^2 - (y - L(t*))^2, which is never negative.
4. LLR = +V when bit j of g(t*) is 0 and -V when it is 1, with
   V = min(15, floor((D * (scale + 1) + 2^(21-2m)) / 2^(22-2m))).

A positive LLR favours bit 0. A received point on a level gives an LLR of
magnitude scale + 1 on its least protected bit.

5.6 LLR order and packing
-------------------------

The LLRs of a subcarrier are sent I bits first, MSB to LSB, then Q bits MSB to
LSB. Subcarriers are sent in ascending order, so within an input beat lane 0
comes before lane 1. Pilots and unused subcarriers give no LLRs.

LLR j of an output beat is in ``llr_data[5j+4:5j]``, with j = 0 first. The
packer fills each beat with 20 LLRs in order. At the end of every symbol it
sends the part-full beat with zeros in its unused slots, and that beat has
``llr_user[4]`` set. A symbol whose LLR count is a multiple of 20 sets
``llr_user[4]`` on its last full beat, and a symbol with no LLRs sends one
beat of zeros with ``llr_user[4]`` set. ``llr_last`` is set on the
symbol-end beat of the burst's last symbol.

A symbol has at most 1,024 x 10 = 10,240 LLRs, which fill 512 beats exactly,
so a symbol never needs more than 512 output beats and the flush never makes
the output fall behind the input.

6. Clocks, resets and modes
===========================

.. table:: Clocks

   =========  ===========  =========  =========
   Clock      Source port  func       shift
   =========  ===========  =========  =========
   ``clk``    ``clk``      889 ps     10 ns
   ``pclk``   ``pclk``     10 ns      10 ns
   =========  ===========  =========  =========

The two clocks are asynchronous. Configuration and status cross by a request
and acknowledge handshake that holds the data. Each kind of error event
crosses as a toggle through a two-flop synchronizer, and ``pclk`` returns the
toggle that it has taken through another. A toggle flips again only once its
return matches, and events of that kind meanwhile are held as pending.

Each domain has its own reset input, ``rst_n`` for ``clk`` and ``presetn`` for
``pclk``. Both edges of each reset are synchronized to its clock by three
flip-flops, so every register, clock gate and port sees the reset on a clock
edge. The synchronized reset is a synchronous reset for the registers, forces
every clock gate open, and closes ``fft_tready``, ``tbl_tready`` and
``llr_valid`` in the same cycle. The ports close three ``clk`` cycles at most
after ``rst_n`` falls and open again three cycles at most after it rises. At
power-up the three cycles count from the first edge of ``clk`` with
``rst_n`` low. Until then the stream ports show the start values of their
registers, so a beat in those cycles carries no data, and the neighbours
must ignore it or hold their own ready or valid low in reset.
While ``rst_n`` is low no beat is accepted or sent, and an APB access to a core
register completes with ``pslverr``. In test mode the reset synchronizers are
bypassed, so ``rst_n`` resets the ``clk`` domain directly and the stream ports
close in the cycle in which it falls.

A reset of ``clk`` alone loses every table, symbol and LLR in flight and
returns ``CONTROL`` to its default. The FFT and the MAC keep their streams,
and the input and the loader come back into step at the next ``first`` flag.
A reset of ``pclk`` alone clears the APB-side registers and leaves the
datapath running with its configuration.

.. table:: Minimum reset lengths

   ===========  ===========  ===============================================
   Reset        Minimum      Reason
   ===========  ===========  ===============================================
   ``rst_n``    40 ns        The ``pclk`` side must see it to abort accesses
   ``presetn``  40 ns        The ``clk`` side must see it to drop requests
   ===========  ===========  ===============================================

Mode ``func`` holds ``scan_en`` and ``test_mode`` at 0. Mode ``shift`` holds
both at 1 and runs both clocks at 10 ns. Scan is full, with eight chains on
``clk`` and one on ``pclk``, none ending on a synchronizer's first stage.
The shift constraints hold ``scan_en`` at the SE pins of the scan flops and
not at the port, because a clock gate whose SE pin is held at 1 passes no
clock edge in a timer that reads the kit's Liberty. The gates' SE pins then
see ``scan_en`` as an input with the scan budget against both clocks.

Clock gating has two levels. Unit gates stop the equalizer lanes, the
estimator, the rotator and demapper lanes and the packer when burst control
sees no work for them. Register gates, inferred from pipeline enables, cover
the rest. At least 90% of the flip-flops are behind a gate.

The clock tree is built from the ``clk`` and ``pclk`` ports with every
register gate of more than eight sinks at ICGx4, and the SRAM clock pins hang
on buffers beside register leaves, not on a tree of their own. Its budget at
every corner is given below. Port budgets count from the mean register
arrival, so the mean is the block's insertion delay as the chip's tree sees
it. Half a period of it leaves the chip a latency that it can balance within
one cycle, and the skew budget is what setup and hold repair inside the block
absorb.

.. table:: Clock tree budget

   ===========================================  ==============================
   Figure                                       Limit
   ===========================================  ==============================
   Insertion delay, mean register arrival       445 ps (half of 889 ps)
   Skew, latest minus earliest register         178 ps (20% of 889 ps)
   Port registers around the mean arrival       44.45 ps (5% of 889 ps)
   Clock pin slew at TT                         60 ps
   ===========================================  ==============================

The tree of releases 1.0 to 1.2.1 is the tree builder's. It attaches the
222 gate domains at depths 7 to 11 and balances them with ``delaybuf``
chains, so its skew (102.7 ps at SS) is the spread between domain means,
and every level below the gates is a BUFx16f with seven to ten registers.
The structure below is planned for the next layout. Its figures are derived
from the cell and wire delays measured on the routed tree of release 1.2
at SS with 5% derates, and none is a measurement of the structure itself.

.. table:: Delays at SS from which the planned structure is derived

   ================================================  ========  ==============================================
   Stage                                             Delay     Source
   ================================================  ========  ==============================================
   Port driver (BUFx4 of the SDC) into 46 um of M7   20 ps     34.4 ps for the 93 um port net of release 1.2
   BUFx16f driving 40 to 50 um of M6 or M7           20 ps     19.5 to 25.6 ps per trunk level
   ICGx4 driving its local tree                      30 ps     42.0 ps with the subtree root wire
   Leaf level below a gate, BUFx6f, 8 to 12 flops    19 ps     18 to 20 ps per level below the gates
   Wire of 48 um on M6 (11.9 ohm/um, 0.176 fF/um)    4 ps      Elmore, with a BUFx16f input at its end
   ================================================  ========  ==============================================

The root buffer sits in the channel between S1 and S2, 46 um north of the
``clk`` pin (x 116.9 um on the south edge), and drives a spine on M7 to the
centre of the logic band at (99, 79) um. From there an H-tree of four
levels on M6 and M7 (arms of 48, 40, 24 and 20 um) ends in 16 taps on a
grid of 48 by 40 um. Every level is a BUFx16f of LVT, as every tree cell of
release 1.2, whose stage delays the table above gives. The trunk stays on M5 to M7,
outside the keep-out, whose corner it never reaches. Every tap drives, over
at most 24 um, the sinks of its region at one depth:

- a clone of each unit gate and rotator gate whose registers lie in the
  region, with that unit's register gates beside it,
- every other register gate of the region behind one BUFx16f delay stage,
- the ungated registers of the region behind the same delay stage and one
  buffer in place of a gate, and
- the SRAM clock buffers, one BUFx16f for each macro, at the tap nearest
  its clock pin and behind the same stages as an ungated leaf.

Below each gate the tree builder places only the local tree, with BUFx6f
leaves and no dummy loads, and a gate whose local tree has one level gets a
second buffer so that every local tree has two. The insertion at SS then
follows as in the next table.

.. table:: Planned insertion of clk at SS

   ======================================  =======  ==========================================
   Point                                   Arrival  Stages from the point before
   ======================================  =======  ==========================================
   Root buffer input                       20 ps    port driver and 46 um of M7
   Centre of the H-tree                    40 ps    root buffer and spine
   Tap                                     120 ps   four H-tree levels
   Tap output                              140 ps   tap buffer and its region net
   Register of a unit's register gate      238 ps   unit clone, register gate, two leaf levels
   Register of any other register gate     228 ps   delay stage, register gate, two leaf levels
   Ungated register and SRAM clock pin     228 ps   delay stage, buffer, two leaf levels
   ======================================  =======  ==========================================

The mean register arrival comes to about 235 ps at SS, against 338.2 ps in
release 1.2 and the next release's target of 300 ps, which lies inside the
budget above, as does its skew target of 60 ps. The skew adds the 10 ps between the
two gate levels, up to 10 ps between taps (wire of the H-tree ends and
region nets of up to 24 um), 20 ps of spread in the local trees and 10 ps
of local wire, about 50 ps against the target of 60 ps. The port registers
lie within 30 ps of the mean at SS, and the same stages scale together at
TT and FF, so they stay within 44.45 ps at every corner. With 5% derates
the unshared part of a register pair (about 195 ps below the centre) costs
20 ps of setup and hold margin, against 30 ps for the 300 ps unshared in
release 1.2.

Leaf buffers of BUFx6f in place of BUFx16f took the builder's tree from
11.4 to 8.6 mW in its clock group at SS with the default activity (a tree
step on the placement of release 1.2), while the mean fell by 2.5 ps. The
dummy loads, 685 cells and 1,528 fF, draw about 0.9 mW. Both changes
together with a trunk of 47 BUFx16f in place of 209 trunk cells bring the
clock power at full load below 9.96 mW, 15% under the 11.722 mW of release
1.2, if the workload figure falls in the same proportion as the default
activity figure. Taken into the flow of release 1.2 alone, the BUFx6f
leaves added about 300 hold cells by global route and moved the port
registers to 45.9 ps from the mean, so they need the port-register balance
of the new trunk with them. The clock pin slew stays under 25 ps at SS, because no
BUFx6f leaf drives more than 12 flops and 15 um of wire and no H-tree arm
is longer than 48 um.

Scan chains are stitched along the leaves of the new tree as in release
1.2. Shift runs at 10 ns, so the tree adds no shift risk beyond hold
between chain neighbours on different leaves, which the restitch keeps
rare. The two critical macro-to-datapath paths (the symbol buffer read into
the rotator and the table read into the equalizer) launch at the SRAM clock
pin, which the plan puts at the same depth as the ungated leaves, so their
capture registers lie within the skew above.

A first trunk of this kind, built ahead of the tree builder on the
placement of release 1.2 and judged at the tree stage with a placement
estimate, gave 118.6 to 254.2 ps of skew and a mean of 362 to 415 ps. The
builder's levels on the tap nets and below large gates, and the unequal
loads of the taps, add the delay that the derivation leaves out. The
figures above hold only with taps of equal load, a balancing pass on
measured latency and local trees of two levels.

7. Floorplan
============

The outline is a rectangle 1.25 times as wide as it is tall, fixed at RTL
freeze (406b3b3). It was sized from the synthesized scan netlist of that RTL,
so that its standard cells (9,793.4 um2) and macros (5,617.9 um2) fill 52%
of the core, with the height rounded up to whole rows and the width to whole
sites.

.. table:: Frozen outline

   ===========  =====================  ============
   Item         Size                   Area
   ===========  =====================  ============
   Core         192.726 x 154.170 um   29,712.6 um2
   Die          197.046 x 158.490 um   31,229.8 um2
   Margin       2.16 um on each side
   ===========  =====================  ============

The outline is set in ``flow/config.mk``, and the floorplan hook rejects one
that is not whole rows and sites. The floorplan check fails when the
netlist fills the core to other than 52% within half a point.

Data flows from west to east, and the floorplan follows it.

.. table:: Regions

   ===========================  ================================================================
   Region                       Contents
   ===========================  ================================================================
   North edge, west             Table macros flush with the core edge: T0, a 17 um channel, T2
                                and T1 back to back, a 17 um channel, T3 (100.9 um in all).
                                T0 and T1 are mirrored (MY), so every pin edge faces a channel,
                                and each channel holds the read multiplexer of one half of both
                                banks
   West                         FFT input registers, then both equalizer lanes under the table row
   Centre                       Pilot estimator and burst control
   South edge, centre and east  Symbol buffer pairs S0 S1 and S2 S3, back to back (S1 and S3
                                mirrored), 17 um apart, with a column of 15% of the core width
                                east of them
   East                         Rotator and demapper lanes, packer and output queue, LLR
                                output registers along the east edge
   South-west                   APB slave, registers and crossings
   North-east corner            18 x 18 um keep-out of the die corner: no cells, no M1 to M4
                                shapes of any net (hard placement blockage, M1 to M4
                                obstructions, rows cut back to its edge)
   ===========================  ================================================================

Soft placement blockages keep unrelated logic out of each channel, leaving
5 um strips along the pin edges for the read multiplexers, write registers
and the hold buffers of the SRAM inputs. Macros are placed on the site grid
in x and on the M4 track grid in y.

Pins are placed by interface: ``fft_*`` on the west edge below the table row,
``tbl_*`` on the north edge above the two table channels, ``llr_*`` on the
east edge below the keep-out, the APB ports on the south edge west of the
symbol buffer, and clocks, resets and test ports on the south edge between
the symbol buffer pairs.

8. Power grid and routing
=========================

Signal and clock routing use M2 to M7. M8 and M9 carry power only, and the
block's supply pins are on M9.

.. table:: Power grid

   =====  ==========  ==========  ==========  ======================================================
   Layer  Width (um)  Pitch (um)  Direction   Use
   =====  ==========  ==========  ==========  ======================================================
   M1     0.018       0.54        rails       Cell rails, following the rows
   M2     0.018       0.54        rails       Cell rails, following the rows
   M5     0.120       5.4         vertical    Straps over cells and macros, taking the SRAM M4 rails
   M6     0.288       5.4         horizontal  Straps
   M7     0.544       10.8        vertical    Mesh
   M8     1.600       21.6        horizontal  Mesh
   M9     1.600       21.6        vertical    Mesh and supply pins
   =====  ==========  ==========  ==========  ======================================================

The rails stop at the keep-out because its rows are cut. Vias from M6 to M7
use a cut pitch of 0.078 um and from M8 to M9 of 0.114 um, because the
default via arrays break the kit's via spacing rules. Static IR drop must
stay within 3% per rail, with 3 mW taken for each SRAM.

9. Power
========

Standard-cell power is judged at TT (0.7 V, 25 C) on the routed netlist
with its extracted parasitics and the activity of the testbench's
workloads, without glitches. The workloads are given below.

.. table:: Power workloads

   =============  ===============================================================
   Workload       Bench run
   =============  ===============================================================
   Full load      ``workload``: back-to-back 1024-QAM bursts
   Partial load   ``partial4``: every data subcarrier at 4 bits, standard pilots,
                  the most demanding burst of the class that the bench drives
   No pilots      ``partial4_nopilot``: every data subcarrier at 4 bits, no pilots,
                  run as ``partial4`` by ``make power-nopilot``
   Mixed partial  ``partial``: loads drawn from 1 to 4, reported beside it
   Idle           ``idle``: no burst, clocks running
   =============  ===============================================================

Idle power must stay within 15% and partial-load power within 65% of full
load, and at least 90% of the flip-flops must be behind clock gates. The
eight SRAMs are reported apart, and their figures are estimates, because
their only model is typical. The figures of run 9, the release run, are
given below.

.. table:: Power of run 9, TT

   =============  ==============  =============  ================
   Workload       Standard cells  Ratio to full  SRAMs, estimate
   =============  ==============  =============  ================
   Full load      38.36 mW        100%           25.24 mW
   Partial load   29.15 mW        76.0%          25.24 mW
   No pilots      27.88 mW        72.7%          25.24 mW
   Mixed partial  27.91 mW        72.8%          25.24 mW
   Idle           3.21 mW         8.4%           25.24 mW
   =============  ==============  =============  ================

Partial load misses its limit. The burst without pilots draws less than
``partial4``, because its rotators turn every subcarrier by zero, so the
limit is judged on ``partial4``. 95.8% of the flip-flops are behind clock
gates.
