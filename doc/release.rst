.. ====================================================================
.. release.rst   Release notes of the feq hard macro
.. ====================================================================

==========================
Mitchell-FEQ release notes
==========================

1. Release 1.3
==============

Release 1.3 (commit 17a405b) is not signed off, because it misses the
partial-load power target (76.3% of full load at 4 bits a subcarrier
against 65%, ``runs/power_partial.rst``). Run 22, its release run, rebuilt
the layout by one ``make signoff`` from a clean checkout into an empty
build folder, the port skew ECO included. It gave ``SIGNOFF PASS feq: 30
passed``, with ``OWN OPEN (power_partial_ratio pending)`` from the own
checks, and ``signoff run --release`` gave ``SIGNOFF PASS feq: 31
passed`` on the same checkout (``runs/release_1_3.rst``).

Release 1.3 repairs three faults of the RTL and the hand-off views of
1.2.1, and lays the block out again with the outline, pins, macros and
keep-out of 1.2.1. The previous release, 1.2.1, is commit 2ddeb62, and it
stays buildable from its own checkout. The changes are listed below with
the tests that fail on 1.2.1 and pass on 1.3.

.. table:: Changes in release 1.3

   ===================================  ==================================================  =============================
   Change                               Fault in 1.2.1                                      Failing test
   ===================================  ==================================================  =============================
   Each event toggle flips again only   Two events of one kind less than about 11 ``clk``   Bench runs ``framing`` and
   once ``pclk`` has returned it, and   cycles apart flipped the toggle twice between two   ``tables``: pairs of first
   events meanwhile are held pending    ``pclk`` samples, so neither reached ``ERROR``      beats, of cut tables and of
                                                                                            discarded tables
   The APB side tracks the toggles      Events up to about 28 ``clk`` cycles after          Bench runs ``resets`` and
   only while either side is in reset   ``rst_n`` rose, or 6 ns after the APB side left     ``framing``: events after
                                        reset, were taken into the reference and lost       each release
   A first table word with              Such a table of 512 words was loaded as well        Bench run ``tables``
   ``tbl_tlast`` is a malformed table   formed
   Hand-off SDC and Liberty models of   The views were written from the flow's SDC, so      ``make views-fault``, fault
   each sign-off mode                   ``scan_en`` had hold arcs alone and no setup was    ``views_1_2_1``
                                        timed from it in any mode
   ===================================  ==================================================  =============================

The new bench cases run after the final checks of three runs, so the
stimulus and the figures of every run before them, and the power runs as a
whole, are unchanged. The event crossing has a new synchronizer
(``u_core_regs.u_sync_taken``), listed with the others in
``signoff/feq.toml``, and run ``resets`` starts each reset alone and both,
at 40 ns, in 45 one-cycle steps across it. The views are now an SDC and
slow and fast models for each of the modes ``func`` and ``shift``
(``doc/integration.rst`` section 5).

The flow is that of 1.2.1 up to routing. The setup ECO of 1.2 is no longer
a stage, because setup met its margin on the routed database. A port skew
ECO takes the place of that stage (``flow/eco_port_skew.tcl``). It takes
clock buffers above a port register that routing left more than 40 ps
after the mean clock arrival to their SLVT twins, which have the same
size and pins, so no wire changes. In run 21 it swapped two buffers above
``u_front/u_constants/term_restart``, which moved that register from 46.6
to 39.3 ps after the mean at SS, against the 44.45 ps that the port
budgets allow. The main figures are compared below with release 1.2.1.

.. table:: Release 1.3 against release 1.2.1

   ======================================  ===================  ===================
   Figure                                  Run 17 (1.2.1)       Run 21 (1.3)
   ======================================  ===================  ===================
   Setup at SS, func                       +13.6 ps             +14.3 ps
   Setup at SS, shift                      +130.1 ps            +95.1 ps
   Hold, func and shift                    +4.8 ps at FF        +4.1 ps at SS,
                                                                +4.3 ps at FF
   Port registers from the mean at SS      34.2 ps              39.3 ps
   Register skew of ``clk`` at SS          102.7 ps             113.4 ps
   Mean register clock arrival at SS       338.2 ps             330.8 ps
   Clock tree and gates, full load         11.722 mW            11.625 mW
   Standard-cell area                      10,514 um2           10,520 um2
   Placed standard cells                   77,296               77,180
   ======================================  ===================  ===================

