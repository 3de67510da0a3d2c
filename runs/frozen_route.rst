.. ====================================================================
.. frozen_route.rst   Frozen RTL to GDS and the whole sign-off
.. ====================================================================

========================================
Frozen RTL to GDS and the whole sign-off
========================================

The RTL was frozen at 406b3b3, and the outline was fixed from its scan
netlist at 52% and 1.25:1 (core 192.726 x 154.170 um, die 197.046 x
158.490 um, 31,229.8 um2). The frozen RTL was then taken to GDS twice, and
``make signoff`` ran the whole ``signoff run`` in both modes and the
project's own checks on each layout.

1. Changes since the first routed layout
========================================

The first routed layout (``first_route.rst``) failed ``clocks`` on an 82 ps
clock pin slew at TT and ``electrical`` on data slews up to 335.5 ps. The
slow pins hung on a gated subtree of the table input queue, whose ICGx1
drove its root buffer over 36 um. The flow now takes every register gate of
more than eight sinks to ICGx4 before the tree is built, so that the tree
is balanced with the final gate, and splits each leaf whose register clock
pins estimate above 40 ps at SS after it (``flow/cts.tcl``,
``flow/clock_fix.tcl``). Repair aims at a 20% slew and 10% capacitance
margin.

A first ``signoff run --only gatesim,rtl`` on the placed database of the
frozen RTL found two faults that no earlier run had looked for.
``gatesim`` failed from random start states, because the LLR port showed
its registers' start values for up to three cycles before the synchronized
reset closed it. The specification allows that window, so the bench now
ignores beats before the first ``rst_n`` release, and the specification
and the integration notes state it. ``rtl`` failed on 322 of 8,813
registers whose names no longer matched the RTL: synthesis had merged the
words of the four-entry input queues in pairs, moved the CORDIC step
register behind its angle ROM and folded ``pending_beat[104]`` to a
constant. ``flow/synth.tcl`` now maps memories word by word before the
synthesis passes and keeps that bit, which took the netlist from 72,809 to
72,038 cells as ``signoff`` counts them.

2. Runs
=======

Run 5 is the frozen RTL with the synthesis script before that change (flow
of 0f15437, variant ``base``), run 6 the same RTL with it (flow of
f7f15a3, variant ``frozen``). Both ran on the same outline. The table below
gives the stage figures of each.

.. table:: Stage figures, setup at SS and hold at FF

   ==================  ==================  ==================
   Figure              Run 5               Run 6
   ==================  ==================  ==================
   Synthesized cells   72,809              72,038
   Clock tree, repair  setup 0.0 ps,       setup -1.6 ps,
                       hold -21.1 ps       hold -49.7 ps
   Global route        setup -16.1 ps,     setup -3.5 ps,
                       hold +14.1 ps       hold +15.5 ps
   Detailed route      76 min on 8         110 min on 6
                       threads, 27 GB      threads, 27 GB
   Final (flow STA)    setup +9.7 ps,      setup +12.6 ps,
                       hold +10.4 ps       hold +10.9 ps
   ==================  ==================  ==================

3. Sign-off
===========

``make signoff`` ran ``signoff run signoff/feq.toml --record`` with
extracted parasitics, 5% derates, modes ``func`` and ``shift`` at SS and
FF and TT for power and drop, and then the own checks. The command itself
took 18 to 21 minutes on 6 to 8 threads, and the own checks 28 to 35
minutes more. Run 6 ended ``SIGNOFF OPEN`` and ``OWN OPEN``, with every
miss in ``signoff/pending``. The lines of that run are in
``frozen_route_signoff.txt``.

.. table:: Sign-off checks that did not pass

   ============  ==================================  ==================================
   Check         Run 5                               Run 6
   ============  ==================================  ==================================
   rtl           322 of 8,813 registers unmatched    passed, 133 of 26,736 points
                 or differing (synthesis names)      rest on random cycles
   clocks        port registers 57.7 ps from the     87.4 ps, 45 of 261, FFT pin
                 mean at SS against 44.45 ps,        registers
                 23 of 262, table pin registers
   electrical    8 pins at FF up to 326.2 ps         18 pins at FF up to 326.2 ps
                 against 320 ps                      against 320 ps
   ============  ==================================  ==================================

