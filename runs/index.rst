.. ====================================================================
.. index.rst   Table of the flow runs
.. ====================================================================

=================
Mitchell-FEQ runs
=================

Each run below decided something, and each has its own record. Slacks are
at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 27 ps of setup
uncertainty, ideal clocks before the tree. Hold is before any hold repair.

.. table:: Runs

   ====  ==============================  ============  ========  ======  ===========  ========  =====  =========  ==========================
   Run   Stage reached                   RTL           WNS (ps)  TNS     Hold (ps)    Overflow  DRC    Area um2   Record
   ====  ==============================  ============  ========  ======  ===========  ========  =====  =========  ==========================
   1     Detailed placement              9e16a3e       -52       n/a     not run      n/a       n/a    n/a        ``trial_placement.rst``
   2     Detailed placement              70f5510       -21       n/a     not run      n/a       n/a    n/a        ``trial_placement.rst``
   3     Detailed placement              f30c107       +3.75     0       -498 (TNS)   n/a       n/a    9,195 *    ``trial_placement.rst``
   4     GDS, sign-off layout checks     0f26e18       +8.2      0       +8.4 (FF)    0         0      11,129     ``first_route.rst``
   5     GDS, whole sign-off             406b3b3       +9.7      0       +10.4 (FF)   0         0      11,275     ``frozen_route.rst``
   6     GDS, whole sign-off             406b3b3       +12.6     0       +10.9 (FF)   0         0      11,235     ``frozen_route.rst``
   7     Global route, stopped           406b3b3       -28.0 **  -428    +14.2 (FF)   0         n/a    11,382 **  ``clock_tree.rst``
   8     GDS, whole sign-off             406b3b3       +1.4      0       +4.5 (FF)    0         0      11,199     ``clock_tree.rst``
   9     GDS, release run                406b3b3       +1.4      0       +4.5 (FF)    0         0      11,199     ``release.rst``
   10    GDS, release run 1.0.1          406b3b3       +1.4      0       +4.5 (FF)    0         0      11,199     ``release_1_0_1.rst``
   11    Global route, stopped           406b3b3       -7.5 **   -13     +14.1 (FF)   0         n/a    10,519 **  ``clock_hold.rst``
   12    Tree, stopped                   406b3b3       n/a       n/a     n/a          n/a       n/a    n/a        ``clock_hold.rst``
   13    GDS, whole sign-off             406b3b3       -9.3      -21     +4.8 (FF)    0         0      10,514     ``clock_hold.rst``
   14    Global route, stopped           406b3b3       -3.31 **  -11     +19.5 (FF)   0         n/a    11,199 **  ``clock_hold.rst``
   15    GDS, sign-off layout checks     406b3b3       +13.6     0       +4.8 (FF)    0         0      10,514     ``clock_hold.rst``
   16    GDS, release run 1.2            406b3b3       +13.6     0       +4.8 (FF)    0         0      10,514     ``release_1_2.rst``
   17    GDS, release run 1.2.1          406b3b3       +13.6     0       +4.8 (FF)    0         0      10,514     ``release_1_2_1.rst``
   18    Tree, trials, stopped           406b3b3       n/a       n/a     n/a          n/a       n/a    n/a        ``clock_structure.rst``
   19    Global route, stopped           406b3b3       -7.65 **  -48     +14.8 (FF)   0         n/a    10,382 **  ``clock_structure.rst``
   20    GDS, sign-off fails (clocks)    0572762       +14.3     0       +4.0 (SS)    0         0      10,520     ``release_1_3.rst``
   21    GDS, release run 1.3            0572762       +14.3     0       +4.1 (SS)    0         0      10,520     ``release_1_3.rst``
   22    GDS, release run 1.3, rebuilt   0572762       +14.3     0       +4.1 (SS)    0         0      10,520     ``release_1_3.rst``
   ====  ==============================  ============  ========  ======  ===========  ========  =====  =========  ==========================

\* Standard-cell area of the synthesized netlist, before scan swap, repair and
taps. Runs 4 to 6 and 8 to 10 give the standard-cell area of the routed layout,
and their slacks come from ``signoff`` with extracted parasitics. Runs 5 and 6
are the frozen RTL on the frozen outline, run 5 with the synthesis script
of 0f15437 and run 6 with that of f7f15a3.

Run 8 took the placement of run 7 and ran the tree, routing and sign-off
with the flow of a99665d. Run 9, the release run of 1.0, built every stage
from a clean checkout of 70a33a1 and repeated run 8 exactly. Run 10, the
release run of 1.0.1, built every stage from a clean checkout of 6a32ff9,
whose views step leaves the keep-out free in the LEF, and repeated run 9
exactly.

\** Run 7 was stopped at global route, so its figures are the flow's own,
with global-route parasitics, and its area is that of the placed cells.

Runs 11, 12 and 14 took the placement of run 10. Runs 11 and 12 tried the
1.2 flow (chains restitched along the tree, hold margins measured on run
10) at 4 threads, run 12 with a tree without dummy loads, and were stopped
at global route and at the tree. Run 13 built the 1.2 flow of 881c93e,
which also repaired setup to 10 ps, from a clean checkout at 8 threads.
Run 14 took main at eb565c8, with the 1.2 steps off, through the tree and
global route at 8 threads and rebuilt the databases of run 10 at both
stages instance for instance.

Run 15 took a copy of run 13's build and ran its density-fill stage with
the setup ECO of ``flow/eco_setup.tcl``, which swapped six cells of the
worst paths to their SLVT twins without new routing, then the final
report, the GDS, the views and a sign-off without ``--record`` (``record``
failed on the area, which moved from the recorded 11,199 um2, and the
tree-order fault failed, because run 13's chain record predates the
``order tree`` line that the scan check reads). Run 16, the release run of
1.2, built every stage from a clean checkout of 3f07768 and repeated run
15's final database.

Run 17, the release run of 1.2.1, built every stage from a clean checkout
of 2ddeb62, whose flow is that of 1.2 and whose shift constraints clock
every register in any timer, and repeated run 16's placement instance for
instance. Run 18 is a set of tree-stage sessions of ``make cts-trial`` on
the placement of run 16 at one thread each (builder settings, leaf buffer
sizes and a prototype trunk), each stopped after the tree with a placement
estimate. Run 19 took the placement of run 16 through the tree and global
route at 4 threads twice, with the leaf buffers below the gates taken to
BUFx6f and to BUFx8 (``FEQ_LEAF_MASTER``); its row gives the BUFx6f run.

Run 20 laid out the RTL of 1.3 (commit 0572762, with the three repairs)
with the flow of 1.2.1 from a clean checkout at 8 threads, and its checks
ran in a clean clone of d3080de with its build. Its sign-off fails on one
port register's clock arrival (46.6 ps from the mean against 44.45 ps),
and every other check passed.

Run 21 took a copy of run 20's build and reran the density-fill stage,
the final report and the GDS with the port skew ECO of 4df8354, which
swapped two clock buffers to their SLVT twins and brought that register to
39.3 ps. ``make signoff`` then ran in a clean clone of 17a405b with that
build, followed by the release run (``release_1_3.rst``).

Run 22 rebuilt the layout of 1.3 by one ``make signoff`` from a clean
checkout of bf4167a into an empty build folder at 8 threads, the port skew
ECO included, and then ran the release run on the same checkout. It gave
the figures and views of run 21 (``release_1_3.rst`` section 8).