The verdicts of run 21 are given below.

.. code-block:: text

   make signoff, signoff run --record:
   SIGNOFF PASS feq: 30 passed; not applicable: frozen, antenna, levels, record

   make signoff, own checks:
   OWN OPEN (power_partial_ratio pending)

   signoff run --release:
   PASS  faults       17 of 17 items passed, 800 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS feq: 31 passed; not applicable: frozen, antenna, levels

Standard-cell power of run 21 at TT: full 37.670 mW, ``partial4``
28.759 mW (76.3%), mixed 27.471 mW (72.9%) and idle 3.505 mW (9.3%), the SRAMs apart. The
partial-load row stays in ``signoff/pending`` with these figures, and
release 1.3 is not counted as an attempt on it.

2. Release 1.2.1
================

Release 1.2.1 keeps the layout of release 1.2 and repairs the timing
coverage of shift mode. The shift constraints held ``scan_en`` at 1 at its
port, which closes every clock gate in a timer that reads the kit's
Liberty as shipped, so such a timer clocked only the 369 ungated register
and SRAM clock pins of 8,597 in shift mode. The sign-off command, which
reads the gates' clock arcs without their conditions, clocked all 8,589
register clock pins in shift mode in runs 10 and 16 as well, but no mode
timed the SE pins of the 225 clock gates. ``constraints/feq_shift.sdc``
now holds SE at 1 on the scan flops' pins, gives ``scan_en`` its budget
against both clocks and bounds its cross-clock copies at 2889 ps, and the
own clock report runs in both modes and fails on a register clock pin
without an arrival (fault ``shift_case_1_2``). Run 17, its release run,
built commit 2ddeb62 from a clean checkout and repeated run 16's layout
(``runs/release_1_2_1.rst``). The previous release, 1.2, is commit
3f07768, and it stays buildable from its own checkout.

The targets set for the next release are compared below with release 1.2.

.. table:: Targets of the next release, run 16 against run 17

   ======================================  ===================  ===================  ==========================
   Figure                                  Run 16 (1.2)         Run 17 (1.2.1)       Target
   ======================================  ===================  ===================  ==========================
   Registers clocked in shift mode         8,589 at sign-off,   8,589 at sign-off,   every register, met
                                           369 of 8,597 pins    8,597 of 8,597
                                           with kit Liberty     with kit Liberty
   Register skew at SS                     102.7 ps             102.7 ps             at most 60 ps, missed
   Mean register clock arrival at SS       338.2 ps             338.2 ps             at most 300 ps, missed
   Clock tree and gates, full load         11.722 mW            11.722 mW            at most 9.96 mW, missed
   Hold cells                              3,599                3,599                no more, met
   Standard-cell area                      10,514 um2           10,514 um2           no more, met
   Setup at SS, func                       +13.6 ps             +13.6 ps             no worse, met
   Hold at FF, func and shift              +4.8 ps              +4.8 ps              no worse, met
   Placed standard cells                   77,296               77,296
   ======================================  ===================  ===================  ==========================

The aims of +20 ps setup and +10 ps hold are not met. The clock structure
that the three missed targets need was measured, planned, reviewed and
tried at the tree stage and at global route, and none of it is built into
the flow (``runs/clock_structure.rst``, specification section 6,
``doc/design_review.rst`` section 4). The verdicts of run 17 are given
below.

.. code-block:: text

   make signoff, signoff run --record:
   SIGNOFF PASS feq: 30 passed; not applicable: frozen, antenna, levels, record

   make signoff, own checks:
   OWN OPEN (power_partial_ratio pending)

   signoff run --release:
   SIGNOFF PASS feq: 31 passed; not applicable: frozen, antenna, levels

Standard-cell power of run 17 at TT equals that of run 16: full 37.643 mW,
``partial4`` 28.590 mW (75.9%), mixed 27.350 mW (72.7%) and idle 3.217 mW
(8.5%), the SRAMs apart. The partial-load row stays in ``signoff/pending``
with these figures, and release 1.2.1 is not counted as an attempt on it.

3. Release 1.2
==============

