.. ====================================================================
.. release_1_3.rst   Run 20, the layout of release 1.3
.. ====================================================================

============================
Run 20, layout of release 1.3
============================

Run 20 lays out the RTL of release 1.3, which mends three faults of 1.2.1
found by new bench cases, and its views are written for each signed-off
mode. Its sign-off fails on one port register's clock arrival, so 1.3 is
not signed off. It ran in two checkouts.

* The flow. The repository at d556b11 with the RTL and crossing entry of
  1.3 was cloned afresh into an empty build folder, and ``make signoff``
  ran in it at 8 threads. It was stopped after the flow, because that
  checkout still held the views of 1.2.1 and their rules. Its ``rtl/``,
  ``constraints/``, ``scripts/``, ``design.json`` and flow rules equal
  those of d3080de, whose flow leaves out the setup ECO hook. That hook
  swapped no cell in this run, and its stage's database (``6_1_fill.odb``)
  is byte-equal to ``5_route.odb``, as the stage without the hook makes it.
* The checks. ``make views`` of 20c18d6 wrote the views of the routed
  database, and they were committed as d3080de. A clean clone of d3080de
  was given run 20's build folder, with the flow's files touched so that
  ``make final`` found every stage up to date, and the views just written.
  The own checks and ``signoff run signoff/feq.toml -D variant=base -j 8
  --record`` then ran side by side. ``signoff run --release`` was not run.

1. Verdicts
===========

The two verdicts are given below. Every line of each check is in
``release_1_3_signoff.txt``.

.. code-block:: text

   signoff run --record:
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  slack        36 of 36 items passed, 378 s
   PASS  crossings    8 of 8 items passed, 415 s
   PASS  bench        16 of 16 items passed, 706 s
   FAIL  clocks       15 of 16 items passed, 1033 s
   PASS  faults       15 of 15 items passed, 531 s
   SIGNOFF FAIL feq (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, levels, record

   own checks:
   OWN OPEN (power_partial_ratio pending)

2. RTL
======

The three repairs and the bench cases that show them are given below.
Each case failed on the RTL of 1.2.1 and passes on 1.3, and the nine other
runs passed on both.

.. table:: Bench cases of release 1.3

   =========  ======================================================  ==================================================
   Run        Case                                                    1.2.1
   =========  ======================================================  ==================================================
   framing    Pairs of first beats 1 to 8 cycles apart, at three      14 of 24 pairs left ``ERROR`` at 0 and ``irq`` low
              offsets from a ``pclk`` edge
   framing    A framing error 0.1 to 25 ns after the APB side leaves  7 of 36 lost
              reset, ``presetn`` low for 40 to 49 ns
   tables     A table of 512 words with ``tbl_tlast`` on word 0       Loaded as complete, no ``table_malformed``, and
                                                                      the next table hung
   tables     Pairs of tables cut 1 to 7 words apart, pairs of        13 of 21 and 4 of 6 pairs lost
              rule-4 discards 2 or 9 cycles apart
   resets     A table cut, or a waiting burst dropped, 3 to 32        Lost at 3 to 28 and at 3 to 23 cycles
              cycles after ``rst_n`` rises
   resets     Each reset alone and both at 40 ns, started in 45       Passed
              one-cycle steps across the event crossing
   =========  ======================================================  ==================================================

The event crossing now returns each toggle that ``pclk`` has taken
(``u_apb.evt_taken``) through a new two-flop synchronizer
(``u_core_regs.u_sync_taken``), and a kind's toggle flips again only once
its return matches. While either side is in reset the return is the
inverse of the toggle, so ``clk`` holds its events until ``pclk`` counts
flips again, and events raised while ``clk`` sees the ``presetn`` reset
are dropped with the ``ERROR`` register. The APB side tracks the toggles
only while either side is in reset. The loader pops a first word with
``tbl_tlast``, raises ``table_malformed`` and starts no table.

3. Layout
=========

The flow is that of 1.2.1: scan chains restitched along the tree after the
clock fix, hold repaired to 15 ps and setup to 10 ps at the tree and at
global route. The stage reports give the flow's own worst slack below,
setup at SS and hold at FF with 5% derates.

.. table:: Worst slack of run 20 by stage, flow's own timing

   ===============================  ==========  ==========
   Stage                            Setup, SS   Hold, FF
   ===============================  ==========  ==========
   Tree, after repair               +5.64 ps    +9.18 ps
   Global route, after repair       -6.06 ps    +15.00 ps
   Routed, extracted (ECO stage)    +14.29 ps   +6.51 ps
   ===============================  ==========  ==========

Repair after the tree left 440 setup endpoints partly repaired and added
3,343 hold buffers, and repair at global route added 132 more. Detailed
routing found 22,415 violations after its first pass, 2,583 after the
second and 1,755 after the third, and ended with none after 2 hours 58
minutes at 26.3 GB. The setup ECO of 1.2 found setup above its 12 ps margin
and swapped nothing, so ``6_1_fill.odb`` is byte-equal to ``5_route.odb``
(md5 6035112e08b177e3bf1a0af3ac314127 for both), and the flow leaves the
ECO out since 20c18d6.

4. The port-register miss
=========================

Sign-off's ``clocks`` check holds every port register within 5% of the
period (44.45 ps) of its clock's mean register arrival, because the port
budgets count from that mean. One of the 262 port registers of ``clk``
misses it at SS in func, given below from the sign-off log.

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 1033 s
         fail port_skew/func/SS/clk: 0.046617 ns (at most 0.04445),
         u_front/u_constants/term_restart$_SDFF_PP0_/CLK at 0.3774, mean 0.3307;
         1 of 262 port registers over

The register's clock leaf (``clkbuf_leaf_14_clk_regs``, with
``term_valid`` and one dummy load) hangs below four clock split buffers in
series (``clock_split_buffer_80``, ``76``, ``51`` and ``31``), which the
clock fix of ``flow/clock_fix.tcl`` inserted after the tree (OpenSTA at
SS with run 20's SPEF, read with ``report_checks -format
full_clock_expanded``). The fix is a scripted ECO stage on the routed database
that shortens or speeds that branch (threshold twins of the split buffers
and the leaf keep the wires as they are), followed by ``make views``, a
sign-off run with ``--record`` and the release run. It is not done.

