.. ====================================================================
.. clock_structure.rst   Clock tree of run 16 by depth, gate and sink
.. ====================================================================

==========================
Clock structure of run 16
==========================

The clock trees of release 1.2 were measured on the routed database of run
16, built from a clean checkout of commit 3f07768, as the basis for a new
clock structure. ``scripts/clock_structure.tcl`` reads ``6_final.odb`` with
``6_final.spef`` and ``constraints/feq_func.sdc`` at SS (0.63 V, 100 C) with
propagated clocks, walks both trees from their ports and writes five tables
into ``FEQ_WORK``: ``structure_levels.txt``, ``structure_gates.txt``,
``structure_gate_summary.txt``, ``structure_sinks.txt`` and
``structure_check.txt``. ``make clock-structure`` runs it on ``$(OWN_ODB)``
and ``$(OWN_SPEF)`` into ``build/own/structure``. The figures below come from
one session of the same command with ``FEQ_ODB`` and ``FEQ_PARASITICS`` set to
the files of run 16. A session takes about one and a half minutes at 4
threads (1 min 34 s for the last one) and 1.6 GB, and two sessions wrote
byte-equal tables.

1. Terms
========

The depth of a cell or a clock pin is the number of clock cells (buffers,
inverters and gates) between the port and its input, so the root buffer is
at depth 0. Trunk cells have no gate above them, and cells below a gate are
counted apart from the gates themselves. A gate on the tree is at level 1,
and a gate below another gate at level 2. The kind of a cell is read from
the last part of its instance name, because the tree builder places some
cells inside the hierarchy (``u_core_regs/delaybuf_60_clk``).

Wire is the routed length of the net that a cell drives, summed over its
segments without vias. Power is the total instance power of the timer at SS
(internal, switching of the output net and leakage) with the default
activity. The clock nets then toggle at 2.250 transitions per ns (twice per
889 ps), and the output of ``u_back/g_gate[0].u_demapper_gate/u_icg``
toggles at 2.227 per ns. The clock pin power of the registers is part of
the registers and is not counted, and power at SS with the default activity
is not the workload figure of the power check. Arrival is the midpoint of
the early and late rise at a pin.

2. Agreement with known figures
===============================

The figures of ``structure_check.txt`` are compared below with those of the
own clock report of run 16 (``clocks_slow.txt``) and the gate count of the
block.

.. table:: Known figures against this measurement, run 16 at SS

   ====================================  =========================  =========================
   Figure                                Known                      Measured
   ====================================  =========================  =========================
   Mean register arrival of ``clk``      338.2 ps                   338.2 ps
   Register skew of ``clk``              102.7 ps                   102.7 ps
   Register clock pins of ``clk``        8,502 and 8 SRAM           8,502 and 8 SRAM
   Register clock pins of ``pclk``       87                         87
   Port registers, ``clk`` and ``pclk``  640 and 71                 640 and 71
   Clock gates                           225 (178 ICGx4, 47 ICGx1)  225 (178 ICGx4, 47 ICGx1)
   ====================================  =========================  =========================

Every figure agrees. Mean and skew are the same over the 8,502 registers
alone and over the 8,510 pins with the SRAMs. Of the 225 gates, 223 are on
``clk`` (176 ICGx4, 47 ICGx1) and 2 ICGx4 on ``pclk``. Of the 223, 221 have
registers of their own, and two unit gates (``u_front/u_lane_gate/u_icg``
and ``u_front/u_estimator/u_gate/u_icg``) drive only lower gates. The 221
gate domains and the ungated registers give the 222 domains that
``clock_hold.rst`` section 8 counts on run 10.

One count disagrees with an earlier record. Matched against the whole
instance name, as ``scripts/clock_census.tcl`` does, run 16 has 54
``delaybuf`` cells on ``clk``, while the last part of the name finds 97. The
56 ``delaybuf`` cells of run 10 in ``clock_hold.rst`` section 10 were counted
the first way, so they leave out the cells inside the hierarchy, and on run
16 30 of the 97 sit below gates, not on the ungated trunk that section 11.3
assumes. Run 10 was not measured again. The other kinds count the same both
ways (1,222 ``clkbuf``, 685 ``clkload``, 61 split buffers).

3. Tree of clk by depth
=======================

The ``clk`` tree holds 2,300 cells (223 gates and 685 dummy loads among
them), 28,446 um of routed wire and 12.05 mW at SS. Its port net
(93.3 um) drives two roots, ``clkbuf_0_clk`` for the gates and
``delaybuf_88_clk`` for the ungated registers and the SRAMs (section 6). The
trunk levels are given below. Every trunk buffer is a BUFx16f, and the dummy
loads are inverters from INVx1 to CKINVDCx11 and BUFx8.