Every other check passed on both runs: lock, design, bench, coverage,
mutants, gatesim, size, equiv, structure, crossings, placement, macros,
grid, routing, power, ir, drc, lvs, corners, parasitics, slack, sdc,
constrained, exceptions and goals. ``frozen``, ``antenna``, ``rebuilt``,
``levels`` and ``faults`` had nothing to judge, and ``record`` wrote
``runs/signoff.csv``. DRC ran the flow's deck on 64 of the die's 320
windows, and LVS traced metal and vias to the cell pins, since the kit has
no LVS deck.

.. table:: Main figures

   ==============================  =========  =========  ========
   Figure                          Run 5      Run 6      Limit
   ==============================  =========  =========  ========
   Setup slack, func, SS           +9.7 ps    +12.6 ps   0
   Hold slack, FF                  +10.4 ps   +10.9 ps   0
   Setup slack, shift, SS          +597 ps    +622 ps    0
   Mean clock arrival, clk, SS     353.0 ps   348.2 ps   445 ps
   Register skew, clk, SS          122.4 ps   139.5 ps   178 ps
   Clock pin slew, TT              42.2 ps    48.3 ps    60 ps
   Port register spread, SS        57.7 ps    87.4 ps    44.45 ps
   Placed cells                    87,647     87,614
   Utilization, placed core        56.9%      56.7%
   Power, workload, TT             87.9 mW    87.5 mW
   Static IR drop, VDD             1.65%      1.69%      3%
   Router markers                  0          0          0
   ==============================  =========  =========  ========

The clock pin slew now passes on both layouts. The port-register misses
come from stream pin registers along the west and north-west edges. In
run 6 the worst, ``u_front/u_fft_in/push_data[40]`` at (17.4, 112.9) um,
sits on a leaf buffer at (22.8, 131.8) um that hangs about 77 um of wire
from its parent at (81.8, 113.7) um, so it sees the clock 87 ps after the
mean at SS. In run 5 the table pin registers sat the same way on a leaf 85
um from its parent. The slew misses are on buffers that placement inserted
in the output queue, where repair at a 20% margin still left 6.2 ps over
the limit after routing.

4. Own checks
=============

The own checks of ``make signoff`` gave the figures below on each layout.
The power figures are standard cells only, at TT, on the routed netlist
with its SPEF and the bench's activity.

.. table:: Own checks

   ====================  ==================  ==================  ==========
   Check                 Run 5               Run 6               Limit
   ====================  ==================  ==================  ==========
   SLVT share            21.0%               22.4%               35%
   Flops behind gates    95.8%               95.8%               90%
   Starting utilization  51.9%               51.6%               52 +- 0.5%
   Keep-out              clean               clean               clean
   Mean insertion, SS    353.0 ps            348.2 ps            445 ps
   Skew, SS              122.4 ps            139.5 ps            178 ps
   Scan shift            9 of 9 chains       9 of 9 chains       9 of 9
   Four-state reset      no unknown output   no unknown output   none
   Full load             38.55 mW            38.16 mW
   Partial load          28.25 mW, 73.3%     27.69 mW, 72.6%     65%
   Idle                  3.01 mW, 7.8%       2.96 mW, 7.8%       15%
   ====================  ==================  ==================  ==========

Partial load misses its limit on both layouts. The clock tree takes 11.6
mW at full load and 8.8 mW at partial load in run 6, so nearly a third of
the partial-load power does not follow the load.

5. Not done
===========

No ECO ran on either layout. The port-register spread calls for a buffer
on the long leaf feeds along the west and north-west edges, and the slew
misses for a resize of the output queue buffers, both on the routed
database. The partial-load ratio calls for an RTL change, which the freeze
allows with this report as its reason.

``make views FLOW_VARIANT=frozen`` wrote the eight hand-off views of run 6
in about 3 minutes, and its check found all 353 ports in the LEF, both
Liberty models and the netlist.

The picture ``frozen_route.png`` was drawn from the routed database of run 6
(``6_final.odb``) by ``make picture-final FLOW_VARIANT=frozen``.
