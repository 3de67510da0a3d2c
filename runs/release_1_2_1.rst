.. ====================================================================
.. release_1_2_1.rst   Run 17, the release run of 1.2.1
.. ====================================================================

==========================
Run 17, release run 1.2.1
==========================

Run 17 is the release run of 1.2.1. The repository was cloned afresh at
commit 2ddeb62 into an empty build folder, and ``make signoff`` ran once in
it at 8 threads. ``signoff run signoff/feq.toml -D variant=base -j 8
--release`` then ran on the same checkout with its own output folder. The
flow of 2ddeb62 is that of release 1.2. The commit changes the shift
constraints, so that every register is clocked in shift mode in any timer,
makes the own clock report read both modes, and adds the clock structure
picture and the fault ``shift_case_1_2``. It also takes ``scripts/balance``
out of the repository, the balancing step of ``runs/clock_hold.rst``
section 14, which was never a stage of the flow.

1. Verdicts
===========

The three verdicts are given below. Every line of each check is in
``release_1_2_1_signoff.txt``.

.. code-block:: text

   make signoff, signoff run --record:
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  slack        36 of 36 items passed, 182 s
   PASS  faults       14 of 14 items passed, 371 s
   SIGNOFF PASS feq: 30 passed; not applicable: frozen, antenna, levels, record

   make signoff, own checks:
   OWN OPEN (power_partial_ratio pending)

   signoff run --release:
   PASS  faults       16 of 16 items passed, 527 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS feq: 31 passed; not applicable: frozen, antenna, levels

2. Shift mode
=============

The shift constraints of 1.0 to 1.2 held ``scan_en`` at 1 at its port.
Every clock gate's SE pin is on ``scan_en``, and a gate whose SE or ENA is
held at 1 passes no clock edge in OpenSTA with the kit's Liberty, whose
gate clock arcs carry the condition ``(ENA) + (!ENA * SE)``. On the routed
database of run 16 at SS with its SPEF, OpenSTA with those files clocks 369
of the 8,597 register and SRAM clock pins under the constraints of 1.2 and
all 8,597 under those of 1.2.1, and ``make check-clocks-fault`` shows the
own clock report failing on the constraints of 1.2 (8,228 pins without an
arrival). ``signoff`` reads its own copy of the kit's Liberty, in which
those arcs carry no condition, so its shift mode clocked every register in
1.2 too. Its timing tables of runs 10 and 16 hold 8,589 register clock pins
with an arrival in both modes at SS, TT and FF, and its shift-mode hold
checks covered the SI pins of all 8,589 scan flops. What no mode timed in
1.0 to 1.2 was the SE pin of the 225 clock gates, which the case analysis
on the port made constant. The endpoints that sign-off times are given
below, from the timing tables of runs 16 and 17.

.. table:: Endpoints timed at sign-off, run 16 (1.2) against run 17 (1.2.1)

   ================================  ==============  ==============
   Figure                            Run 16          Run 17
   ================================  ==============  ==============
   Register clock pins with a        8,589, 8,589    8,589, 8,589
   clock arrival, func and shift
   Setup endpoints, func             18,091          18,091
   Setup endpoints, shift            18,533          18,983
   Hold endpoints, func              18,027          18,027
   Hold endpoints, shift             18,027          18,252
   Timed endpoints (figure)          36,116          36,341
   Gate SE pins timed in shift       0               225 hold, 450 setup
   ================================  ==============  ==============

Holding SE at the flops leaves ``scan_en`` a timed input of the gates. Its
budget (20% of the 10 ns shift period) was given against ``clk`` alone,
and the two APB gates of ``pclk`` then failed setup by 1.85 ns in a trial
sign-off, because the crossing bound of 889 ps counted the 2000 ps outside
the block. The enable is now given against both clocks, and the copy that
one clock launches into the other clock's gates is bounded at 2889 ps, the
outside delay and the crossing bound together (``constraints/feq_shift.sdc``).
A false path on those copies failed the sign-off's ``constrained`` check,
which wants every crossing bounded. The worst shift-mode paths before and
after are given below.

.. table:: Worst shift-mode paths, run 16 against run 17

   ==========  ===========================================================  ===========================================================
   Check       Run 16 (1.2)                                                 Run 17 (1.2.1)
   ==========  ===========================================================  ===========================================================
   Setup, SS   +606.0 ps, ``u_core_regs/rdata[0]`` to ``u_apb/prdata[0]``   +130.1 ps, ``scan_en`` to
               (crossing, 889 ps bound)                                     ``u_back/u_output/g_entry[3].u_gate/u_icg/SE`` (``pclk``
                                                                            copy, 2889 ps bound)
   Hold, FF    +4.8 ps, ``tbl_tdata[12]`` to                                +4.8 ps, the same path
               ``u_front/u_tbl_in/push_data[12]/D``
   ==========  ===========================================================  ===========================================================

3. Run 17 against run 16
========================

Run 17 repeats the layout of run 16. Its placement equals run 16's instance
for instance (75,336 instances in sorted dumps of ``3_place.odb``), detailed
routing gave the same violation count in each iteration, the setup ECO made
the same six swaps (``6_0_eco_swaps.txt`` equal), and the final DEF and the
final netlist equal run 16's byte for byte. The GDS differs from run 16's
only in its time stamps (``strmcmp`` finds no difference), and ``make
picture-final`` drew a picture byte-equal to ``release_1_2_route.png``.
The committed views of 1.2 are therefore those of 1.2.1 too (``rebuilt``).
``make clock-picture`` drew ``release_1_2_1_clock.png`` from run 17's
routed database.

4. Figures of release 1.2.1
===========================

