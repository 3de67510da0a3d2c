.. ====================================================================
.. release_1_3.rst   Runs 20 to 22, the layout of release 1.3
.. ====================================================================

====================================
Runs 20 to 22, layout of release 1.3
====================================

Run 20 lays out the RTL of release 1.3, which mends three faults of 1.2.1
found by new bench cases, and its views are written for each sign-off
mode. Its sign-off failed on one port register's clock arrival. Run 21
takes run 20's routed database through a new ECO stage that swaps two
clock buffers to their SLVT twins, and ``signoff`` passes on that build,
which runs 20 and 21 made in stages. Run 22 rebuilds the layout by one
``make signoff`` from an empty build folder and passes sign-off with the
same figures and byte-equal views (section 8). Release 1.3 (commit
17a405b) is not signed off, because the own checks leave the partial-load
power target open.

Runs 20 and 21 used three checkouts and one build folder.

* Run 20, the flow. The repository at d556b11 with the RTL and crossing
  entry of 1.3 was cloned afresh into an empty build folder, and ``make
  signoff`` ran in it at 8 threads. It was stopped after the flow, because
  that checkout still held the views of 1.2.1 and their rules. Its
  ``rtl/``, ``constraints/``, ``scripts/``, ``design.json`` and flow rules
  up to routing equal those of 17a405b. Its density-fill stage ran the
  setup ECO of 1.2, which swapped no cell, so its ``6_1_fill.odb`` is
  byte-equal to ``5_route.odb`` (md5 6035112e08b177e3bf1a0af3ac314127).
  The sign-off of run 20 ran in a clean clone of d3080de with that build.
* Run 21, the ECO. A copy of run 20's build folder was given to main at
  4df8354, whose density-fill stage runs ``flow/eco_port_skew.tcl``, and
  ``make redo-final`` reran the density-fill stage, the final report and
  the GDS (14 minutes). ``make views`` then wrote the views, which were
  committed as 17a405b.
* Run 21, the sign-off. A clean clone of 17a405b was given that build
  folder, with every tracked file dated before the flow's results so that
  ``make`` took the flow's stages as up to date, and without the views.
  ``make signoff`` then found the flow's stages up to date, merged the
  GDS again from the same DEF, wrote the views, and ran ``signoff run
  signoff/feq.toml -D variant=base -j 8 --record`` and the own checks.
  ``signoff run --release`` followed on the same clone.

1. Verdicts
===========

The verdicts of run 21 are given below. Every line of the sign-off is in
``release_1_3_signoff.txt``.

.. code-block:: text

   make signoff, signoff run --record:
   PASS  clocks       16 of 16 items passed, 827 s
   PASS  faults       15 of 15 items passed, 492 s
   SIGNOFF PASS feq: 30 passed; not applicable: frozen, antenna, levels, record

   make signoff, own checks:
   OWN OPEN (power_partial_ratio pending)

   signoff run --release:
   PASS  faults       17 of 17 items passed, 800 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS feq: 31 passed; not applicable: frozen, antenna, levels

Run 20 gave ``SIGNOFF FAIL feq (not signed off): 29 passed; failed:
clocks`` on the layout before the ECO.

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

The flow is that of 1.2.1 up to routing: scan chains restitched along the
tree after the clock fix, hold repaired to 15 ps and setup to 10 ps at the
tree and at global route. The stage reports give the flow's own worst
slack below, setup at SS and hold at FF with 5% derates.

.. table:: Worst slack of runs 20 and 21 by stage, flow's own timing

   ===============================  ==========  ==========
   Stage                            Setup, SS   Hold, FF
   ===============================  ==========  ==========
   Tree, after repair               +5.64 ps    +9.18 ps
   Global route, after repair       -6.06 ps    +15.00 ps
   Routed, extracted (ECO stage)    +14.29 ps   +6.51 ps
   After the port skew ECO          +14.29 ps   +6.51 ps
   ===============================  ==========  ==========

Repair after the tree left 440 setup endpoints partly repaired and added
3,343 hold buffers, and repair at global route added 132 more. Detailed
routing found 22,415 violations after its first pass, 2,583 after the
second and 1,755 after the third, and ended with none after 2 hours 58
minutes at 26.3 GB. The setup ECO of 1.2 found setup above its 12 ps margin
and swapped nothing, so the flow leaves it out since 20c18d6.

4. The port-register miss and the ECO
=====================================

Sign-off's ``clocks`` check holds every port register within 5% of the
period (44.45 ps) of its clock's mean register arrival, because the port
budgets count from that mean. On run 20 one of the 262 port registers of
``clk`` missed it at SS in func.