.. table:: Trunk of clk by depth, run 16 at SS

   =====  =====  =====  ===========  ==========  =======  ========  ========
   Depth  Cells  Dummy  Mean fanout  Max fanout  Wire um  Power mW  Input ps
   =====  =====  =====  ===========  ==========  =======  ========  ========
   0      2      0      1.50         2           70.2     0.023     29.7
   1      3      0      2.33         3           130.1    0.037     68.3
   2      7      1      1.83         3           104.9    0.059     100.3
   3      8      1      1.43         3           44.3     0.062     125.9
   4      8      1      1.43         4           111.0    0.065     145.4
   5      10     0      1.40         2           184.6    0.095     166.5
   6      14     0      1.93         3           517.3    0.151     191.5
   7      17     1      2.69         5           339.4    0.175     215.7
   8      20     4      3.00         7           376.5    0.179     240.3
   9      14     3      1.64         4           157.7    0.104     261.1
   10     15     2      1.38         3           295.3    0.125     282.9
   11     11     3      1.75         3           390.2    0.094     300.0
   12     14     0      3.29         5           587.9    0.179     307.6
   13     40     2      9.32         19          882.9    0.522     335.1
   14     26     26     0.00         0           0.0      0.040     360.0
   All    209    44                              4,192.2  1.907
   =====  =====  =====  ===========  ==========  =======  ========  ========

The gates are placed at eight depths, as given below. The gate table
counts the wire and power of the gate outputs.

.. table:: Gates of clk by depth, run 16 at SS

   =====  =====  ===========  =======  ========  ==========
   Depth  Gates  Mean fanout  Wire um  Power mW  CLK pin ps
   =====  =====  ===========  =======  ========  ==========
   3      3      1.67         22.7     0.011     130.9
   4      2      1.50         19.9     0.007     149.2
   6      2      2.00         37.1     0.005     212.5
   7      102    1.06         228.9    0.229     241.3
   8      64     1.06         171.7    0.135     258.6
   9      40     1.18         162.0    0.085     271.6
   10     3      1.00         3.3      0.005     283.9
   11     7      1.00         9.6      0.015     291.9
   All    223                 655.2    0.491
   =====  =====  ===========  =======  ========  ==========

The cells below the gates carry most of the tree. Depths 8 to 11 hold
1,546 of the 1,868 cells, 21,544 um of the wire and 8.50 mW of the power.

.. table:: Cells below the gates of clk by depth, run 16 at SS

   =====  =====  =====  ===========  ==========  ========  ========  ========
   Depth  Cells  Dummy  Mean fanout  Max fanout  Wire um   Power mW  Input ps
   =====  =====  =====  ===========  ==========  ========  ========  ========
   4      5      0      1.60         2           88.2      0.047     162.0
   5      11     0      3.45         7           280.3     0.128     186.0
   6      36     2      3.76         6           651.2     0.391     214.5
   7      40     18     3.68         8           396.8     0.220     242.2
   8      148    3      4.56         19          2,090.5   1.086     273.0
   9      419    30     7.40         22          6,359.5   2.734     295.7
   10     523    172    10.54        23          7,954.6   2.910     313.8
   11     456    223    9.46         18          5,139.8   1.767     333.4
   12     195    176    5.42         11          266.9     0.224     352.5
   13     25     7      7.67         19          277.1     0.132     349.1
   14     10     10     0.00         0           0.0       0.009     362.4
   All    1,868  641                             23,504.9  9.647
   =====  =====  =====  ===========  ==========  ========  ========  ========

The cells of ``clk`` are counted below by kind and depth. A dot stands for
no cell.

.. table:: Cells of clk by kind and depth, run 16

   ==========  ======================  =  =  =  =  =  =  ==  ==  ===  ===  ===  ===  ===  ==  ==  =====
   Group       Kind                    0  1  2  3  4  5  6   7   8    9    10   11   12   13  14  All
   ==========  ======================  =  =  =  =  =  =  ==  ==  ===  ===  ===  ===  ===  ==  ==  =====
   Trunk       ``clkbuf``              1  2  3  1  .  .  1   6   3    4    5    2    4    30  .   62
   Trunk       ``clkload``             .  .  1  1  1  .  .   1   4    3    2    3    .    2   26  44
   Trunk       ``clock_split_buffer``  .  .  .  .  .  3  6   2   1    .    2    4    8    .   .   26
   Trunk       ``delaybuf``            1  1  3  6  7  7  7   8   12   7    6    2    .    .   .   67
   Trunk       ``port_clock_buffer``   .  .  .  .  .  .  .   .   .    .    .    .    2    .   .   2
   Trunk       ``sram_clock_buffer``   .  .  .  .  .  .  .   .   .    .    .    .    .    8   .   8
   Gate        ICGx1                   .  .  .  .  .  .  .   37  3    5    1    1    .    .   .   47
   Gate        ICGx4                   .  .  .  3  2  .  2   65  61   35   2    6    .    .   .   176
   Below gate  ``clkbuf``              .  .  .  .  3  8  27  5   135  375  343  227  19   18  .   1,160
   Below gate  ``clkload``             .  .  .  .  .  .  2   18  3    30   172  223  176  7   10  641
   Below gate  ``clock_split_buffer``  .  .  .  .  .  .  .   3   6    12   8    6    .    .   .   35
   Below gate  ``delaybuf``            .  .  .  .  2  3  7   14  4    .    .    .    .    .   .   30
   Below gate  ``port_clock_buffer``   .  .  .  .  .  .  .   .   .    2    .    .    .    .   .   2
   ==========  ======================  =  =  =  =  =  =  ==  ==  ===  ===  ===  ===  ===  ==  ==  =====

