.. ====================================================================
.. clock_tree.rst   Port-register skew and data slew of run 6
.. ====================================================================

========================================
Port-register skew and data slew, run 6
========================================

Run 6 missed two sign-off items: 45 of 261 port registers of ``clk`` lay up
to 87.4 ps from the mean arrival at SS against 44.45 ps, and 18 pins of the
output queue reached 326.2 ps of slew at FF against 320 ps. This record
gives the causes found on the routed database of run 6 and the flow changes
judged at the tree and at global route before the next routed run.

Clock estimate against extraction
=================================

The clock arrival of every register of ``clk`` was computed on
``6_final.odb`` of run 6 at SS, once with its SPEF and once with placement
parasitics under several wire settings (``build/clk_cal``, not kept).

.. table:: Estimated minus extracted register clock arrival at SS, 8,381 registers

   =====================================  =========  ========  =========  ==========
   Clock wire setting                     Mean (ps)  SD (ps)   Max (ps)   Spread (ps)
   =====================================  =========  ========  =========  ==========
   M5, as the tree was built              +20.5      3.7       +37.4      135.5
   M4                                     +31.8      4.1       +51.3      139.6
   Platform default (51 ohm/um)           +59.2      12.2      +109.3     197.5
   M5 with 1.4 times the resistance       +33.8      5.0       +52.5      150.9
   SPEF (reference)                                                       147.4
   =====================================  =========  ========  =========  ==========

The M5 estimate that the tree is built on follows the routed clock within
3.7 ps (one standard deviation) and is 20 ps pessimistic on average, so a
calibrated wire setting would not move the port registers. The late
registers were already late in the estimate right after the tree (max
459.9 ps against a mean of 374.0 ps at ``4_cts_tree``). The traced clock
path of the worst register, ``u_front/u_fft_in/push_data[40]``, shows why:

.. code-block:: text

   clkbuf_2_1__f_clk_regs/Y        13 loads, 46.2 fF       26.2 ps
   clkbuf_leaf_9_clk_regs/A        slew 150.5 ps, wire     44.6 ps
   clkbuf_leaf_9_clk_regs/Y                                40.2 ps

The tree builder left upper nets of 100 to 140 um with a single buffer, and
their far buffers saw 100 to 175 ps at SS. Those leaves, along the west and
north-west edges where the stream pins are, came out 60 to 90 ps late.

Data slew at FF
===============

All 18 pins are loads of one net, ``u_back/u_output/_2065_``, a read-pointer
decode driven by a CKINVDCx14 with 82 loads spread over 40 um. Placement
estimated 87.5 ps at its far loads, and the routed net gave 326.2 ps: its
SPEF holds 11.2 kohm in 317 segments. The fast corner is the worse one
because the FF Liberty gives the same pins 24% more input capacitance (50.2
against 40.5 fF in total), and on a wire-dominated net that slows the far
edge. Repair passed the net at global route, because no estimate shows the
detour of a routed net of that size.

The routed slew at FF of every signal net with 16 loads or more on run 6
(``build/clk_cal/fslew.txt``):

.. table:: Worst load slew at FF by fanout, run 6

   =========  ====  ===============
   Loads      Nets  Over 200 ps
   =========  ====  ===============
   16 to 31   694   0
   32 to 47   275   3
   48 to 63   108   5
   64 to 79   34    7
   80 and up  10    7 (the six worst, 259 to 326 ps)
   =========  ====  ===============

Changes
=======

* ``CTS_BUF_DISTANCE = 40``: the builder repeats long tree wires every
  40 um. At the tree, before any other change, the latest register moved
  from 459.9 to 442.0 ps.
* ``flow/clock_fix.tcl`` now splits any buffered clock net, not only
  leaves, whose sinks see more than 40 ps at SS, so that the upper nets are
  split as well.
* Port registers more than ``FEQ_PORT_SKEW_TARGET`` (25 ps) behind the mean
  move, per leaf, to a new leaf buffer fed from a net further up the same
  branch, and a clock gate whose port registers are still late, or whose
  other registers are twice as late, is hung further up its own branch.
  Each level is tried with an estimate and the nearest to the mean is kept.
  Nothing crosses a clock gate.