The targets set for the next release are given below with the figures of
runs 16 and 17, at SS unless the row says otherwise. The layout of run 17
is that of run 16, so only the shift-mode coverage changed.

.. table:: Figures of release 1.2.1 against release 1.2 and the next release's targets

   ======================================  ========================  ========================  ==========================
   Figure                                  Run 16 (1.2)              Run 17 (1.2.1)            Target of the next
                                                                                               release
   ======================================  ========================  ========================  ==========================
   Registers clocked in shift mode at      8,589 of 8,589 by         8,589 of 8,589 by         every register of ``clk``
   sign-off                                ``signoff``, 369 of       ``signoff``, 8,597 of     and ``pclk``, met
                                           8,597 pins in a timer     8,597 pins in a timer
                                           with the kit's Liberty    with the kit's Liberty
   Register skew of ``clk``                102.7 ps                  102.7 ps                  at most 60 ps, missed
   Mean register clock arrival of ``clk``  338.2 ps                  338.2 ps                  at most 300 ps, missed
   Clock tree and gates, full load, TT     11.722 mW                 11.722 mW                 at most 9.96 mW, missed
   Hold cells                              3,599                     3,599                     no more, met
   Standard-cell area                      10,514 um2                10,514 um2                no more, met
   Setup at SS, func                       +13.6 ps                  +13.6 ps                  no worse, met; aim of
                                                                                               +20 ps missed
   Hold at FF, func and shift              +4.8 ps                   +4.8 ps, every register   no worse, met; aim of
                                                                     in both modes             +10 ps missed
   Standard cells                          77,296                    77,296
   Port registers from the mean, SS        34.2 ps                   34.2 ps                   44.45 ps, met
   Clock pin slew at TT                    34.2 ps                   34.2 ps                   60 ps, met
   SLVT share of cells                     26.3%                     26.3%                     35%, met
   Flops behind clock gates                95.8%                     95.8%                     90%, met
   Static IR drop, VDD and VSS             1.57%, 1.24%              1.57%, 1.24%              3%, met
   ======================================  ========================  ========================  ==========================

Latency (566 cycles), throughput (512 cycles a symbol), DRC, LVS,
equivalence, the bench on both netlists, ``faults`` and ``rebuilt`` passed
as listed in ``release_1_2_1_signoff.txt``. The clock tree power is the
tree and gate share of ``make check-power`` (its ``clock tree and gates``
row). Standard-cell power at TT from the same check on the routed netlist
with SPEF, the SRAMs apart (their figures come from a typical-only view and
are estimates), is given below.

.. table:: Standard-cell power, mW

   ============  ==================  ==================
   Load          Run 16 (1.2)        Run 17 (1.2.1)
   ============  ==================  ==================
   Full          37.643              37.643
   ``partial4``  28.590 (75.9%)      28.590 (75.9%)
   Mixed         27.350 (72.7%)      27.350 (72.7%)
   Idle          3.217 (8.5%)        3.217 (8.5%)
   ============  ==================  ==================

The partial-load row stays in ``signoff/pending`` with these figures, and
this release is not counted as an attempt on it.

5. Clock structure
==================

The clock structure of the next release was measured, planned, reviewed and
tried at the tree stage in this release's work, and none of it is built into
the flow. ``runs/clock_structure.rst`` holds the measurement of run 16's
tree, the tree-stage trials (run 18) and the leaf buffers in the flow (run
19), specification section 6 the plan with its derived figures, and
``doc/design_review.rst`` section 4 the 17 findings of its review. The
skew, mean arrival and clock power targets are missed for the causes given
there: the skew is the spread between gate domains attached at different
depths, which no setting of the tree builder moves, the prototype trunk
reached 118.6 ps at best because its taps carry unequal loads and the
builder deepens the trees below large gates, and the leaf sizing that cuts
the clock group by 24% adds about 300 hold cells and breaks the
port-register limit in the flow.

6. Time and memory
==================

``make signoff`` took 3 hours 37 minutes, of which the flow took 2 hours
35 minutes. The steps are split below, from the logs of the flow and the
times of the files.

.. table:: Steps of run 17

   ==============================  ==========  ================
   Step                            Time        Peak memory
   ==============================  ==========  ================
   Synthesis                       4 min
   Floorplan and placement         11 min
   Clock tree and its repair       30 min
   Global route and repair         10 min
   Detailed route, 8 threads       91 min      26.1 GB
   Fill and setup ECO              3 min       2.5 GB
   Report and GDS                  6 min
   Views                           3 min
   ``signoff run --record``        24 min
   Own checks                      34 min
   ``signoff run --release``       25 min
   ==============================  ==========  ================

The tree-stage trials of run 18 and the two runs of run 19, at one and at
four threads, ran beside the flow from its clock tree stage to its
detailed routing. The own clock report now runs in both modes at three
corners, 6 minutes against 3.

7. Not checked
==============

``make own-faults`` and ``make hold-census`` were not part of this run, and
the hold cells are counted from run 16, whose routed database run 17
repeats. The project's faults ran inside both sign-off runs
(``faults``), among them ``shift_case_1_2``, which puts the shift
constraints of 1.2 back and shows the own clock report failing on them.
The notes of the sign-off runs stand as printed: ``drc`` ran its deck on
64 of the die's 320 windows, ``lvs`` traced metal and vias to the cells'
pins without device extraction, ``rtl`` compared only with ``scan_en`` and
``test_mode`` at 0 and rests 134 of 26,736 compare points on random
cycles, and every figure that includes the SRAMs comes from their
typical-only view. No timer other than ``signoff`` and OpenSTA read the new
shift constraints.
