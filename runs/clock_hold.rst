.. ====================================================================
.. clock_hold.rst   Hold cells and clock tree, run 10 and release 1.2
.. ====================================================================

==============================================
Hold cells and clock tree, run 10 and flow 1.2
==============================================

Run 10 is the release run of 1.0.1, and its layout repeats runs 8 and 9.
Hold repair at the tree and at global route added 12,993 cells to it, more
than the logs give, and the 12,043 of them named at the top level draw
1.362 mW at full load (``power_partial.rst``, run 9). This record counts those cells, finds the
endpoints that they protect, and measures the clock tree of ``clk`` that
sets their skew. The figures come from ``scripts/hold_census.tcl`` and
``scripts/clock_census.tcl`` on the databases of run 10. Timing is at SS or
FF with the NLDM libraries of one corner per session, ``feq_func.sdc`` read
against the built tree, propagated clocks and 8 ps of hold uncertainty.

1. Hold cells by stage
======================

Repair names its cells ``hold<N>``, and 950 of the 12,993 in the final
database sit inside the hierarchy of the net that they buffer (for example
``u_front/u_lane0/hold11884``). A count of top-level names misses them,
which gave the 11,345 and 12,043 used so far. The table below counts every
cell of run 10 by the database in which it first appears.

.. table:: Hold cells of run 10 by stage

   ==================  ======  ======  =======  ================================
   Database            Cells   New     Removed  Repair log
   ==================  ======  ======  =======  ================================
   ``4_cts.odb``       12,265  12,265  0        ``Inserted 6217 hold buffers``
   ``5_1_grt.odb``     12,993  733     5        ``Inserted 733 hold buffers``
   ``6_final.odb``     12,993  0       0
   ==================  ======  ======  =======  ================================

Every hold cell is a BUFx2_ASAP7_75t_R, apart from one BUFx6f_ASAP7_75t_R
and one BUFx2_ASAP7_75t_SL. Repair inserted no HB cell and no cell under any
other name. The other buffers of the block are tree cells, the ``place``,
``input`` and ``output`` buffers of placement, and a few ``rebuffer``,
``clone``, ``fanout``, ``load`` and ``wire`` cells of setup and design
repair.

At global route the log agrees with the cells. At the tree it gives 6,217
against 12,265. The cells were not made as chains in one step: their names
run from ``hold10987`` to ``hold23260`` with nine gaps, so each cell was
made on its own, and in all but one of the 4,919 parent and child pairs of
a chain the two were made far apart in that sequence. Chains therefore grew
over later iterations, one cell at a time, and the log's total counts
fewer cells than were made. The rule behind its count was not found,
because the resizer source is not installed. The cells hang from 7,410
driver nets, as trees of one to seven cells (4,371, 1,390, 989, 471, 154,
24 and 11 trees).

The run 8 databases are still in the build directory of run 7, which run 8
rebuilt from the tree onwards. They give the same counts (12,265, 733 and
0, no cell removed after global route), and their endpoint list equals
that of run 10 byte for byte. The figures of 733, 1,214 and 1,323 hold
buffers in ``clock_tree.rst`` are the global-route log lines of runs 8, 6
and 7 only. Runs 6 and 7 were not counted again.

2. Endpoints behind the hold cells
==================================

Each cell of ``6_final.odb`` is followed forward through hold cells, and
through the 766 plain signal buffers in series with them (``input``,
``place``), to its sink pins. A cell is counted under every class that it
serves, so the first column adds up to more than 12,993. An endpoint takes
the number of hold cells on its longest path from the chain head.

.. table:: Hold cells of run 10 by endpoint class, ``6_final.odb``

   ===============================  ==========  =========  =====================
   Class                            Hold cells  Endpoints  Cells in this class
                                                           alone
   ===============================  ==========  =========  =====================
   Scan input (SI)                  10,855      6,133      8,251
   Flop D or SE input               1,169       10,072     1,141
   Combinational input              3,200       3,017      554
   SRAM input                       415         532        399
   Gate enable (ICG)                2           225
   ===============================  ==========  =========  =====================

Combinational sinks are real. The QN net of a chain neighbour also feeds
functional logic, and repair put the cell in front of both loads, so 2,604
cells serve an SI pin and logic at once. The worst hold path through each
combinational pin ends at a flop D pin (2,743 pins) or an SRAM pin (271),
never at an SI pin, and 3 pins are not timed. The flop class holds 1,483
D pins and 8,589 SE pins. The SE pins are reached through the cells on the
``scan_en`` port net (``hold12997`` feeds ``input196``), which lead to the
SE pin of each of the 8,589 scan flops. Of the
6,133 SI endpoints, 6,128 are launched by the QN of their chain neighbour
and 5 by a ``scan_in`` port.

3. Corner and mode that need them
=================================

In a scratch session on ``6_final.odb`` every hold cell was taken out and
its loads joined to its input net. ``remove_buffers`` is not usable for
this, because it removed 18,740 cells, the clock tree included, even when
given the 12,993 hold cells by name. The census checks that exactly the
hold cells went and that the 2,059 tree cells stayed. Parasitics were then
estimated from placement (M5 clock wires) and the hold slack of each
endpoint was read at SS and at FF, one corner per session. SI endpoints are
timed in shift mode and the other classes in both modes, with the worse
slack kept.

Shift mode is timed with ``scan_en`` free, as in the flow. With
``scan_en`` held at 1 by case analysis, the SE pin of every ICG becomes
constant and OpenSTA carries no clock through the gates, so every gated
register has no clock arrival and its checks are not timed. This affects
any shift-mode analysis in OpenSTA with ``feq_shift.sdc`` and was not
followed further.

