.. ====================================================================
.. first_route.rst   First pass from placement to GDS
.. ====================================================================

================================
First pass from placement to GDS
================================

The RTL of commit 0f26e18 (``SINCOS_ENTRIES`` = 128) was taken from
synthesis to GDS with the flow of commit 2d16bce: clock tree with the SRAM
clock pins on leaves of the register tree, the SDC read again against the
built tree, setup and hold repair with both corners loaded, global route on
M2 to M7, detailed route, fill and GDS, all on 8 threads. The later RTL
changes for power (3b53317, 406b3b3) are not in this layout.

.. table:: Stage times and results

   ================  ========  =====================================================
   Stage             Time      Result
   ================  ========  =====================================================
   Clock tree        6 min     setup -20.3 ps at SS, hold -39.6 ps at FF after repair
   Global route      25 min    no overflow, setup -4.2 ps at SS, hold +5.3 ps
   Detailed route    67 min    23,172 markers after the first pass, 0 at the end
   Fill, final, GDS  6 min     6_final.odb, 6_final.gds, SPEF per corner
   ================  ========  =====================================================

``signoff run signoff/feq.toml --only
placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``
was then run on the routed database, with extracted parasitics and 5% OCV in
both modes. Placement, macros, grid, routing, corners, parasitics, slack,
sdc, constrained and exceptions pass. The figures below are from that run.

.. table:: Sign-off figures of the first routed layout

   ========================  ================  =======
   Figure                    Value             Limit
   ========================  ================  =======
   Setup slack, func, SS     +8.2 ps           0
   Hold slack, func, FF      +8.4 ps           0
   Setup slack, shift, SS    +648 ps           0
   Router markers            0                 0
   Core                      192.1 x 153.6 um
   Utilization               57.1%
   Placed cells              87,812
   Clock insertion, SS       390 ps
   Clock skew                149 ps
   Clock pin slew at TT      82.3 ps           60 ps
   Port register spread, SS  91.5 ps           44.5 ps
   ========================  ================  =======

Two checks fail. ``clocks``: the registers of the table input queue
(``u_front/u_tbl_in/entry``) sit on a leaf whose slew is 82 ps at TT, 20 of
8,509 clock pins are over 60 ps, and 21 of 262 port registers lie more than
5% of the period from the mean arrival at SS. ``electrical``: up to 51 data
pins at FF exceed the library's 320 ps slew by at most 16 ps, in the output
queue and a demapper lane. Both are local and call for a resize or a split
of the nets, by ECO on the routed database.

``signoff run --only drc,lvs,grid`` on the same GDS passes: the flow's DRC
deck on 64 of the die's 320 windows found no marker outside the 18 rules
that stock blocks break too (35,538 such markers, not judged), and the traced
LVS matched every pin. ``signoff run --only power,ir`` gave 84.9 mW at TT
on the workload (35.6 mW of standard cells and 49.3 mW that the SRAM Liberty
states, so an estimate) and a static IR drop of 1.56% (10.9 mV) with the
supplies taken at their M9 pins, against the limit of 3%. Not run on this
layout: gatesim, equiv and rtl. The project's own checks on the same
database pass: floorplan and scan chains, SLVT 21.5%, flops behind gates
95.7%, keep-out clean (1,501,394 shapes searched), scan shift of all nine
chains, and the four-state reset simulation.

An ECO stage (``make eco``, ``flow/eco.tcl``) upsized the 21 register gates
of the table queue to ICGx4, split 58 clock leaves and added 538 hold buffers
on the routed database, then stopped in detailed routing after 47 minutes
with ``DRT-1231`` (a pin with no access point, on a net it had not touched).
It wrote no database, so its effect on the clock figures is not measured. A
retry that unroutes such a net and routes again was added to the script and
has not been run. The lasting fix is to place and size the register gates by
their fanout before the tree is built.

The picture ``first_route.png`` was made from 6_final.gds by the GDS
renderer of that commit, which has since been replaced by ``make
picture-final``.