4. Tree of pclk
===============

The ``pclk`` tree holds 27 cells, 325 um of wire and 0.017 mW at SS. Its
two gates (``u_apb/_420_`` and ``u_apb/_421_``, ICGx4) sit at depth 2 with
20 and 32 registers, and the 35 ungated registers hang below two
``delaybuf`` cells. Every register is at depth 5, and the arrivals run from
145.9 to 151.5 ps. The levels are given below.

.. table:: Tree of pclk by depth, run 16 at SS

   ==========  =====  =====  =====  ===========  =======  ========  ========
   Group       Depth  Cells  Dummy  Mean fanout  Wire um  Power mW  Input ps
   ==========  =====  =====  =====  ===========  =======  ========  ========
   Trunk       0      2      0      1.50         57.1     0.002     23.7
   Trunk       1      3      0      1.00         34.9     0.002     57.3
   Trunk       2      1      0      1.00         1.4      0.001     81.3
   Trunk       3      1      0      4.00         24.1     0.001     101.1
   Trunk       4      4      0      9.50         80.7     0.004     124.7
   Trunk       5      3      3      0.00         0.0      0.001     148.0
   Gate        2      2      0      1.00         1.8      0.000     78.0
   Below gate  3      2      0      3.00         10.5     0.001     104.2
   Below gate  4      6      0      9.17         43.3     0.004     127.0
   Below gate  5      3      3      0.00         0.0      0.000     147.9
   ==========  =====  =====  =====  ===========  =======  ========  ========

5. Gates of clk
===============

5.1 Depth
---------

The gates of ``clk`` by depth are given below. Registers and their mean
arrival count the registers whose nearest gate is at that depth, and the
last column gives the mean count of ``delaybuf`` cells above the gates.

.. table:: Gates of clk by depth, run 16 at SS

   =====  =====  =====  =====  =======  =======  =========  =======  ===========  ========
   Depth  Gates  ICGx4  ICGx1  Level 1  Level 2  Registers  Mean ps  Centroid um  delaybuf
   =====  =====  =====  =====  =======  =======  =========  =======  ===========  ========
   3      3      3      0      3        0        148        326.4    6.2          0.0
   4      2      2      0      2        0        113        316.0    12.9         1.0
   6      2      2      0      0        2        304        309.5    13.4         0.0
   7      102    65     37     10       92       3,160      326.0    2.9          0.5
   8      64     61     3      23       41       2,376      338.3    2.6          2.2
   9      40     35     5      34       6        1,869      358.1    3.5          5.3
   10     3      2      1      3        0        78         369.3    5.9          7.0
   11     7      6      1      7        0        128        361.5    3.3          7.7
   All    223    176    47     82       141      8,176      337.3    3.2          2.1
   =====  =====  =====  =====  =======  =======  =========  =======  ===========  ========

The five unit gates sit at depths 3 and 4, with their clock pins at 126.8
to 149.9 ps. The 141 level-2 gates hang below them at depths 6 to 9. The
other 77 level-1 gates, the register gates of the rest of the block and the
two rotator gates, attach at depths 7 to 11. From depth 6 on, the register
arrival grows with the depth of the gate, from 309.5 ps at depth 6 to 358.1
to 369.3 ps at depths 9 to 11, and the gates of depths 9 to 11 stand below
5.3 to 7.7 ``delaybuf`` cells on average. The drivers of the gate clock
pins are 126 ``clkbuf``, 26 split buffers and 71 ``delaybuf`` cells.

5.2 Size and spread
-------------------

The distributions over the 223 gates of ``clk`` are given below as
quartiles by rank. The distance is Manhattan, from the gate to the
centroid of its registers and to its farthest register, and the box is the
extent of the register centres.

