.. ====================================================================
.. release.rst   Run 9, the release run of 1.0
.. ====================================================================

=======================
Run 9, release run 1.0
=======================

Run 9 is the release run of 1.0. The repository was cloned afresh at commit
70a33a1 into an empty build folder, and ``make signoff`` ran once in it at
8 threads. ``signoff run signoff/feq.toml -D variant=base -j 8 --release``
then ran on the same checkout with its own output folder. Commit 70a33a1
holds the frozen RTL of 406b3b3 and the flow of a99665d, the inputs of
run 8. Run 8 had reused the placement of run 7, so this run is also the
first that built every stage of that layout from one checkout.

1. Verdicts
===========

The three verdicts are given below. Every line of each check is in
``release_signoff.txt``.

.. code-block:: text

   make signoff, signoff run --record:
   SIGNOFF PASS feq: 29 passed; not applicable: frozen, antenna, levels, faults, record

   make signoff, own checks:
   OWN OPEN (power_partial_ratio pending)

   signoff run --release:
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS feq: 30 passed; not applicable: frozen, antenna, levels, faults

The release run compared its 22 main figures with ``runs/signoff.csv`` and
found them within bounds. ``--record`` in ``make signoff`` rewrote that
file with the same content as the committed one. The only own check that
failed is the partial-load power ratio, which ``signoff/pending`` lists.

2. Run 9 against run 8
======================

Every stage of run 9 repeated run 8. The synthesized netlist equals that of
run 7 apart from the checkout path in its source attributes. The placed
database (``3_place.odb``) and the database after the tree (``4_cts.odb``)
hold the same instances, masters, locations and orientations as those of
runs 7 and 8. They were compared as sorted dumps of every instance, 75,336
after placement and 89,713 after the tree. Global route gave the same
slack, and detailed routing the same violation count in each iteration.
The rebuilt LEF, both Liberty models and the SDC equal the committed views
byte for byte, and the layout picture (``release_route.png``) equals that
of run 8. The main figures are given below.

.. table:: Main figures of runs 8 and 9

   ==========================================  ===============  ===============
   Figure                                      Run 8            Run 9
   ==========================================  ===============  ===============
   Setup at SS, func                           +1.4 ps          +1.4 ps
   Hold at FF, func and shift                  +4.5 ps          +4.5 ps
   Port registers from the mean arrival, SS    30.0 ps          30.0 ps
   Register skew and mean insertion, SS        100.2, 338.0 ps  100.2, 338.0 ps
   Standard-cell area                          11,199 um2       11,199 um2
   Placed cells                                86,705           86,705
   Total power, workload, TT                   87.7 mW          87.7 mW
   Standard cells, full load, TT               38.362 mW        38.362 mW
   Partial and mixed load over full            76.0%, 72.8%     76.0%, 72.8%
   Idle over full load                         8.4%             8.4%
   Static IR drop, VDD and VSS                 1.56%, 1.24%     1.56%, 1.24%
   Mutants caught, all and control             90%, 90%         90%, 90%
   ==========================================  ===============  ===============

3. Time and memory
==================

``make signoff`` took 3 hours 10 minutes. The table below splits it.

.. table:: Steps of run 9

   ==============================  ==========  ================
   Step                            Time        Peak memory
   ==============================  ==========  ================
   Synthesis                       3 min       0.5 GB
   Floorplan and placement         8 min       2.3 GB
   Clock tree and its repair       23 min      2.1 GB
   Global route and repair         14 min      3.0 GB
   Detailed route, 8 threads       82 min      27.5 GB
   Fill, report and GDS            8 min       3.8 GB
   Views and ``signoff run``       21 min
   Own checks                      32 min
   ``signoff run --release``       17 min
   ==============================  ==========  ================

4. Not checked
==============

No ``[[fault]]`` is listed in ``signoff/feq.toml``, so neither sign-off run
planted faults of the project's own. Each own check is shown failing on a
damaged input by ``make own-faults``, which was not part of this run. The
notes of the sign-off runs stand as they are printed: ``drc`` ran its deck
on 64 of the die's 320 windows, ``lvs`` traced metal and vias to the cells'
pins without device extraction, ``rtl`` rests 133 of 26,736 compare points
on random cycles, and every figure that includes the SRAMs comes from their
typical-only view.