Release 1.2 recovers area and power on the frozen RTL (406b3b3) with the
outline, pins, macros, keep-out and view interface of 1.0.1 kept. Its
flow restitches the scan chains along the clock tree after the clock fix,
so that a chain takes the flops of one leaf together, and repairs hold to
15 ps with 16 ps of hold uncertainty on the SRAM clock pins, the margins
measured on run 10, and setup to 10 ps at the tree and at global route
(``runs/clock_hold.rst``). A setup ECO then swaps cells of the worst paths
on the routed database to their SLVT twins of the same size and pins, so
that no wire changes (``flow/eco_setup.tcl``, ``flow/eco_apply.tcl``).
Run 16, its release run, built commit 3f07768 from a clean checkout
(``runs/release_1_2.rst``). The previous release, 1.0.1, is commit
6a32ff9, and it stays buildable from its own checkout.

The targets of 1.2 are compared below with release 1.0.1 (run 10).

.. table:: Targets of release 1.2, run 10 against run 16

   ======================================  ===================  ===================  =====================
   Figure                                  Run 10 (1.0.1)       Run 16 (1.2)         Target
   ======================================  ===================  ===================  =====================
   Hold buffers                            12,993               3,599                at most 6,000, met
   Register skew at SS                     100.2 ps             102.7 ps             at most 60 ps, missed
   Mean register clock arrival at SS       338.0 ps             338.2 ps             below 338.0, missed
   Clock tree, gates, split buffers        11.73 mW             11.722 mW            15% lower, missed
   Standard-cell area                      11,199 um2           10,514 um2           lower, met
   Setup at SS, func                       +1.4 ps              +13.6 ps             no worse, met
   Hold at FF, func and shift              +4.5 ps              +4.8 ps              no worse, met
   Placed standard cells                   86,705               77,296
   ======================================  ===================  ===================  =====================

The aim of +10 ps setup is met and that of +10 ps hold is not. The skew
is the spread between the 222 gate domains, set by the depth at which
each gate hangs, and neither the restitch nor the ECO changes the tree.
The verdicts of run 16 are given below.

.. code-block:: text

   make signoff, signoff run --record:
   SIGNOFF PASS feq: 30 passed; not applicable: frozen, antenna, levels, record

   make signoff, own checks:
   OWN OPEN (power_partial_ratio pending)

   signoff run --release:
   SIGNOFF PASS feq: 31 passed; not applicable: frozen, antenna, levels

Standard-cell power of run 16 at TT, from the own power check on the
routed netlist with SPEF (SRAMs apart, whose figures are estimates), is
given below against run 10.

.. table:: Standard-cell power, run 10 against run 16, mW

   ============  ==================  ==================
   Load          Run 10 (1.0.1)      Run 16 (1.2)
   ============  ==================  ==================
   Full          38.362              37.643
   ``partial4``  29.153 (76.0%)      28.590 (75.9%)
   Mixed         27.911 (72.8%)      27.350 (72.7%)
   Idle          3.210 (8.4%)        3.217 (8.5%)
   ============  ==================  ==================

The partial-load row stays in ``signoff/pending`` with the figures of run
16; release 1.2 is not counted as an attempt on it. ``make signoff`` took
4 hours 6 minutes at 8 threads. Run 13 built the same flow without the ECO from a clean
checkout of 881c93e and missed setup by 9.3 ps, and run 15 tried the ECOs
on its routed database (``runs/clock_hold.rst``, sections 15 and 16).

4. Release 1.0.1
================

Release 1.0.1 changes the hand-off views of release 1.0 and nothing else.
The RTL, the flow up to the routed database, the database itself and the
GDS are those of 1.0, and the block still keeps its cells and its M1 to M4
wires out of the keep-out. The changes are listed below with their reasons.

.. table:: Changes in release 1.0.1

   ===============================  ==================================================
   Change                           Reason
   ===============================  ==================================================
   The LEF has no obstruction and   The keep-out belongs to the chip's process
   no pin below M5 in the keep-out  monitor, and the LEF of 1.0 obstructed M1 to M4
                                    over the whole square (26 rectangles)
   Timing groups of each Liberty    ``write_timing_model`` emits the two groups of
   pin are written in a fixed       ``scan_en`` in either order, so a clean rebuild
   order                            of 1.0 can fail ``rebuilt`` on order alone
   The view check fails on a LEF    The LEF of 1.0 is kept as a bad input of
   shape below M5 in the keep-out,  ``make views-fault``
   and on a database shape there
   ===============================  ==================================================