.. table:: Distributions over the gates of clk, run 16 at SS

   ==================================  =====  =====  ======  =====  =====  =====
   Figure                              Min    Q1     Median  Q3     Max    Mean
   ==================================  =====  =====  ======  =====  =====  =====
   Registers below                     4      9      20      59     1,025  51.4
   Distance to centroid (um)           0.0    1.1    1.9     3.5    29.2   3.2
   Distance to farthest register (um)  1.2    4.6    9.8     23.1   94.3   16.4
   Box width (um)                      0.1    3.9    10.7    28.7   103.1  18.6
   Box height (um)                     0.3    2.7    7.0     20.2   77.2   13.5
   Mean register arrival (ps)          294.9  318.5  330.2   342.9  397.0  332.6
   Skew inside the gate (ps)           0.0    0.4    1.0     3.6    40.9   3.1
   ``delaybuf`` cells above            0      0      1       3      8      2.1
   ==================================  =====  =====  ======  =====  =====  =====

The gates are counted below by the registers below them and by the distance
to the centroid of those registers.

.. table:: Gates of clk by register count and by distance, run 16

   ===============  =====  ======================  ======
   Registers below  Gates  Centroid distance (um)  Gates
   ===============  =====  ======================  ======
   2 to 8           47     0 to 10                 210
   9 to 16          62     10 to 20                11
   17 to 32         39     20 to 40                2
   33 to 64         32     40 to 80                0
   65 to 128        33     80 to 160               0
   129 to 256       3      over 160                0
   over 256         7
   ===============  =====  ======================  ======

Nearly every gate sits close to its registers: 210 of 223 lie within 10 um
of their centroid. A small distance does not mean a small group, because the
registers of a large gate cover up to 103 by 77 um. The ten gates farthest
from their centroid are listed below.

.. table:: Ten gates of clk farthest from their registers, run 16 at SS

   ===============================================  =====  ======  =========  ===========  ===========  ===========  ======  =======  ========
   Gate                                             Depth  Master  Registers  Centroid um  Farthest um  Box um       CLK ps  Mean ps  delaybuf
   ===============================================  =====  ======  =========  ===========  ===========  ===========  ======  =======  ========
   ``u_front/u_control/_698_``                      9      ICGx4   59         29.2         54.2         90.9 x 20.8  252.9   352.3    6
   ``u_back/g_gate[0].u_rotator_gate/u_icg``        7      ICGx4   398        26.8         79.2         93.8 x 77.2  209.9   348.4    4
   ``u_front/u_lane0/_9802_``                       6      ICGx4   152        19.8         38.6         51.8 x 26.5  212.2   311.3    0
   ``u_back/g_lane[0].u_demapper/u_axis_q/_8460_``  7      ICGx4   21         17.4         26.6         41.6 x 4.6   247.4   323.9    0
   ``u_front/u_estimator/u_gate/u_icg``             4      ICGx4   1,025      15.2         86.3         83.3 x 73.7  149.9   331.9    1
   ``u_front/u_lane0/_9805_``                       7      ICGx4   32         14.7         40.7         49.3 x 35.1  241.3   328.9    1
   ``u_front/u_estimator/_12576_``                  8      ICGx4   35         12.2         34.6         44.9 x 24.3  250.7   335.6    2
   ``u_front/u_tables/tbl_ram3/_136_``              9      ICGx4   64         11.8         48.9         60.5 x 23.2  265.6   363.1    6
   ``u_front/u_lane1/_9806_``                       7      ICGx4   56         11.7         28.3         33.9 x 25.1  234.5   315.4    1
   ``u_front/u_lane0/_9806_``                       7      ICGx4   56         11.4         30.3         45.4 x 17.8  234.8   315.5    1
   ===============================================  =====  ======  =========  ===========  ===========  ===========  ======  =======  ========

5.3 delaybuf cells above the gates
----------------------------------

The gates are counted below by the ``delaybuf`` cells on their path from the
port. 140 of the 223 gates have at least one.

.. table:: Gates of clk by delaybuf cells above, run 16

   ==============  =====  ======================
   delaybuf above  Gates  Registers of their own
   ==============  =====  ======================
   0               83     1,246
   1               42     1,582
   2               15     585
   3               29     1,696
   4               7      936
   5               11     413
   6               27     1,521
   7               3      78
   8               6      119
   ==============  =====  ======================

6. Registers outside the gates, SRAMs, port registers and pclk
==============================================================

The sink sets are given below. The box gives the extent of the instance
centres in um (x0, y0, x1, y1).

.. table:: Sink sets of run 16 at SS

   =======================  =====  ==============  =======  =======  ================  ========  ========
   Set                      Pins   Arrival ps      Mean ps  Skew ps  Box um            Depth     delaybuf
   =======================  =====  ==============  =======  =======  ================  ========  ========
   ``clk`` registers        8,502  294.5 to 397.2  338.2    102.7    3, 3, 194, 155    9 to 14   0 to 9
   ``clk`` gated            8,176  294.5 to 397.2  337.3    102.7    3, 3, 194, 153    9 to 14   0 to 8
   ``clk`` ungated          326    332.9 to 376.3  360.2    43.4     3, 25, 170, 155   13 to 14  9
   ``clk`` SRAM clock pins  8      363.7 to 378.8  372.4    15.1     11, 23, 158, 135  14        9
   ``clk`` port registers   640    307.3 to 397.2  347.4    89.9     3, 52, 194, 155   10 to 14  0 to 9
   ``clk`` port, ungated    304    332.9 to 374.2  359.8    41.3     3, 69, 170, 155   13 to 14  9
   ``pclk`` registers       87     145.9 to 151.5  148.7    5.6      57, 3, 67, 44     5         0 to 2
   ``pclk`` port registers  71     145.9 to 151.5  148.4    5.6      57, 3, 67, 42     5         0 to 2
   ``pclk`` ungated         35     148.6 to 151.5  149.9    2.9      57, 6, 67, 44     5         2
   =======================  =====  ==============  =======  =======  ================  ========  ========