.. code-block:: text

   run 20:
   FAIL  clocks       15 of 16 items passed, 1033 s
         fail port_skew/func/SS/clk: 0.046617 ns (at most 0.04445),
         u_front/u_constants/term_restart$_SDFF_PP0_/CLK at 0.3774, mean 0.3307;
         1 of 262 port registers over

The register's clock leaf (``clkbuf_leaf_14_clk_regs``, with
``term_valid`` and one dummy load) hangs below four clock split buffers in
series (``clock_split_buffer_80``, ``76``, ``51`` and ``31``), which the
clock fix of ``flow/clock_fix.tcl`` inserted after the tree. Each of them
is a ``BUFx16f_ASAP7_75t_L`` with 28 to 43 ps of delay at SS.

The density-fill stage now runs ``flow/eco_port_skew.tcl``. On the
extracted routed database it takes the nearest LVT or RVT clock buffer
above the latest port register to its SLVT twin while that register is
more than 40 ps from the mean, and undoes a swap that leaves the port skew
no better or lowers the worst setup or hold slack of a corner in the
flow's timer. A twin has the same size and pins, so no wire changes, and
the swaps are made by ``flow/eco_apply.tcl`` on ``5_route.odb`` read
afresh. The stage's log of run 21 is given below.

.. code-block:: text

   ECO: port skew 46.62 ps at slow (u_front/u_constants/term_restart$_SDFF_PP0_) before the swap
   ECO: clkbuf_leaf_14_clk_regs BUFx16f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_SL, port skew 46.62 -> 43.04 ps
   ECO: clock_split_buffer_31 BUFx16f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_SL, port skew 43.04 -> 39.30 ps
   eco_apply: 2 cells swapped

The sign-off figures that the swaps moved are given below.

.. table:: Sign-off before and after the ECO

   ==========================================  ==================  ==================
   Figure                                      Run 20              Run 21
   ==========================================  ==================  ==================
   ``term_restart`` from the mean, SS          46.6 ps, **fails**  39.3 ps
   ``term_restart`` from the mean, TT          38.5 ps             33.8 ps
   ``term_restart`` from the mean, FF          33.7 ps             31.0 ps
   Mean register arrival of ``clk``, SS        330.73 ps           330.73 ps
   Setup, func, SS                             +14.3 ps            +14.3 ps
   Hold, func and shift, SS                    +4.0 ps             +4.1 ps
   Hold, func and shift, FF                    +5.7 ps             +4.3 ps
   Clock pin slew at TT                        43.6 ps             43.6 ps
   Total power, workload, TT                   86.974 mW           86.980 mW
   ==========================================  ==================  ==================

Hold at FF fell by 1.4 ps on the same path, from ``tbl_tuser[4]`` into
``u_front/u_tbl_in/push_data[69]``, although the flow's timer showed no
change. Sign-off counts an input's delay from the register whose clock
arrives at the mean, chosen at each corner. At FF the swaps moved the mean
by 0.002 ps and the choice from ``u_back/u_output/g_entry[1].stored[30]``
(184.7 ps, early) to ``u_front/u_estimator/r_low_low[1]`` (183.3 ps), so
the input's data starts 1.4 ps earlier. Its hold margin is still above
zero.

5. Time and memory
==================

The flow of run 20 took 4 hours 47 minutes at 8 threads, against 2 hours
35 minutes in run 17. The tree and global route ran beside other jobs of
up to 8 threads in all on the 15 cores, and detailed routing ran alone.
The steps are split below from the flow's logs.

.. table:: Steps of runs 20 and 21

   ==============================  =======  ==========  ================
   Step                            Run      Time        Peak memory
   ==============================  =======  ==========  ================
   Synthesis                       20       6 min       0.8 GB
   Floorplan and placement         20       12 min      2.2 GB
   Clock tree and its repair       20       62 min      2.0 GB
   Global route and repair         20       20 min      2.8 GB
   Detailed route, 8 threads       20       178 min     26.3 GB
   Port skew ECO                   21       4 min       2.5 GB
   Final report and GDS            21       10 min      3.7 GB
   Views, 2 threads                21       14 min
   ``signoff run --record``        21       38 min
   Own checks                      21       38 min
   ``signoff run --release``       21       44 min
   ==============================  =======  ==========  ================

6. Not checked
==============

In runs 20 and 21 no single checkout ran ``make signoff`` from an empty
build folder to its end: the flow up to routing ran in the checkout of run
20, the ECO stage in main, and the sign-off in a clean clone of 17a405b
with that build, as stated at the top. Run 22 did (section 8).
``make own-faults`` and ``make hold-census`` were not run. The ECO stage's
slack floors use the flow's timer, which did not see the 1.4 ps hold change
at FF that sign-off found.

7. Figures
==========

