.. ====================================================================
.. release_1_2.rst   Run 16, the release run of 1.2
.. ====================================================================

========================
Run 16, release run 1.2
========================

Run 16 is the release run of 1.2. The repository was cloned afresh at
commit 3f07768 into an empty build folder, and ``make signoff`` ran once in
it at 8 threads. ``signoff run signoff/feq.toml -D variant=base -j 8
--release`` then ran on the same checkout with its own output folder.
Commit 3f07768 turns the 1.2 flow on: chains restitched along the clock
tree, hold repaired to 15 ps with 16 ps of hold uncertainty on the SRAM
clock pins, setup repaired to 10 ps at the tree and at global route, and
the setup ECO of the density-fill stage (``flow/eco_setup.tcl``,
``flow/eco_apply.tcl``). Its committed views were written from run 15, the
ECO on a copy of run 13's routed database (``clock_hold.rst``, section
16).

1. Verdicts
===========

The three verdicts are given below. Every line of each check is in
``release_1_2_signoff.txt``.

.. code-block:: text

   make signoff, signoff run --record:
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  faults       13 of 13 items passed, 469 s
   SIGNOFF PASS feq: 30 passed; not applicable: frozen, antenna, levels, record

   make signoff, own checks:
   OWN OPEN (power_partial_ratio pending)

   signoff run --release:
   PASS  faults       15 of 15 items passed, 621 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS feq: 31 passed; not applicable: frozen, antenna, levels

2. Run 16 against runs 13 and 15
================================

Run 16 repeats run 13 up to the routed database and run 15 after it. The
synthesized netlist equals run 13's apart from the source attributes,
which name the checkout. The databases differ from run 13's as files, and
the stage reports say the same: the chain record after the tree equals
run 13's but for its first line, ``order tree``, the report after global
route equals run 13's, and detailed routing gave the same violation count
in each iteration (14,875, 2,186, 1,510, 31, 1, 1 and 0). The setup ECO
made the six swaps of run 15 in the same order with the same slacks
(``6_0_eco_swaps.txt`` equal to run 15's), and the DEF of the final report
equals that of run 15 byte for byte and differs from run 13's in the
masters of the six swapped cells alone. ``make picture-final`` drew a
picture byte-equal to ``run13_route.png`` (``release_1_2_route.png``),
since the swaps change no colour and no shape that it draws. The rebuilt
LEF, both Liberty models and the SDC equal the committed views
(``rebuilt``, 4 of 4), and ``--record`` rewrote ``runs/signoff.csv`` with
the figures of the figures line below, which this commit carries.

3. Figures of release 1.2
=========================

The targets of release 1.2 are given below at SS unless the row says
otherwise, with run 10, the release run of 1.0.1, beside them.

.. table:: Targets of release 1.2

   ======================================  ===================  ===================  ==========================
   Figure                                  Run 10 (1.0.1)       Run 16 (1.2)         Target
   ======================================  ===================  ===================  ==========================
   Hold buffers                            12,993               3,599                at most 6,000, met
   Register skew at SS                     100.2 ps             102.7 ps             at most 60 ps, missed
   Mean register clock arrival at SS       338.0 ps             338.2 ps             below 338.0 ps, missed
   Clock tree, gates, split buffers,       11.729 mW            11.722 mW            15% lower, missed
   full load
   Standard-cell area                      11,199 um2           10,514 um2           lower, met
   Setup at SS, func                       +1.4 ps              +13.6 ps             no worse, aim +10 ps, met
   Hold at FF, func and shift              +4.5 ps              +4.8 ps              no worse, met, aim missed
   Placed standard cells                   86,705               77,296
   Port registers from the mean, SS        30.0 ps              34.2 ps              44.45 ps, met
   Clock pin slew at TT                    48.5 ps              34.2 ps              60 ps, met
   SLVT share of cells                     22.4%                26.3%                35%, met
   Flops behind clock gates                95.8%                95.8%                90%, met
   Static IR drop, VDD and VSS             1.56%, 1.24%         1.57%, 1.24%         3%, met
   ======================================  ===================  ===================  ==========================

Standard-cell power at TT from ``make check-power`` on the routed netlist
with SPEF, the SRAMs apart (their figures come from a typical-only view
and are estimates), is given below.

.. table:: Standard-cell power, mW

   ============  ==================  ==================
   Load          Run 10 (1.0.1)      Run 16 (1.2)
   ============  ==================  ==================
   Full          38.362              37.643
   ``partial4``  29.153 (76.0%)      28.590 (75.9%)
   Mixed         27.911 (72.8%)      27.350 (72.7%)
   Idle          3.210 (8.4%)        3.217 (8.5%)
   ============  ==================  ==================

4. Time and memory
==================

``make signoff`` took 4 hours 6 minutes, of which the flow took 2 hours 55 minutes. The
steps are split below, from the logs of the flow and the times of the
files. The own checks ran after the sign-off, as ``make signoff`` orders
them.

.. table:: Steps of run 16

   ==============================  ==========  ================
   Step                            Time        Peak memory
   ==============================  ==========  ================
   Synthesis                       4 min
   Floorplan and placement         11 min
   Clock tree and its repair       32 min
   Global route and repair         11 min
   Detailed route, 8 threads       106 min     26.4 GB
   Fill and setup ECO              3 min       2.5 GB
   Report and GDS                  7 min
   Views                           4 min
   ``signoff run --record``        33 min
   Own checks                      34 min
   ``signoff run --release``       29 min
   ==============================  ==========  ================

Detailed routing took 106 minutes against 85 to 95 in runs 10 and 13 with
the same iterations. The own checks of run 15 ran beside it for its
first half hour, and the sign-off of run 15 beside synthesis and
placement; the cause of the difference was not looked into.

5. Not checked
==============

``make hold-census`` on run 16 counted 3,599 hold cells: 3,405 added after
the tree, 194 at global route and none later, serving 470 scan inputs,
1,134 D inputs, 1,685 logic inputs, 429 SRAM inputs and 3 gate enables
(a cell counted under every class it serves), as in run 13. ``make own-faults`` was not part of this run; the
project's faults ran inside both sign-off runs (``faults``). The notes of
the sign-off runs stand as printed: ``drc`` ran its deck on 64 of the
die's 320 windows, ``lvs`` traced metal and vias to the cells' pins
without device extraction, ``rtl`` rests 134 of 26,736 compare points on
random cycles, and every figure that includes the SRAMs comes from their
typical-only view. The LEF was read by the view check and by
``rebuilt``, and no chip floorplan was built against it.