The cells that drive the clock nets of each set are counted below by kind.

.. table:: Cells that drive the sink sets of run 16

   =======================  ===============================================
   Set                      Driving cells
   =======================  ===============================================
   ``clk`` registers        clkbuf 921, split buffer 6, port clock buffer 4
   ``clk`` gated            clkbuf 891, split buffer 6, port clock buffer 2
   ``clk`` ungated          clkbuf 30, port clock buffer 2
   ``clk`` SRAM clock pins  SRAM clock buffer 8
   ``clk`` port registers   clkbuf 81, port clock buffer 2
   ``clk`` port, ungated    clkbuf 29, port clock buffer 2
   ``pclk`` registers       clkbuf 10
   ``pclk`` port registers  clkbuf 10
   ``pclk`` ungated         clkbuf 4
   =======================  ===============================================

The 326 ungated registers and the 8 SRAM clock pins form one tree of their
own. Its root is a chain of nine ``delaybuf`` cells straight off the port
(``delaybuf_88_clk`` to ``delaybuf_96_clk``, from x 117 um, y 9 um to x 90
um, y 81 um), and below it run the ``clk_regs`` tree of the builder,
split buffers and 30 register leaves (``clkbuf_leaf_0_clk_regs`` to
``clkbuf_leaf_29_clk_regs``) with 3 to 19 registers each, plus two port
clock buffers. The log of the tree step names this split:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 82 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 326 sinks.

The log does not name the 82 sinks, and 82 is also the count of level-1
gates on the routed tree. Of the 640 port registers of ``clk``, 304 are
ungated and hang on this tree at 332.9 to 374.2 ps, and the other 336 are
gated. The ungated registers come 22.9 ps after the gated
ones on average. The SRAM clock pins are given below. Each has its own
``sram_clock_buffer`` below a split buffer of the ``clk_regs`` tree.

.. table:: SRAM clock pins of run 16 at SS, each at depth 14 below nine delaybuf cells

   =============================  =====  =====  ==========  =======================  =========================
   SRAM                           x um   y um   Arrival ps  Buffer                   Its parent
   =============================  =====  =====  ==========  =======================  =========================
   ``u_back/u_sbuf/sbuf_ram0``    90.5   23.2   378.8       ``sram_clock_buffer_0``  ``clock_split_buffer_34``
   ``u_back/u_sbuf/sbuf_ram1``    107.2  23.2   373.2       ``sram_clock_buffer_1``  ``clock_split_buffer_21``
   ``u_back/u_sbuf/sbuf_ram2``    141.0  23.2   371.9       ``sram_clock_buffer_2``  ``clock_split_buffer_21``
   ``u_back/u_sbuf/sbuf_ram3``    157.7  23.2   374.8       ``sram_clock_buffer_3``  ``clock_split_buffer_21``
   ``u_front/u_tables/tbl_ram0``  10.5   135.3  367.9       ``sram_clock_buffer_4``  ``clock_split_buffer_20``
   ``u_front/u_tables/tbl_ram1``  61.0   135.3  377.9       ``sram_clock_buffer_5``  ``clock_split_buffer_43``
   ``u_front/u_tables/tbl_ram2``  44.3   135.3  371.2       ``sram_clock_buffer_6``  ``clock_split_buffer_43``
   ``u_front/u_tables/tbl_ram3``  94.8   135.3  363.7       ``sram_clock_buffer_7``  ``clock_split_buffer_33``
   =============================  =====  =====  ==========  =======================  =========================

The SRAM clock pins arrive at 363.7 to 378.8 ps, 34.2 ps after the register
mean. The registers of ``clk`` by depth are counted below.

.. table:: Register and SRAM clock pins of clk by depth, run 16 at SS

   =====  =====  =======
   Depth  Pins   Mean ps
   =====  =====  =======
   9      304    309.5
   10     2,402  320.5
   11     3,247  338.8
   12     2,017  356.2
   13     84     366.9
   14     456    361.1
   =====  =====  =======

7. delaybuf cells
=================