5. Time and memory
==================

The flow took 4 hours 47 minutes at 8 threads, against 2 hours 35 minutes
in run 17. The steps are split below from the flow's logs. The tree and
global route ran beside other jobs of up to 8 threads in all on the 15
cores, and detailed routing ran alone.

.. table:: Steps of run 20

   ==============================  ==========  ================
   Step                            Time        Peak memory
   ==============================  ==========  ================
   Synthesis                       6 min       0.8 GB
   Floorplan and placement         12 min      2.2 GB
   Clock tree and its repair       62 min      2.0 GB
   Global route and repair         20 min      2.8 GB
   Detailed route, 8 threads       178 min     26.3 GB
   Fill, final report and GDS      9 min       3.6 GB
   Views, 2 threads                12 min
   ``signoff run --record``        40 min
   Own checks                      38 min
   ==============================  ==========  ================

6. Not checked
==============

``signoff run --release`` did not run, since the sign-off fails. No
single checkout ran ``make signoff`` from an empty build folder to its end
for this layout: the flow ran in the first checkout and the checks in a
clean clone of d3080de with that build, as section 1 states, and the own
checks began on that clone at 20c18d6, which differs from d3080de only in
``views/``. No second run repeated run 20's layout. ``make own-faults`` and
``make hold-census`` were not run. The view rules were checked with ``make
views-fault`` and ``make views-order`` on a trial database before run 20,
and on run 20 by the view check of ``make views`` and by ``rebuilt``.

7. Figures
==========

The main figures of run 20 are given below against run 17, from the
sign-off's report and the own checks, at SS unless the row says otherwise.

.. table:: Figures of run 20 against run 17

   ======================================  ==================  ==================
   Figure                                  Run 17 (1.2.1)      Run 20 (1.3)
   ======================================  ==================  ==================
   Setup, func                             +13.6 ps            +14.3 ps
   Setup, shift                            +130.1 ps           +95.1 ps
   Hold, both modes, worst corner          +4.8 ps (FF)        +4.0 ps (SS),
                                                               +5.7 ps at FF
   Port registers from the mean, ``clk``   34.2 ps             46.6 ps, **fails**
   Register skew of ``clk`` (own check)    102.7 ps            113.4 ps
   Mean register arrival of ``clk``        338.2 ps            330.8 ps
   Clock tree and gates, full load, TT     11.722 mW           11.619 mW
   Standard-cell area                      10,514 um2          10,520 um2
   Placed cells                            77,296              77,180
   Timed endpoints                         36,341              36,400
   Static IR drop, VDD                     1.57%               1.52%
   Power, full / partial4 / idle, TT       37.643 / 28.590     37.664 / 28.754
                                           (75.9%) / 3.217     (76.3%) / 3.500
                                                               (9.3%)
   Mixed load, TT                          27.350 (72.7%)      27.466 (72.9%)
   ======================================  ==================  ==================

Line and branch coverage are 98.1% and 97.5%, mutants 90% and 90% of
control, as in run 17. ``faults`` caught 15 of 15, the new
``views_1_2_1`` among them.