* ``flow/resize.tcl`` sets a fanout limit of 64 for repair at placement
  and at global route. On run 6 the routed slew at FF grew with the fanout
  of a net, as the table below shows, and every net above 260 ps had more
  than 80 loads. A trial limit of 32 at global route split 403 nets with
  581 buffers and left 2,317 setup endpoints for repair, so the limit was
  set where the routed slews start to climb.
* Every stage report gives the mean arrival, the register skew and the
  worst port register at each corner.

Run 7
=====

Run 7 (commit 977f521, ``make signoff`` from a clean clone) took these
changes to global route and was stopped there. Placement split 42 nets
above 64 loads with 90 buffers, and global route found two more. The port
registers met their budget with little margin, but the register skew grew
at global route, and setup was far from met.

.. table:: Run 7 at the tree and at global route, SS

   ==============================  =============  ============  ===========
   Stage                           Mean (ps)      Skew (ps)     Port (ps)
   ==============================  =============  ============  ===========
   Tree as built                   375.1          111.4         67.1
   After the clock fix             373.9          137.6         36.7
   Global route, after repair      377.1          179.2         41.1
   ==============================  =============  ============  ===========

At global route setup was -28.0 ps (TNS -428 ps) and hold +30.3 ps at SS and
+14.2 ps at FF, after 1,323 hold buffers. The latest registers, the entries
of the output queue (``u_back/u_output/g_entry[4]``), were 545.7 ps at SS.
A gate moved by the fix had been hung on a net that an earlier split had
made, and that net then drove eight buffers over a long wire with 144 ps at
its far leaf. The fix now splits again after the moves and repeats the
moves against the new mean. On the placement of run 7 that gave a register
skew of 100.7 ps at the tree, against 137.6 ps.

Run 8 restarts from the placement of run 7, whose inputs did not change,
with the fix in two rounds (commit a99665d).

Run 8
=====

.. table:: Run 8 at the tree and at global route, SS

   ==============================  =============  ============  ===========
   Stage                           Mean (ps)      Skew (ps)     Port (ps)
   ==============================  =============  ============  ===========
   After the clock fix             365.7          98.4          30.9
   Global route, after repair      378.0          102.8         32.0
   ==============================  =============  ============  ===========

At global route setup was -3.31 ps (TNS -10.7 ps) and hold +37.3 ps at SS
and +19.5 ps at FF. The global-route repair added 733 hold buffers, against
1,214 on run 6 and 1,323 on run 7, on top of the 12,265 of the repair after
the tree, so that run 8 holds 12,993 in all (``clock_hold.rst``, section 1). The slowest register clock pin was 64.1 ps at SS. With
timing nearly met and no overflow, the run went on to detailed routing.

Detailed routing took 97 minutes on 8 threads (27.5 GB) and ended with no
violation. Sign-off on the routed layout gave the figures below.

.. table:: Port registers, register skew and slew, run 6 against run 8

   ======================================  ===================  ===================
   Figure                                  Run 6                Run 8
   ======================================  ===================  ===================
   Port registers from the mean, SS        87.4 ps, 45 over     30.0 ps, 0 over
   Port registers from the mean, TT        78.3 ps, 33 over     23.3 ps, 0 over
   Port registers from the mean, FF        73.4 ps, 33 over     21.0 ps, 0 over
   Register skew at SS                     139.5 ps             100.2 ps
   Mean register clock arrival at SS       348.2 ps             338.0 ps
   Clock pin slew at TT                    48.3 ps              48.5 ps
   Data slew over 320 ps at FF             18 pins              none
   Setup at SS, func                       +12.6 ps             +1.4 ps
   Hold at FF                              +10.9 ps             +4.5 ps
   Hold buffers after the tree             not counted          12,265
   Hold buffers added at global route      1,214                733
   Hold buffers in the final database      not counted          12,993
   Placed cells                            87,614               86,705
   ======================================  ===================  ===================

Both sign-off misses of run 6 are closed. Setup and hold now have little
margin. The worst setup path runs inside rotator lane 0 (``entry_word[24]``
to ``is_low[16]``, +1.4 ps), as on run 6, and the worst hold path is the
table write address into SRAM T1 (``u_loader/wr_addr[1]``, +4.5 ps at FF).
Why those two lost margin against run 6 was not analysed.