``clk`` has 97 ``delaybuf`` cells, all BUFx16f, 67 in the trunk at depths 0
to 11 and 30 below gates at depths 4 to 8, and ``pclk`` has 2. 7,412 of the
8,510 clock pins of ``clk`` have at least one above them. Most form chains of
one cell per depth, listed below from ``structure_sinks.txt``. Pins counts the
clock pins below the first cell of the chain.

.. table:: delaybuf chains of clk, run 16

   ===========================================================================================  =====  =======  ======================  =====  ===========
   Chain                                                                                        Cells  Depth    Driven by               Pins   Gates below
   ===========================================================================================  =====  =======  ======================  =====  ===========
   ``delaybuf_88_clk`` to ``delaybuf_96_clk``                                                   9      0 to 8   port                    334    0
   ``delaybuf_19_clk`` to ``delaybuf_26_clk``                                                   8      3 to 10  ``clkbuf_leaf_17_clk``  68     3
   ``delaybuf_64_clk`` to ``delaybuf_66_clk``, ``u_core_regs/delaybuf_60_clk`` to ``_63_clk``   7      4 to 10  ``clkbuf_leaf_20_clk``  430    2
   ``u_back/delaybuf_42_clk``, ``_37_clk`` to ``_41_clk``, ``u_back/u_output/delaybuf_36_clk``  7      3 to 9   ``clkbuf_leaf_16_clk``  374    5
   ``delaybuf_87_clk``, ``delaybuf_82_clk`` to ``delaybuf_86_clk``                              6      2 to 7   ``clkbuf_1_0__f_clk``   2,494  52
   ``u_front/delaybuf_74_clk`` to ``_79_clk``                                                   6      3 to 8   ``clkbuf_leaf_0_clk``   177    3
   ``delaybuf_52_clk`` to ``delaybuf_55_clk``, ``delaybuf_51_clk``                              5      2 to 6   ``clkbuf_1_1__f_clk``   2,863  39
   ``delaybuf_1_clk`` to ``delaybuf_4_clk``                                                     4      7 to 10  ``clkbuf_leaf_18_clk``  19     2
   ``delaybuf_14_clk`` to ``delaybuf_18_clk``                                                   5      4 to 8   demapper gate 0         86     0
   ``delaybuf_28_clk`` to ``delaybuf_32_clk``                                                   5      4 to 8   demapper gate 1         62     0
   ``delaybuf_33_clk`` to ``delaybuf_35_clk``                                                   3      5 to 7   packer gate             113    0
   ===========================================================================================  =====  =======  ======================  =====  ===========

The remaining 15 trunk cells stand alone or in pairs, 11 of them on
register leaves of the main tree and 4 below split buffers. The remaining
17 cells below gates stand alone in demapper lane 0 (8 cells)
and lane 1 (1), the estimator (4), the lane clock of ``u_front`` (3) and the
demapper clock of lane 0 (``delaybuf_13_clk``). The three chains below the
unit gates feed only the own registers of the two demapper gates and the
packer gate (86, 62 and 113), not their level-2 gates.

Thirteen tree cells reach no register, SRAM or gate. They are six register
leaves of the main tree (``clkbuf_leaf_4_clk`` and ``clkbuf_leaf_6_clk`` to
``clkbuf_leaf_10_clk``) and seven ``delaybuf`` cells (``delaybuf_50_clk``,
``u_back/u_output/delaybuf_43_clk``, ``u_front/delaybuf_67_clk``,
``u_front/delaybuf_68_clk`` and ``u_front/u_constants/delaybuf_46_clk`` to
``_48_clk``), which drive nothing or dummy loads alone.

8. What the figures show
========================

The spread of the register arrivals (102.7 ps) follows mainly the depth at
which each sink attaches. Registers sit at depths 9 to 14 with mean
arrivals from 309.5 to 366.9 ps. Level-1 register gates attach at depths 7
to 11, and the mean register arrival of a gate runs from 294.9 to 397.0 ps.
The builder balances the depths with ``delaybuf`` chains, 97 cells on
``clk``, and the longest of them (nine cells) feeds the ungated registers
and SRAMs, which still come 22.9 and 34.2 ps after the gated registers and
the register mean.

The gates stand close to their registers (median 1.9 um to the centroid,
at most 29.2 um), and the median skew inside a gate is 1.0 ps, so the
distance from a gate to its registers does not explain the spread. The
wire and power lie mostly below the gates: 23.5 of 28.4 mm of wire and 9.65
of 12.05 mW at depths 4 to 14, against 1.91 mW for the trunk and 0.49 mW
for the gates.

9. Tree-stage trials
====================