The committed views of 1.0.1 were written by ``make views`` from the routed
database of run 9. The LEF differs from that of 1.0 only in M1 to M4
obstructions within 0.9 um of the keep-out, and each Liberty model only in
the order of the two timing groups of ``scan_en``.

The layout of 1.0.1 is that of run 10, its release run
(``runs/release_1_0_1.rst``): a ``make signoff`` from a clean checkout of
commit 6a32ff9, followed by ``signoff run signoff/feq.toml --release`` on
the same checkout. Run 10 repeated run 9 instance for instance, its GDS
compared equal, and it rebuilt every committed view byte for byte. Its
verdicts are given below.

.. code-block:: text

   SIGNOFF PASS feq: 29 passed; not applicable: frozen, antenna, levels, faults, record
   OWN OPEN (power_partial_ratio pending)
   SIGNOFF PASS feq: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure of 1.0 in section 6 stands for 1.0.1. The commits after
6a32ff9 add the 1.2 flow behind its switch (section 3), the project's own
faults, which the sign-off plants in copies of the build, the hold and
clock census, documents, run records and power measurements. Release 1.0 stays buildable from its own checkout
of 70a33a1, where a clean rebuild can fail ``rebuilt`` on the order of the
``scan_en`` groups alone.

5. Release 1.0
==============

Release 1.0 is the frozen RTL of commit 406b3b3 implemented as one flat
ASAP7 hard macro of 197.046 x 158.490 um with eight ``fakeram_256x64``
SRAMs, at 889 ps on ``clk`` and 10 ns on ``pclk``. Its layout is that of
run 9, the release run (``runs/release.rst``): a ``make signoff`` from a
clean checkout of commit 70a33a1, followed by ``signoff run
signoff/feq.toml --release`` on the same checkout. The commits after
70a33a1 change only documents and run records.

4.1 Contents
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

6. Sign-off of release 1.0
==========================

The verdicts of run 9 are given below: the sign-off of ``make signoff``
(``signoff run --record``), its own checks, and the release run.

.. code-block:: text

   SIGNOFF PASS feq: 29 passed; not applicable: frozen, antenna, levels, faults, record
   OWN OPEN (power_partial_ratio pending)
   SIGNOFF PASS feq: 30 passed; not applicable: frozen, antenna, levels, faults

The lines of each check are in ``runs/release_signoff.txt``, and the main
figures in the README and in ``runs/signoff.csv``. Setup at SS is +1.4 ps
and hold at FF +4.5 ps, both with 5% OCV on extracted parasitics. The
views that run 9 rebuilt equal the committed ones byte for byte.

7. Open items
=============

One target of the specification is missed. It is listed below with the
figures of run 21. Three clock targets set after release 1.2 are also
missed (sections 1 and 2): register skew, mean clock arrival and clock
tree power.

.. table:: Open items of release 1.3

   ==================================  ==============================  ==================================================
   Item                                Figure                          Cause
   ==================================  ==============================  ==================================================
   Partial-load standard-cell power    76.3% of full load at 4 bits    About 14.5 mW of partial load does not follow the
                                       a subcarrier, against 65%       load (run 9). Five attempts, the fifth a budget
                                                                       that reaches at best 66.6%
                                                                       (``runs/power_partial.rst``)
   ==================================  ==============================  ==================================================

8. Rebuilding
=============

The macro rebuilds from a clean checkout with the installed tools that the
README lists. ``build/`` may be a link to a cache folder.

.. code-block:: text

   make signoff                          # layout, views, sign-off, own checks
   signoff run signoff/feq.toml --release
   make views-commit                     # only after a change of the layout

``make signoff`` took 3 hours 37 minutes in run 17 on 8 threads, of which
the flow took 2 hours 35 minutes and detailed routing 91 minutes at 26.1 GB
of memory. The flow of run 20 took 4 hours 47 minutes, with detailed
routing at 178 minutes and 26.3 GB. The flow runs with a fixed thread count of 8, because its
results repeat exactly only at a fixed count, and the committed views are
compared with the rebuilt ones at every sign-off run.