The endpoints of run 10 that fail hold without their hold cells are
counted below, at zero slack (the SDC's 8 ps uncertainty) and at the
flow's 20 ps margin.

.. table:: Endpoints of run 10 failing hold without hold cells, ``6_final.odb``, placement estimate

   ==============  =====  ======  ======  =====  =====  ======  ======  =====  =====
   Class           Total  Slack below 0 ps              Slack below 20 ps
   --------------  -----  ----------------------------  ----------------------------
   \                      FF      SS      Both   None   FF      SS      Both   None
   ==============  =====  ======  ======  =====  =====  ======  ======  =====  =====
   SI              6,133  621     2       859    4,651  4,199   0       1,814  120
   D               1,483  521     0       234    728    645     0       598    240
   SE              8,589  0       0       4      8,498  5       0       7      8,490
   SRAM            532    229     0       142    161    311     0       197    24
   Combinational   3,017  544     0       144    2,326  1,136   0       570    1,308
   ==============  =====  ======  ======  =====  =====  ======  ======  =====  =====

The 87 SE pins of the ``pclk`` domain and 3 combinational pins are not
timed. Without hold cells, 4,651 of the 6,133 protected SI endpoints meet
hold at both corners, so three quarters of the SI cells are there only for
the 20 ps margin. Only 2 endpoints fail at SS alone, and the SE cells
protect almost nothing.

4. Scan-input neighbours and clock skew
=======================================

For each of the 6,128 SI endpoints launched by a flop, the launch and
capture flops were compared by the net on their CLK pins (the leaf) and by
the first ICG above them. The skew is the capture minus the launch clock
arrival, each the midpoint of its early and late rise, on ``6_final.odb``
with ``6_final.spef``.

.. table:: SI endpoints of run 10 by clock adjacency, ``6_final.odb`` with SPEF

   ===============================  =========  ==========  =======  =======  ==========
   Launch and capture               Endpoints  Hold cells  Skew FF  Skew SS  Max skew
                                               each        (ps)     (ps)     FF (ps)
   ===============================  =========  ==========  =======  =======  ==========
   Same leaf, same gate             1,589      1.05        0.0      0.0      1.6
   Same leaf, both ungated          49         1.12        0.0      0.1      1.1
   Other leaf, same gate            751        1.08        0.2      0.2      9.6
   Other leaf, both ungated         20         1.70        6.6      7.6      21.7
   Other leaf, other gate           3,719      2.23        1.8      2.8      43.1
   ===============================  =========  ==========  =======  =======  ==========

Only 1,638 of the 6,128 pairs share a leaf, although the chains were stitched
from placement. The stitch orders flops in 5 um bands before the tree is
built, so consecutive flops often lie under different gates. The number of
hold cells rises with the skew, as the histogram below shows.

.. table:: SI endpoints of run 10 by skew at FF, ``6_final.odb`` with SPEF

   ===============  =========  ==========  =========
   Skew (ps)        Endpoints  Hold cells  Hold cells
                               mean        max
   ===============  =========  ==========  =========
   -30 to -20       40         1.15        2
   -20 to -10       563        1.21        4
   -10 to 0         2,342      1.38        4
   0 to 10          2,278      1.60        5
   10 to 20         705        3.30        5
   20 to 30         150        4.39        7
   30 to 40         42         5.12        7
   40 to 50         8          5.25        7
   ===============  =========  ==========  =========

5. Margin
=========

With the hold cells out (section 3), the zero-skew slack of a Q-to-SI path
is its FF hold slack plus the midpoint skew of the pair. It keeps the
clock-to-QN delay, the wire, the SI hold time of the library, the 8 ps
uncertainty and the 5% data derate. A hold cell delays by 13.36 ps at FF
and 27.48 ps at SS (mean A-to-Y early rise of the 12,993 cells with the
SPEF). The cells that a pair needs at a margin are the shortfall divided
by 13.36 ps, rounded up.

.. table:: Zero-skew Q-to-SI slack of run 10 at FF, ``6_final.odb``, placement estimate

   ===========  =====  =========  =======  ========  ==============================
   Pairs        Count  Mean (ps)  SD (ps)  Min (ps)  Pairs below margin and cells
                                                     needed at 0, 5, 10, 20 ps
   ===========  =====  =========  =======  ========  ==============================
   Same leaf    1,638  17.2       2.0      13.2      0/0, 0/0, 0/0, 1,569/1,569
   Other leaf   4,490  4.2        9.2      -19.7     1,610/1,783, 2,229/2,588,
                                                     3,247/4,225, 4,379/7,611
   ===========  =====  =========  =======  ========  ==============================

A neighbour on the same leaf needs no hold cell at a margin of 10 ps or
less and one cell at 20 ps. The other-leaf pairs come out 13 ps lower on
average, although their midpoint skew is near zero. The difference is the
5% derate on the clock path that they do not share, which common-path
credit does not remove.

6. Slack taken by routing
=========================

The hold slack at FF of every protected endpoint was read on
``5_1_grt.odb`` with the global-route estimate (the database holds its
guides) and on ``6_final.odb`` with its SPEF, hold cells in place. The
difference, final minus global route, is given below.

.. table:: Hold slack of run 10 at FF, ``6_final.odb`` with SPEF minus ``5_1_grt.odb`` with its estimate

   ==============  =========  =========  =======  ==========
   Class           Endpoints  Mean (ps)  SD (ps)  Worst (ps)
   ==============  =========  =========  =======  ==========
   SI              6,133      -0.48      2.25     -11.60
   D               1,483      +2.85      3.91     -10.75
   SE              8,502      -13.87     5.63     -35.99
   SRAM            532        -3.65      4.83     -18.35
   Combinational   3,014      -0.43      5.76     -20.92
   ICG enable      223        -17.55     5.03     -29.32
   All             19,887     -6.22      8.38     -35.99
   ==============  =========  =========  =======  ==========

The paths that need hold cells lose little. The Q-to-SI paths lose 0.5 ps
on average and the D paths gain 2.9 ps, while the SRAM inputs lose 3.7 ps
and up to 18.4 ps. The large losses are at SE pins (worst at the SE pin of
``product_gain[3]`` in demapper lane 1) and gate enables, which meet hold
without any cell (section 3).

7. Clock insertion of clk
=========================

The arrival of each of the 8,502 register clock pins of ``clk`` (SRAM and
ICG pins left out) was split along its clock path on ``6_final.odb`` with
``6_final.spef`` at SS. The port part is the driving cell of the SDC and
the wire to the root buffer. The trunk runs to the first gate, or for an
ungated register to the input of its leaf buffer's parent. The branch runs
from there to the leaf buffer input, and the leaf is the leaf buffer and
its wire. The mean is 337.9 ps and the skew (latest minus earliest
midpoint) is 100.2 ps. Sign-off gives 338.0 and 100.2 ps with its own
extraction.

.. table:: Mean register clock insertion of run 10 at SS, ps, ``6_final.odb`` with SPEF

   ==========  =========  =====  ==========  ============  =====  ======  ===========  =========  =====
   Registers   Count      Port   Trunk wire  Trunk cells   Gate   Branch  Leaf buffer  Leaf wire  Total
   ==========  =========  =====  ==========  ============  =====  ======  ===========  =========  =====
   All         8,502      34.4   15.6        155.7         42.0   64.0    24.7         1.4        337.9
   Gated       8,176      34.8   15.3        151.7         43.7   65.4    24.7         1.4        337.1
   Ungated     326        24.3   23.6        256.3         0.0    28.8    25.1         1.4        359.5
   ==========  =========  =====  ==========  ============  =====  ======  ===========  =========  =====

On ``4_cts.odb`` with placement parasitics, where a new flow is judged, the
same split gives a mean of 365.7 ps and a skew of 98.4 ps (port 46.9,
trunk wire 18.2, trunk cells 165.3, gate 43.1, branch 66.1, leaf 26.2 ps),
which equals the flow's own ``4_cts_repaired`` report. Wires are short
everywhere except at the port (no stage wire above 20 ps with the SPEF).
The trunk cells are the delay of the tree buffers, the ``delaybuf`` chains
that the builder added to balance the gated branches (on the paths of
6,127 registers), and the split buffers of ``clock_fix.tcl``.

8. Skew by gate domain
======================

The registers behind one ICG form a domain, and the 326 ungated registers
form one more. Run 10 has 222 domains on ``6_final.odb`` with SPEF at SS.
Their mean arrivals range from 295.5 to 395.1 ps, a spread of 99.6 ps,
while the median skew inside a domain is 1.2 ps and the register-weighted
mean 7.4 ps. The register skew of 100.2 ps is therefore the spread between
domains. The widest domains are listed below.

.. table:: Widest gate domains of run 10 at SS, ``6_final.odb`` with SPEF

   ==========================================  =========  =========  =========
   Gate                                        Registers  Mean (ps)  Skew (ps)
   ==========================================  =========  =========  =========
   ungated                                     326        359.5      46.8
   ``u_front/u_constants/_2924_``              50         339.4      34.8
   ``u_front/u_constants/_2925_``              50         339.3      33.4
   ``u_back/g_gate[0].u_rotator_gate/u_icg``   398        348.8      16.9
   ``u_front/u_loader/_667_``                  74         365.7      16.7
   ``u_back/g_gate[1].u_rotator_gate/u_icg``   362        339.2      15.3
   ``u_front/u_tbl_in/_1998_``                 74         364.6      13.1
   ``u_front/u_tbl_in/_2001_``                 74         364.7      11.8
   ``u_back/g_gate[0].u_demapper_gate/u_icg``  86         338.2      10.0
   ``u_front/u_lane0/_9802_``                  152        308.7      9.9
   ==========================================  =========  =========  =========

9. Earliest and latest registers
================================

The earliest registers of run 10 are those of gate ``_2927_`` in
``u_front/u_constants`` (``product[9]`` at 295.1 ps), and the latest those
of gate ``_664_`` in ``u_front/u_loader`` (``active_table_id[1]`` at 395.3
ps), both on ``6_final.odb`` with SPEF at SS. Their paths share only the
root buffer, as the traces below show.

.. code-block:: text

   pin (earliest)                          arrival ps  slew ps  fanout
   clkbuf_0_clk/A                               34.8     78.4
   clkbuf_1_1__f_clk/Y                         100.1     20.5       3
   delaybuf_52_clk/Y .. delaybuf_54_clk/Y      123.7 .. 165.7       1, 1, 4
   clock_split_buffer_60/Y                     198.0     17.1       2
   clock_split_buffer_55/Y                     222.8     11.1       2
   u_front/u_constants/_2927_/GCLK             249.7     16.1       1
   clkbuf_0_..._1515_/Y                        272.6     15.7       4
   clkbuf_2_2__f_..._1515_/Y                   294.9     11.5       8
   product[9]/CLK                              295.1     11.5

   pin (latest)                            arrival ps  slew ps  fanout
   clkbuf_0_clk/A                               34.8     78.4
   clkbuf_1_0__f_clk/Y                         101.2     22.0       3
   delaybuf_87_clk/Y .. delaybuf_85_clk/Y      126.1 .. 207.9       2, 1, 1, 1, 2
   clock_split_buffer_51/Y                     238.8     24.5       5
   clock_split_buffer_58/Y                     270.7     26.5       7
   delaybuf_81_clk/Y                           301.0     22.2       4
   clkbuf_leaf_5_clk/Y                         326.7     10.2       2
   u_front/u_loader/_664_/GCLK                 353.3     16.4       1
   clkbuf_1_0__f_..._339_/Y                    394.7     10.5       6
   active_table_id[1]/CLK                      395.3     10.5

Neither path has a long wire, a slow edge or a loaded leaf (the latest
leaf drives 6 pins). The latest gate hangs on a register leaf of the main
tree, below five ``delaybuf`` cells, two split buffers and one more
``delaybuf``, and its own two levels follow. The earliest gate hangs three
stages higher, straight below two split buffers. The difference is the
depth at which the builder attached each gate, so the skew is set by gate
placement in the tree and not by wires. The same holds over the whole
block: the mean arrival grows with the stage count (306.9 ps at 9 stages,
356.3 ps at 12), ungated registers are 22.4 ps later than gated ones, and
a ``clkload`` cell on the leaf (5,980 registers) or a port clock buffer of
``clock_fix.tcl`` (8 registers) moves the mean arrival by less than
11 ps.

10. Clock-tree cells
====================

The clock-tree cells of ``6_final.odb`` of run 10 are counted below by
name, and the ICGs by size. The census matched the whole instance name, so
it missed tree cells that the builder placed inside the hierarchy: on run
16 it found 54 ``delaybuf`` cells on ``clk`` where 97 stand, 30 of them below
gates (``runs/clock_structure.rst`` section 2). ``scripts/clock_census.tcl``
now matches a kind at the start of the name or after a slash, and on run
16 it counts 99 ``delaybuf`` cells (97 on ``clk``, 2 on ``pclk``) and 1,239
``clkbuf`` cells. Run 10 was not counted again. The pin capacitance on the register tree is
taken from the SS Liberty.

.. table:: Clock-tree cells of run 10, ``6_final.odb``

   ======================  =====  =========  ===========================
   Kind                    Cells  Area um2   Masters
   ======================  =====  =========  ===========================
   ``clkbuf``              1,239  397.42     BUFx16f_ASAP7_75t_L
   ``clkload``             691    85.67      inverters and buffers,
                                             INVx1 to CKINVDCx11
   ``clock_split_buffer``  61     19.57      BUFx16f_ASAP7_75t_L
   ``delaybuf``            56     17.96      BUFx16f_ASAP7_75t_L
   ``sram_clock_buffer``   8      2.57       BUFx16f_ASAP7_75t_L
   ``port_clock_buffer``   4      1.28       BUFx16f_ASAP7_75t_L
   ICGx4                   178    54.50      ICGx4_ASAP7_75t_R
   ICGx1                   47     12.33      ICGx1_ASAP7_75t_R
   ======================  =====  =========  ===========================

The dummy loads carry 1,528 fF of the 9,014 fF of pin capacitance on the
register tree (17.0%), against 3,923 fF for the 8,502 register clock pins
(43.5%), 3,116 fF for tree buffer inputs and 447 fF for gate inputs.
Wire capacitance is not included.

11. Budget for the next flow
============================

Each lead below is costed from the measurements above. Figures marked as
estimates are derived in the text. Hold cells are costed at the 1.362 mW
of run 9 at full load over 12,993 cells (0.105 mW per thousand cells), an
estimate, because a cell's power follows the activity of its net.

11.1 Scan chains stitched after the tree
----------------------------------------

The chains would be stitched again after the tree, leaf by leaf inside a
gate domain and then from domain to domain along the tree, so that almost
every neighbour shares a leaf. Run 10 has 941 register leaves (median 9
flops, at most 23) and 222 domains, so about 930 links would cross a leaf,
of which about 220 cross a gate. The estimate takes the same-leaf slack
of section 5 for the 7,650 links inside a leaf and the present cells per
pair for the 930 crossings. The present chains are given both as built and
as the same estimate gives them.

.. table:: SI hold cells, present chains against chains stitched by leaf (estimate)

   ==============  ==================  ====================
   Margin          Present chains      Stitched by leaf
   ==============  ==================  ====================
   20 ps           10,855 built,       about 8,600
                   9,180 estimated
   10 ps           4,225 estimated     about 280
   ==============  ==================  ====================

The lead pays only together with a smaller margin (section 11.4): at 20
ps every same-leaf link still needs one cell. At 10 ps it removes about
10,500 cells against run 10, about 1.1 mW at full load (estimate). Skew, insertion
and clock power do not change. Setup gains where a hold cell on a QN net
also delays functional logic (2,604 cells), by up to one cell delay at SS
(27.5 ps) on those paths. Shift setup is not affected at 10 ns.

11.2 Gated and ungated sinks balanced
-------------------------------------

The register skew of 100.2 ps is the spread of the domain means (99.6 ps)
and not skew inside a domain (section 8). The builder attaches gates at
different depths and balances them with ``delaybuf`` chains, and the
ungated registers end 22.4 ps later than the gated ones. Balancing the
domain means would bring the register skew down to about the widest
domain, 47 ps (an estimate that assumes the domain means can be matched).
The hold cells follow the skew (section 4): the 905 SI pairs at 10 ps of
skew or more carry 3.6 cells each against 1.4 below 10 ps, so about 1,900
SI cells would go (an estimate from the histogram), and the D, SRAM and
gate enable paths, which lose most at FF, would gain likewise. Insertion
moves by the balancing delay, up or down. Setup gains where a late capture
domain now steals from an early launch, which was not measured per path.

11.3 A shorter trunk
--------------------

Trunk cells make up 155.7 ps of the 337.9 ps mean at SS, and the port
another 34.4 ps. The traced paths hold three to six ``delaybuf`` cells of
19 to 27 ps each (64 and 126 ps). Pairs that split above those chains see
the 5% derate on the part that they do not share, which costs the
other-leaf pairs 13 ps of zero-skew slack at FF (section 5). Shortening
the trunk by the ``delaybuf`` chains would cut the mean insertion by
roughly 60 to 120 ps on the gated paths (an estimate from the two traces)
and the derate loss in proportion. The 56 ``delaybuf`` cells that the
census found run ungated, so their power is part of the 2.154 mW trunk of
run 9. On run 16, 30 more ``delaybuf`` cells stand below gates, which the
census of that time did not find (section 10). Setup is not
affected on paths inside one domain.

11.4 Hold margin from routing and the FF corner
-----------------------------------------------

Only 2 endpoints fail hold at SS alone without cells (section 3), so the
margin is needed at FF. A margin taken as the mean loss from global route
to the routed layout plus three standard deviations (section 6) comes to
about 7 ps for the Q-to-SI paths, 9 ps for the D paths and 18 ps for the
SRAM inputs. A margin of 10 ps therefore covers the SI and D paths, and
the 532 SRAM input pins would need their own allowance, which the flow
does not have yet. At 10 ps the present chains need about 4,225 SI cells
instead of 10,855 (section 5), about 0.7 mW less at full load (estimate).
Skew and insertion do not change. Setup gains on the functional paths
that lose a hold cell, by up to 27.5 ps each at SS.

The flow takes 15 ps rather than 10. The largest single losses, 11.6 ps at
a scan input and 10.8 ps at a D input, would leave less than the +4.5 ps of
1.0.1 if they fell on an endpoint repaired to 10 ps, while at 15 ps the
same-leaf links still need no cell as a rule (their zero-skew slack is
17.2 ps on average, 13.2 ps at the least). The SRAM clock pins carry 8 ps
more hold uncertainty until global route has been judged, which gives
their inputs the 23 ps that their worst loss of 18.4 ps calls for.

11.5 Fewer dummy loads and split buffers
----------------------------------------

The 691 ``clkload`` cells add 17% of the pin capacitance of the register
tree. If every one toggled each cycle, they would draw about 0.84 mW
(1,528 fF at 0.7 V and 1.125 GHz, an upper bound, because most sit on
gated leaves). A ``clkload`` on the leaf moves the mean arrival by 1.0 ps,
so removing them would change skew and insertion little, unless the
builder's balance relies on them. The 61 split buffers drew 0.770 mW at
full load on run 9 and sit on the paths of 3,782 registers. They were
added because the builder left slow upper nets (``clock_tree.rst``), so
they can go only if the tree is built without those nets. Setup and hold
follow the skew, which these cells barely move.

11.6 What the budget allows
---------------------------

The restitch and the margin reach the hold cell target (at most 6,000) and
lower the area, and they leave the tree as it is. The skew target (60 ps)
needs the domain means matched (section 11.2), which takes a balancing
step after the tree that the flow does not have, and every delay that such
a step adds to an early domain raises the mean insertion, whose target is
to fall below 338.0 ps. The step tried in section 14 kept the mean and
stopped at 86.8 ps. The clock power target (15% less) needs smaller
tree buffers, and section 12 shows that they cost insertion and skew. The
three clock targets are therefore not built in release 1.2 and stay open
with these causes.

12. Tree builder settings
=========================

The tree builder was run on the placement of run 10 with other settings,
each in a session of its own, by ``scripts/cts_trial.tcl`` (one thread,
SS libraries alone, placement estimate, before the clock fix and repair).
Its power figure is the clock group of ``report_power`` at SS with the
default activity, which compares settings with each other but is not the
workload figure of the power check. The first row is the setting of the
flow. The base arguments are ``-sink_clustering_enable -repair_clock_nets
-distance_between_buffers 40``, and the buffer list is BUFx8, BUFx12 and
BUFx16f unless the row says otherwise.

.. table:: Tree builder settings on the placement of run 10, SS, placement estimate

   ======================================  ==================  ========  =========  =========  ===========
   Setting                                 Tree buffers        delaybuf  Mean (ps)  Skew (ps)  Clock (mW)
   ======================================  ==================  ========  =========  =========  ===========
   Flow of 1.0.1                           1,239 BUFx16f       56        374.7      102.4      11.4
   No repeater distance                    1,243 BUFx16f       57        373.3      102.1      11.4
   Clusters of 30, 60 um                   1,195 BUFx16f       57        377.0      102.4      10.8
   No dummy loads                          1,239 BUFx16f       59        374.5      99.0       10.5
   BUFx8 for the clusters                  1,117 x16f, 202 x8  62        386.8      94.0       11.2
   Root BUFx12, list BUFx8 and BUFx12      1,117 x12, 202 x8   47        400.2      115.7      9.36
   The same without dummy loads            1,117 x12, 202 x8   48        399.1      123.0      8.36
   Root BUFx8, list BUFx6f and BUFx8       1,319 BUFx8         48        414.7      137.1      7.91
   No insertion delay                      1,211 BUFx16f       none      348.1      219.6      10.5
   ======================================  ==================  ========  =========  =========  ===========

The builder uses its root buffer for every level of every subtree, which
is why the tree holds over a thousand BUFx16f. A smaller root buffer cuts
the clock power by 18% (BUFx12) or 31% (BUFx8) but adds 25 to 40 ps of
insertion and 13 to 35 ps of skew, because the gated subtrees grow slower
and the ``delaybuf`` chains follow them. Without insertion delay the
builder stops balancing gated against ungated sinks, and the skew doubles.
The dummy loads cost 0.9 mW here and gave the tree 3.4 ps of skew back,
but in the flow itself the tree without them came out worse (run 12
below), so no setting of this table reaches the skew or insertion targets
together with the power target, and the flow keeps the setting of 1.0.1.

13. Trials of the 1.2 flow
==========================

Runs 11 and 12 restart from the placement of run 10, which the 1.2 flow
does not change, at 4 threads, and stop at global route and at the tree.
Both restitch the chains after the clock fix (``flow/restitch.tcl``) and
repair hold to 15 ps with 16 ps of hold uncertainty on the SRAM clock pins
(``flow/config.mk``). Run 12 builds the tree without dummy loads. Setup is
repaired to 0 ps in both.

.. table:: Runs 11 and 12 against run 10, flow stage reports at SS

   ===============================  ==============  ==============  ==============
   Figure                           Run 10          Run 11          Run 12
   ===============================  ==============  ==============  ==============
   Leaf changes between neighbours  5,571           938             not counted
   Hold endpoints before repair     9,205           2,987           not counted
   Hold cells after the tree        12,265          3,408           2,186 (log)
   Hold cells added at global       733             197             not run
   route
   Register skew after the fix      98.4 ps         98.4 ps         114.2 ps
   Port registers from the mean     30.9 ps         33.2 ps         50.0 ps
   Setup at global route            -3.31 ps        -7.51 ps        not run
   Hold at FF at global route       +19.5 ps        +14.1 ps        not run
   Standard cells at global route   86,705          77,346          not run
   Standard-cell area at global     11,199 um2      10,519 um2      not run
   route
   ===============================  ==============  ==============  ==============

The restitch leaves the tree, the clock fix and the port registers as they
were, apart from the port register that a new chain neighbour loads, and
cuts the hold cells at the tree by 72%. Global route had no overflow. The
worst setup path is rotator lane 0 (``entry_word[24]`` to ``is_low[16]``)
in run 11 as in run 10, launched at 418.0 ps and captured at 368.4 ps, and
repair at global route could not win it back, so the flow now repairs
setup to 10 ps at the tree and at global route (``FEQ_SETUP_MARGIN``). The
setting is made in the hooks, because the floorplan's repair reads the
same variable and would move the placement. Run 12 broke the port-register
limit of 44.45 ps at the tree, so the dummy loads stay.

14. A balancing step tried after the clock fix
==============================================

A balancing step (``scripts/balance``) was tried on the database of run 11
after the clock fix, which the trial wrote out before the restitch, at SS
with placement parasitics. It moves gates and register leaf buffers to
other nets of their own domain within 30 um, or puts BUFx16f delay buffers
in front of them, takes late cells first, and moves an early cell later
only while the late moves of the same round pay for it, so that the mean
does not rise. No register leaves its gate. Its best result that keeps the
mean is given below.

.. table:: Balancing step on the tree of run 11, placement estimate

   ============================  =========  ========  =========  ========
   Figure (ps)                   SS before  SS after  FF before  FF after
   ============================  =========  ========  =========  ========
   Mean arrival                  365.7      365.5     219.2      218.4
   Earliest register             324.8      325.2     195.1      190.4
   Latest register               423.2      412.0     256.5      252.2
   Register skew                 98.4       86.8      61.4       61.8
   Port registers from the mean  30.9       40.9      21.3       31.2
   Slowest register clock pin    39.1       39.2      34.9       34.9
   ============================  =========  ========  =========  ========

The step moved 93 cells (71 gates and 22 leaf buffers) and added 12
BUFx16f, for 0.1 mW more in the clock group at SS. It stops at 86.8 ps
because a gate hung on an upper tree net (a ``delaynet`` or split net that
feeds several branches) slows every branch below that net. The estimates
missed by -7 to +12 ps, the entry domains of ``u_back/u_output`` widened
from 394 to 400 ps to 373 to 412 ps, and the ungated registers from 48.9 to
75.6 ps. The earliest registers stay those of ``u_front/u_constants``
gate ``_2924_``, whose domain spreads 35 ps inside itself. A round that
reached 72.1 ps raised the mean by 3.4 ps. The step is not part of the
flow, and its setup, hold and gate-enable timing were not measured. The
database that it reads is not written by the committed flow, and the
scripts were copied into the repository after the trial without being run
again from there. They were taken out of the repository for release 1.2.1,
because they are no stage of the flow, and commit 25c9ed4 still holds them.

15. Run 13
==========

Run 13 is ``make signoff`` from a clean checkout of 881c93e at 8 threads,
the 1.2 flow as it then stood: chains restitched along the tree, hold
repaired to 15 ps with 16 ps of hold uncertainty on the SRAM clock pins,
and setup repaired to 10 ps at the tree and at global route. Its placement
equals that of run 10 instance for instance (75,336 instances in sorted
dumps of ``3_place.odb``). The figures are compared with those of run 10
below, at SS unless the row says otherwise.

.. table:: Run 13 against run 10

   ======================================  ===================  ===================  =====================
   Figure                                  Run 10               Run 13               Target of 1.2
   ======================================  ===================  ===================  =====================
   Hold cells                              12,993               3,599                at most 6,000, met
   Hold cells after the tree, at global    12,265, 733          3,405, 194
   route
   Hold cells on scan inputs, D inputs,    10,855, 1,169,       470, 1,134,
   logic, SRAM inputs                      3,200, 415           1,685, 429
   Leaf changes between chain neighbours   5,571 of 8,580       938 of 8,580
   Register skew at SS                     100.2 ps             102.7 ps             at most 60 ps, missed
   Mean register clock arrival at SS       338.0 ps             338.2 ps             below 338.0, missed
   Clock tree, gates, split buffers, full  11.729 mW            11.722 mW              15% lower, missed
   load
   Standard cells                          86,705               77,296
   Standard-cell area                      11,199 um2           10,513.7 um2         lower, met
   Setup at SS, func                       +1.4 ps              -9.3 ps              no worse, missed
   Hold at FF, func and shift              +4.5 ps              +4.8 ps              no worse, met
   Port registers from the mean, SS        30.0 ps              34.2 ps              44.45 ps, met
   SLVT share of cells                     22.4%                26.2%                35%, met
   ======================================  ===================  ===================  =====================

The own checks gave ``OWN OPEN (power_partial_ratio pending)``. At TT the
standard cells drew 37.642 mW at full load, 28.589 mW at ``partial4``
(75.9%), 27.349 mW mixed (72.7%) and 3.216 mW idle (8.5%), against
38.362, 29.153, 27.911 and 3.210 mW on run 10. ``make signoff`` took 3
hours 51 minutes.

The hold cells, counted by ``make hold-census``, fell by 72%, nearly all
on the scan inputs, where 470 cells remain against 10,855. The cells on D
and SRAM inputs stayed where they were, and those in front of logic halved
with the scan cells that they shared a net with. The tree, the clock fix
and the port registers came out as on run 10, so that skew and insertion
moved only by what the routed wires of the new netlist give (``make
clock-census``: 222 domains with means from 294.9 to 397.0 ps, the
earliest registers again behind ``u_front/u_constants/_2927_`` and the
latest behind ``u_front/u_loader/_664_``). The area fell by 685 um2 and
the cell count by 9,409.

Setup missed on rotator lane 0, the path that limits every layout of this
RTL. The worst path runs from ``entry_word[24]`` (clock at 377.1 ps) to
``qs_high[14]`` (316.9 ps), so that the capture clock is 60 ps earlier
than the launch clock, and four endpoints miss by 21.5 ps in all. Global
route had left it at -17.4 ps after repair with the 10 ps setup margin,
against -7.5 ps in run 11 without the margin. The sign-off of run 13 gave
the lines below. ``rebuilt`` fails as it must, since the committed views
are those of 1.0.1, and the SDC was rebuilt equal.

.. code-block:: text

   FAIL  rebuilt      1 of 4 items passed, 1 s
           fail views/feq.lef: differs from build/views/feq.lef
           fail views/feq_SS.lib: 1099 entries differ from build/views/feq_SS.lib
           fail views/feq_FF.lib: 1039 entries differ from build/views/feq_FF.lib
   FAIL  slack        35 of 36 items passed, 302 s
           fail setup/func/SS: -0.009256 ns (at least 0), u_back/g_lane[0].u_rotator/entry_word[24]$_DFF_P_/QN to u_back/g_lane[0].u_rotator/qs_high[14]$_DFF_P_/D; 4 of 17906 endpoints miss, by 0.02145 ns in all
   PASS  faults       13 of 13 items passed, 533 s
   figures: ... cell_area_um2=10514 wire_length_um=3.5556e+05 power_mw=86.96 period_ns=0.889 setup_slack_ns=-0.009256 hold_slack_ns=0.004768 ...
   SIGNOFF FAIL feq (not signed off): 28 passed; failed: slack, rebuilt; not applicable: frozen, antenna, levels, record

Every other check passed, among them drc, lvs, routing, ir, electrical,
clocks, equiv, rtl, gatesim, bench and the project's 13 faults, which
include the tree-order fault of the scan check.

Run 13 therefore did not close. Commit eb565c8 put the 1.2 steps behind
``FEQ_TREE_STITCH``, off, and took the setup margin out, since the one run
that had it came to global route 10 ps worse. The setup miss needed the
rotator lane 0 launch clock brought closer to its capture clock, the skew
that section 14 could not remove in general, or an ECO of the routed
database. The ECO was then tried on run 13's database (section 16), and
commit de38872 turned the 1.2 steps back on with run 13's settings, setup
margin included, so that the ECO's input repeats run 13's; run 16
released it (``release_1_2.rst``).

16. Setup ECO on the routed database of run 13 (run 15)
=======================================================

Run 15 is a copy of run 13's build, on which the density-fill stage of the
flow (``do-6_1_fill``) ran with a setup ECO as its hook and the final
report, the GDS and the views followed. Its inputs equal run 13's routed
database byte for byte (``5_route.odb``). Four kinds of repair were tried
in that order. Each read a SPEF extracted in its session with the rules of
the final report, for both corners, which gives the final report's -9.26
ps at SS exactly.

.. table:: Setup repairs tried on run 13's routed database

   ==========================================  ================================  ==============  ===========
   Repair                                      Cells changed                     Setup at SS     Routing
   ==========================================  ================================  ==============  ===========
   ``repair_timing``, sizing and threshold     75 (20 upsized, 55 swapped)       -1.32 ps        not reached
   swap, no buffers, scan flops barred by
   ``DONT_USE_CELLS``
   The same with buffering                     86 resized, 4 buffers             +0.13 ps        not reached
   The same with the SLVT scan flop allowed    8 resized (2 up), 2 buffers       +12.53 ps       stopped
   Threshold swap alone, own loop              6 swapped                         +13.60 ps       none needed
   (``flow/eco_setup.tcl``)
   ==========================================  ================================  ==============  ===========

The sizing repairs stop on the path of ``entry_word[24]`` to
``qs_high[14]``, whose every logic cell is already SLVT. What is left on
it is the clock-to-output of the launching flop and the setup time of the
capturing one, and the flow keeps its scan flop (``SDFHx1``, LVT) out of
repair through ``DONT_USE_CELLS``. The third repair moved 10 cells, and
their 23 nets were unrouted for the detailed router. The router's first
pass then worked over the whole die, as in a full route, and reached
810,692 markers at 30% after 7 minutes with 28.4 GB, so that run was
stopped.

The threshold swap changes no size and no pin, so the routing stays as it
is. While the worst slack at SS is under 12 ps, the cell with the largest
delay on the worst path that has an SLVT twin of the same size and pins
takes the twin: the launching flop and the logic first, the capturing flop
once nothing before it is left. A swap that takes the worst hold slack at
FF under 9 ps is undone and the cell is kept. The swaps of run 15 are
given below. Hold at FF stayed at 10.00 ps in the flow's view after each
of them, so that none was undone.

.. table:: Threshold swaps of run 15 (``6_0_eco_swaps.txt``)

   ===================================================  =================  =========================
   Cell                                                 From, to           Setup at SS after (ps)
   ===================================================  =================  =========================
   ``u_back/g_lane[0].u_rotator/entry_word[24]``        SDFHx1 L, SL       -3.47
   ``u_back/u_packer/fill[0]``                          SDFHx1 L, SL       +6.68
   ``u_back/g_lane[0].u_rotator/qs_high[14]``           SDFHx1 L, SL       +9.62
   ``u_back/g_lane[0].u_rotator/is_low[16]``            SDFHx1 L, SL       +11.20
   ``u_back/g_lane[0].u_rotator/_05800_``               OA211x2 R, SL      +11.80
   ``u_back/g_lane[0].u_rotator/_05730_``               OR3x1 L, SL        +13.60
   ===================================================  =================  =========================

The first GDS of run 15 was written from the database of the ECO's own
session. ``signoff`` then failed lvs (``gds/wires``: 8 wires, vias or
pins of the database missing from the GDS, on M2) and drc (rules M2.S.2,
M2.S.6 and V1.S.3, which stock blocks do not break). Extraction had
rewritten the order of every wire in that session, the DEF came out with
649,000 lines against 1,831,000, and KLayout joined 8 short M2 segments
of it ("Joining path ... because of short-edged begin or end segments").
The swaps are therefore made by ``flow/eco_apply.tcl`` in a session of
its own on ``5_route.odb`` as read from its file. The DEF of the final
report then differs from run 13's in the six swapped cells alone, the
merge gives no such warning, and lvs passed 7 of 7 on it. The ECO ran
twice on the same input and wrote the same database byte for byte.

A sign-off of run 15 without ``--record`` (``-j 6``, its own output
folder) gave ``SIGNOFF FAIL feq (not signed off): 29 passed; failed:
faults, record``. ``record`` compares with ``runs/signoff.csv`` and
failed on the standard-cell area (10,514 against the recorded 11,199
um2, beyond the 2% allowed), as a run without ``--record`` must after a
layout change. The scan tree-order fault failed because run 13's chain
record was written before the restitch step declared ``order tree`` on
its first line, so the scan check did not judge the order. With that line
put before a copy of the record, ``make check-scan`` passed on run 15
(``SCAN SHIFT PASS: 9 chains shift ... in tree order``) and failed on the
fault's damaged copy (``SCAN SHIFT FAIL: chains [2] leave a leaf or gate
and enter it again``). Slack passed 36 of 36: setup at SS +13.6 ps (now on
``u_packer/fill[0]`` to ``u_output/g_entry[0].stored[94]``), +241.1 ps at
TT on rotator lane 0, hold +4.8 ps at FF on ``tbl_tdata[12]`` as in run
13, and +8.6 ps at SS on ``scan_in[6]``. The own checks of run 15 gave
the figures of run 13 apart from the SLVT share (26.3%, 20,294 of 77,296
cells), and power failed on the partial-load ratio alone (75.9%).