The leads of the planned structure (specification section 6) were tried on
the placement of run 16, which equals that of run 17 instance for instance
(75,336 instances in sorted dumps of ``3_place.odb``). Each trial is one
session of ``scripts/cts_trial.tcl`` at one thread, about 100 s, with the
SS libraries, the preparation of ``flow/cts.tcl`` and a placement estimate,
before the clock fix and repair of the flow. Its power is the clock group of
``report_power`` at SS with the default activity, so it compares trials
with each other and is not the workload figure. ``FEQ_TREE_STEP`` names a
script that changes the built tree, and ``FEQ_TRUNK_STEP`` one that builds
a trunk ahead of the builder. The base arguments are those of the flow
(``-sink_clustering_enable -repair_clock_nets -distance_between_buffers 40``
with BUFx8, BUFx12 and BUFx16f), and the mean arrival is also given by the
number of gates above a register. ``make cts-trial`` runs one trial, with
the builder's extra arguments in ``CTS_TRIAL_EXTRA`` and the steps and their
settings given on the command line, for example::

   make cts-trial CTS_TRIAL_EXTRA=-balance_levels
   make cts-trial FEQ_TREE_STEP=scripts/tree_leaf_size.tcl FEQ_LEAF_MASTER=BUFx6f_ASAP7_75t_L FEQ_LEAF_SCOPE=gated
   make cts-trial FEQ_TRUNK_STEP=scripts/tree_trunk.tcl FEQ_TAP_LEVELS=4 FEQ_CLONE_GRID=4 FEQ_TAP_STAGES=1 FEQ_TAP_BUILD=1

The trunk rows set ``FEQ_TAP_LEVELS`` to 4 (16 taps), 3 or 5,
``FEQ_CLONE_GRID`` to 0 (no clones), 4 or 6, ``FEQ_TAP_STAGES`` to 0 or 1
and ``FEQ_TAP_BUILD`` to 1 (the builder builds the tap and stage nets) or
0, and the row with BUFx6f leaves adds the leaf step with
``FEQ_LEAF_SCOPE=all``.

.. table:: Tree-stage trials on the placement of run 16, SS, placement estimate

   ==================================================  =========  =========  ==========================  ==========
   Setting                                             Mean (ps)  Skew (ps)  Ungated, 1 gate, 2 gates    Clock (mW)
   ==================================================  =========  =========  ==========================  ==========
   Flow                                                374.7      102.4      389.4, 389.4, 351.5         11.40
   ``-balance_levels``                                 374.7      102.4      the same tree               11.40
   ``-tree_buf BUFx12`` (root BUFx16f)                 375.0      102.4      10 buffers changed          11.40
   ``-tree_buf BUFx8`` (root BUFx16f)                  375.1      102.4      10 buffers changed          11.30
   ``-balance_levels -tree_buf BUFx8``                 375.1      102.4      10 buffers changed          11.30
   ``-macro_clustering_size 4``                        374.7      102.4      the same tree               11.40
   ``-macro_clustering_size 16``, diameter 80 um       380.5      100.2                                  11.00
   ``-sink_clustering_levels 2``                       374.7      102.4      the same tree               11.40
   Gated leaf buffers to BUFx8 (897)                   376.4      109.2                                  9.04
   Gated leaf buffers to BUFx6f (897)                  372.2      107.5                                  8.62
   Gated leaf buffers to BUFx4 (897)                   382.8      109.5                                  8.09
   Every leaf buffer to BUFx4 (931)                    383.2      109.5                                  7.90
   The same without dummy loads                        381.5      113.8                                  6.84
   Trunk to 16 taps                                    405.3      254.2      278.9, 379.1, 456.8         11.20
   Trunk to 16 taps, stage buffers                     415.2      200.6      351.8, 400.4, 443.4         11.50
   Trunk to 16 taps, 73 gate clones                    404.4      235.8      283.3, 372.1, 464.4         12.80
   Trunk to 16 taps, clones, stage buffers             406.5      135.3      365.3, 392.4, 431.6         12.80
   The same with 8 taps                                394.7      138.4      367.7, 385.9, 410.4         12.30
   The same with 16 taps and BUFx6f leaves (1,053)     404.2      135.6      366.7, 389.9, 429.1         9.55
   Taps and stages drive their loads, 16 taps          370.5      145.7      313.5, 354.8, 399.5         12.20
   The same with 8 taps                                362.2      120.3      310.7, 356.6, 375.6         11.90
   The same with 32 taps                               384.9      161.8      324.3, 364.0, 421.9         13.20
   The same with 16 taps, clones on a 6 by 6 grid      368.3      138.5      318.6, 352.3, 397.1         12.60
   8 taps, clusters of 30 sinks within 60 um           362.1      118.6      310.7, 356.5, 375.6         11.80
   ==================================================  =========  =========  ==========================  ==========

None of the builder's settings moves the skew. ``-balance_levels`` and
``-sink_clustering_levels 2`` build the same tree as the flow, and
``-tree_buf`` changes only the 10 buffers of the builder's top tree, because
the trees below the gates are built with the root buffer. Leaf buffers sized
to their load (``scripts/tree_leaf_size.tcl``) are the power lead. BUFx6f
leaves cut the clock group by 24% and the mean by 2.5 ps, for 5.1 ps more
skew, and the dummy loads cost another 1.1 mW on top of BUFx4 leaves.