The main figures of run 21 are given below against run 17 (release
1.2.1), from the sign-off's report and the own checks, at SS unless the
row says otherwise.

.. table:: Figures of run 21 against run 17

   ======================================  ==================  ==================
   Figure                                  Run 17 (1.2.1)      Run 21 (1.3)
   ======================================  ==================  ==================
   Setup, func                             +13.6 ps            +14.3 ps
   Setup, shift                            +130.1 ps           +95.1 ps
   Hold, both modes, worst corner          +4.8 ps (FF)        +4.1 ps (SS),
                                                               +4.3 ps at FF
   Port registers from the mean, ``clk``   34.2 ps             39.3 ps
   Register skew of ``clk`` (own check)    102.7 ps            113.4 ps
   Mean register arrival of ``clk``        338.2 ps            330.8 ps
   Clock tree and gates, full load, TT     11.722 mW           11.625 mW
   Standard-cell area                      10,514 um2          10,520 um2
   Placed cells                            77,296              77,180
   Timed endpoints                         36,341              36,400
   Static IR drop, VDD                     1.57%               1.52%
   Power, full / partial4 / idle, TT       37.643 / 28.590     37.670 / 28.759
                                           (75.9%) / 3.217     (76.3%) / 3.505
                                           (8.5%)              (9.3%)
   Mixed load, TT                          27.350 (72.7%)      27.471 (72.9%)
   ======================================  ==================  ==================

Line and branch coverage are 98.1% and 97.5%, mutants 90% and 90% of
control, as in run 17. ``faults`` caught 15 of 15, the new
``views_1_2_1`` among them.

8. Run 22, one make signoff from an empty build folder
======================================================

Run 22 cloned bf4167a afresh, gave it an empty build folder and ran ``make
signoff`` at 8 threads, followed by ``signoff run --release`` on the same
checkout. Commit bf4167a differs from 17a405b only in documents, run
records, the figures in ``signoff/pending`` and comments of
``flow/eco_apply.tcl``. The verdicts are given below, and every line of
both runs is in ``release_1_3_rebuild_signoff.txt``.

.. code-block:: text

   make signoff, signoff run --record:
   PASS  clocks       16 of 16 items passed, 482 s
   PASS  faults       15 of 15 items passed, 387 s
   SIGNOFF PASS feq: 30 passed; not applicable: frozen, antenna, levels, record

   make signoff, own checks:
   power      power_partial_ratio  76.3%      <=65%      fail    partial over full load
   OWN OPEN (power_partial_ratio pending)

   signoff run --release:
   PASS  faults       17 of 17 items passed, 697 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS feq: 31 passed; not applicable: frozen, antenna, levels

Detailed routing took the course that run 20's record gives, and the port
skew ECO made the same two swaps with the same figures as in run 21.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 22415.
   [INFO DRT-0199]   Number of violations = 2583.
   [INFO DRT-0199]   Number of violations = 1755.
   [INFO DRT-0199]   Number of violations = 40.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   ECO: port skew 46.62 ps at slow (u_front/u_constants/term_restart$_SDFF_PP0_) before the swap
   ECO: clkbuf_leaf_14_clk_regs BUFx16f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_SL, port skew 46.62 -> 43.04 ps
   ECO: clock_split_buffer_31 BUFx16f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_SL, port skew 43.04 -> 39.30 ps
   eco_apply: 2 cells swapped

The LEF, both SDC files and the four Liberty models that ``make views``
wrote are byte-equal to the committed views of run 21, and the figures
line of the sign-off equals that of run 21 in each of its 20 figures. The
own checks gave the same register skew (113.4 ps), mean clock arrival
(330.8 ps) and power ratios (9.3% idle, 76.3% partial) as run 21. The
routed database holds the checkout's path, so its checksum cannot be
compared with that of run 20, and the GDS, netlist and SPEF were not
compared with those of run 21.

The steps of run 22 are given below from the time stamps of its logs. The
tree and global route ran beside other jobs of up to 6 threads, and
detailed routing ran alone. Detailed routing took 77 minutes by its own
count, against 178 in run 20 with the same violation counts, and the cause
of the difference was not looked into.

.. table:: Steps of run 22

   ==============================  ==========  ================
   Step                            Time        Peak memory
   ==============================  ==========  ================
   Synthesis                       3 min
   Floorplan and placement         8 min
   Clock tree and its repair       33 min
   Global route and repair         11 min
   Detailed route, 8 threads       81 min      26.0 GB
   Density fill and port skew ECO  3 min
   Final report and GDS            6 min
   Views                           10 min
   ``signoff run --record``        24 min
   Own checks                      34 min
   ``signoff run --release``       35 min
   ==============================  ==========  ================
