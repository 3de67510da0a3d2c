.. ====================================================================
.. release_1_0_1.rst   Run 10, the release run of 1.0.1
.. ====================================================================

==========================
Run 10, release run 1.0.1
==========================

Run 10 is the release run of 1.0.1. The repository was cloned afresh at
commit 6a32ff9 into an empty build folder, and ``make signoff`` ran once in
it at 8 threads. ``signoff run signoff/feq.toml -D variant=base -j 8
--release`` then ran on the same checkout with its own output folder.
Commit 6a32ff9 changes only the views step and its check against release
1.0: the LEF leaves the keep-out free below M5, and both Liberty models are
written with the timing groups of each pin in a fixed order.

1. Verdicts
===========

The three verdicts are given below. Every line of each check is in
``release_1_0_1_signoff.txt``.

.. code-block:: text

   make signoff, signoff run --record:
   PASS  rebuilt      4 of 4 items passed, 0 s
   SIGNOFF PASS feq: 29 passed; not applicable: frozen, antenna, levels, faults, record

   make signoff, own checks:
   OWN OPEN (power_partial_ratio pending)

   signoff run --release:
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS feq: 30 passed; not applicable: frozen, antenna, levels, faults

``lock`` compared three items, since the testbench is now locked beside the
limits. ``--record`` rewrote ``runs/signoff.csv`` with the content of the
committed file, and the figures line of the sign-off run equals that of
run 9.

2. Run 10 against run 9
=======================

The layout repeats run 9. The synthesized netlist equals that of run 9
apart from the checkout path in its source attributes. The placed
database, the database after the tree and the final database hold the
same instances, masters, locations and orientations as those of run 9 in
sorted dumps of every instance (75,336 after placement, 89,713 after the
tree and 190,213 in the final database). Detailed routing gave the same
violation count in each iteration (23,143, 2,676, 1,888, 59, 1, 1, 6 and
0). ``strmcmp`` found no difference between the final GDS files of the two
runs, and ``make picture-final`` drew a picture byte-equal to
``release_route.png``.

The views differ from those of 1.0 only where 1.0.1 changed them. The
rebuilt LEF, both Liberty models and the SDC equal the committed views of
1.0.1 byte for byte. In the FF session, ``write_timing_model`` again put the
``pclk`` group of ``scan_en`` first, and the ordering step moved it back
(``order_liberty: feq_FF.lib: 353 pins, 6 lines moved``). The keep-out
lines of the view check are given below.

.. code-block:: text

   views: removed the keep-out obstructions on M1 M2 M3 M4, cut 0 rectangles below M5 back to its edge (0 remain)
   keep-out (179.046, 140.490) to (197.046, 158.490), closest shape of the block below M5:
     M1    0.036 um  VDD
     M2    0.036 um  VDD
     M3    0.073 um  VSS
     M4    0.078 um  VSS
   VIEWS PASS: 8 views, 353 ports

The obstruction rectangles of the LEF inside the keep-out are counted
below, before and after.

.. table:: LEF rectangles inside the keep-out

   ==========  ==================  ==================
   Layer       1.0                 1.0.1
   ==========  ==================  ==================
   M1          2                   0
   M2          2                   0
   M3          1                   0
   M4          21                  0
   M5 to M9    16 and the VDD pin  16 and the VDD pin
   Implants    0                   0
   ==========  ==================  ==================

``make views-fault`` on the views of this run gave the lines below. The
check failed on the damaged views, on the LEF of 1.0 and on the database
with a VSS stripe drawn across the keep-out, and ``make views-order``
returned both swapped models to the committed files.

.. code-block:: text

   VIEWS FAIL: 2 faults
     feq.lef has no pin irq
     feq_SS.lib does not list port fft_tvalid
   VIEWS FAIL: 4 faults
     feq.lef has 2 obstruction shapes on M1 in the keep-out
     feq.lef has 2 obstruction shapes on M2 in the keep-out
     feq.lef has 1 obstruction shape on M3 in the keep-out
     feq.lef has 21 obstruction shapes on M4 in the keep-out
   VIEWS FAIL: 1 faults
     the database has a shape of VSS on M3 in the keep-out

3. Time and memory
==================

``make signoff`` took 3 hours 36 minutes, of which the flow took 2 hours 37 minutes, against 3 hours 10 minutes in run 9. The
steps are split below. The clock tree step shared the machine with a CI
run and with power measurements. Detailed routing ran alone with the same
iterations as in run 9 but took 12 minutes longer, and the cause was not
looked into.

.. table:: Steps of run 10

   ==============================  ==========  ================
   Step                            Time        Peak memory
   ==============================  ==========  ================
   Synthesis                       4 min
   Floorplan and placement         9 min
   Clock tree and its repair       28 min
   Global route and repair         15 min
   Detailed route, 8 threads       94 min      27.6 GB
   Fill, report and GDS            7 min
   Views                           4 min
   ``signoff run --record``        22 min
   Own checks                      33 min
   ``signoff run --release``       18 min
   ==============================  ==========  ================

4. Not checked
==============

No ``[[fault]]`` is listed in ``signoff/feq.toml``, so neither sign-off run
planted faults of the project's own. ``make own-faults`` was not part of
this run. The notes of the sign-off runs stand as printed in run 9: ``drc``
ran its deck on 64 of the die's 320 windows, ``lvs`` traced metal and vias
to the cells' pins without device extraction, ``rtl`` rests 133 of 26,736
compare points on random cycles, and every figure that includes the SRAMs
comes from their typical-only view. The LEF was read by the view check and
by ``rebuilt``, and no chip floorplan was built against it.