The tree stage of the commit that turns the 1.2 flow on (de38872) rebuilt
run 13's ``4_cts.odb`` instance for instance from run 13's placement at 8
threads (sorted dumps of 80,882 instances).

17. What was not run or checked
===============================

* Shift mode was timed with ``scan_en`` free. With it held at 1, OpenSTA
  loses the clock at every ICG (section 3), and that was not pursued.
* The unbuffered slacks and the zero-skew slack rest on a placement
  estimate. With the cells removed, the SPEF no longer matches the nets.
* One SPEF (``6_final.spef``) served both corners, since the flow
  extracts one.
* The count rule of the resizer's log was not found (section 1).
* The estimates of section 11 assume that each change leaves the rest of
  the layout as it is. Of them, only the restitch with the measured
  margins was built (runs 11 and 13).
* Runs 11 and 12 ran at 4 threads and run 13 at 8, so that the setup
  margin is judged across two thread counts. No run tried the margin at
  the same thread count as one without it.
* The ECO was not tried with resizing and a detailed route limited to the
  changed nets, and the drc and lvs failures of the first GDS of run 15
  were not traced beyond the joined M2 segments.
* Run 14 checked the default flow of main through global route only.
  Its detailed routing, views and sign-off were not run.
* The tree-order fault of the scan check ran in run 13's sign-off, which
  planted it. It left ``signoff/feq.toml`` with the switch, since on the
  chains of placement the rule is not judged and the fault could not
  fail there.
* The first routed SS session ended on an error after its results were
  written, because the script was edited while it ran. It was run again,
  and the results of the two runs were compared.