The trunk (``scripts/tree_trunk.tcl``) splits the 408 sinks of the ``clk``
port net (82 first-level gates and 326 ungated registers) by median x and y
down to 16 taps, with a BUFx16f at the centroid of every split and one
beside the pin, and lets the builder build only the tap nets, the gate
outputs and ``pclk`` (``-clk_nets``). Built so, the builder does not
balance the gated branches, and the skew rises to 254.2 ps, from the
ungated registers at 278.9 ps to the registers below two gates at
456.8 ps. Clones of the first-level gates on a 4 by 4 grid (73 clones of
gates whose loads lie in several cells) and the stage buffers of the plan
(one buffer in front of the register gates and one more in front of the
ungated registers) bring it to 135.3 ps, still 33 ps over the builder's
tree and 75 ps over the target. Its gate clock pins arrive at 251.4 to
351.1 ps (mean 299.8 ps) on the first level and 328.1 to 385.6 ps on the
second, against 140 to 160 ps in the plan's derivation, because the builder
adds levels on every tap net and builds the trees below large gates three
and four levels deep.

With the tap and stage nets left to their own buffers (``FEQ_TAP_BUILD =
0``), the first-level gate clock pins come earlier (188.8 to 285.4 ps with 8
taps) but spread over 97 ps, because each tap then drives every gate of its
region over its own wire, and the taps carry unequal loads. The registers
below one gate spread from 290.4 to 410.7 ps, so the skew is set by the
taps before any gate level is balanced. Neither more taps, more clones nor
larger clusters below the gates closes the gap. The plan's figures need
taps of equal load (a split where a region holds many gates), a balancing
pass on measured latency in place of fixed stage buffers, and local trees
of two levels, none of which the prototype builds. The trunk therefore
stays out of the flow, and the three clock targets of the next release
remain open with these causes.

10. Leaf buffers in the flow (run 19)
=====================================

The leaf sizing of section 9 was built into the flow behind a switch
(``FEQ_LEAF_MASTER``, off by default), which takes the leaf buffers below
the gates to the named master right after the tree, ahead of the clock fix,
the restitch and repair. Run 19 ran the tree stage and global route of the
1.2 flow with it from the placement of run 16 at 4 threads, once with
BUFx6f and once with BUFx8, and stopped there. The flow's stage reports are
compared below with those of run 16, at SS unless the row says otherwise.
Hold cells are the instances named ``hold*``.

.. table:: Leaf buffers in the flow, run 16 against run 19, flow stage reports

   ============================  ==========  ==========  ==========  ==========  ==========  ==========
   Figure                        Run 16      BUFx6f      BUFx8       Run 16      BUFx6f      BUFx8
                                 tree        tree        tree        global      global      global
                                                                     route       route       route
   ============================  ==========  ==========  ==========  ==========  ==========  ==========
   Register skew                 98.4 ps     93.0 ps     89.7 ps     105.3 ps    117.2 ps    94.5 ps
   Mean register arrival         365.7 ps    367.3 ps    370.9 ps    377.9 ps    366.3 ps    383.2 ps
   Port registers from the mean  33.2 ps     41.7 ps     41.6 ps     32.8 ps     45.9 ps     42.7 ps
   Hold cells                    3,409       3,552       3,622       3,603       3,887       3,917
   Standard cells                77,033      77,187      77,247      77,296      77,643      77,660
   Standard-cell area (um2)      10,482.3    10,334.1    10,362.0    10,513.7    10,381.5    10,406.1
   Setup                         +8.71 ps    +9.59 ps    +8.65 ps    -17.40 ps   -7.65 ps    -7.69 ps
   Hold at FF                    +14.78 ps   +14.81 ps   +9.17 ps    +14.13 ps   +14.83 ps   +14.72 ps
   ============================  ==========  ==========  ==========  ==========  ==========  ==========

Both leaf sizes cut the standard-cell area by 100 to 130 um2 and leave
global route without overflow, but each adds about 300 hold cells by
global route (8%), past the 3,599 of release 1.2, and moves the port
registers to within 1.3 to 2.5 ps of their 44.45 ps limit at SS, over it
with BUFx6f at global route. The cause of the added hold cells was not
traced. The clock power at workload was not measured, because it needs the
routed netlist. The switch therefore stays off, and the leaf sizing is a
lead for the next structure only together with a balancing of the port
registers and a hold census of the changed leaves.

11. Not run or checked
======================

Only SS and mode ``func`` were measured. Power uses the default activity,
in which a gated clock toggles almost as often as ``clk``, so it gives no
workload figure and no saving from gating. Slew and capacitance on the tree
were not read. The chains of section 7 were grouped by hand from the
per-cell list of ``structure_sinks.txt``, and the cause of the thirteen
cells without sinks was not traced.
