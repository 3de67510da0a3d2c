.. ====================================================================
.. release.rst   Release notes of the feq hard macro
.. ====================================================================

==========================
Mitchell-FEQ release notes
==========================

1. Release 1.0
==============

Release 1.0 is the frozen RTL of commit 406b3b3 implemented as one flat
ASAP7 hard macro of 197.046 x 158.490 um with eight ``fakeram_256x64``
SRAMs, at 889 ps on ``clk`` and 10 ns on ``pclk``. Its layout is that of
run 8 (``runs/index.rst``). The release run, a ``make signoff`` from a
clean checkout of one commit followed by ``signoff run signoff/feq.toml
--release``, has not been made, so 1.0 is a candidate and this note gives
the figures of run 8.

1.1 Contents
------------

The repository holds everything that rebuilds the macro. The table lists
its parts.

.. table:: Contents of release 1.0

   ===============================  ==================================================
   Part                             Where
   ===============================  ==================================================
   Specification and interface      ``doc/specification.rst``, ``doc/interface.rst``
   Integration notes                ``doc/integration.rst``
   Reference model and vectors      ``model/``, ``tests/cases/``
   RTL                              ``rtl/``, files listed in ``design.json``
   Testbench                        ``tb/feq_tb.sv``
   Constraints                      ``constraints/feq_func.sdc``, ``feq_shift.sdc``
   Flow scripts                     ``flow/``, ``Makefile``
   Own checks and fault inputs      ``scripts/``, ``tests/faults/``
   Sign-off configuration           ``signoff/``
   Hand-off views, committed        ``views/feq.lef``, ``feq_SS.lib``, ``feq_FF.lib``,
                                    ``feq.sdc``
   Hand-off views, rebuilt          GDS, netlist and SPEF at SS and FF (``make views``)
   Run records                      ``runs/``
   ===============================  ==================================================

2. Sign-off
===========

``signoff run signoff/feq.toml --record`` on run 8, with the views of that
run committed, gave the verdict below. The own checks of ``make
signoff-only`` gave the second line.

.. code-block:: text

   SIGNOFF PASS feq: 29 passed; not applicable: frozen, antenna, levels, faults, record
   OWN OPEN (power_partial_ratio pending)

The main figures are in the README and in ``runs/signoff.csv``. Setup at
SS is +1.4 ps and hold at FF +4.5 ps, both with 5% OCV on extracted
parasitics.

3. Open items
=============

One target of the specification is missed, and the release procedure has
not been run. Both are listed below, with figures of run 8.

.. table:: Open items of release 1.0

   ==================================  ==============================  ==================================================
   Item                                Figure                          Cause
   ==================================  ==============================  ==================================================
   Partial-load standard-cell power    76.0% of full load at 4 bits    About 14.5 mW of partial load does not follow the
                                       a subcarrier, against 65%       load; four changes tried (``runs/power_partial.rst``)
   Release run                         not made                        ``make signoff`` from a clean checkout and
                                                                       ``signoff run --release`` are still to run
   ==================================  ==============================  ==================================================

4. Rebuilding
=============

The macro rebuilds from a clean checkout with the installed tools that the
README lists. ``build/`` may be a link to a cache folder.

.. code-block:: text

   make signoff                          # layout, views, sign-off, own checks
   signoff run signoff/feq.toml --release
   make views-commit                     # only after a change of the layout

``make signoff`` takes about 2.5 hours on 8 threads and 27 GB of memory in
detailed routing. The flow runs with a fixed thread count of 8, because its
results repeat exactly only at a fixed count, and the committed views are
compared with the rebuilt ones at every sign-off run.
