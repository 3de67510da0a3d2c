.. ====================================================================
.. integration.rst   Mitchell-FEQ hard macro for chip integration
.. ====================================================================

==============================
Mitchell-FEQ integration notes
==============================

``feq`` is the Mitchell-FEQ equalizer and soft demapper, delivered as one
flat ASAP7 hard macro. Its datapath runs on ``clk`` at 889 ps and its APB
slave on ``pclk`` at 10 ns. Each figure below names its run. The committed
hand-off views are those of release 1.3, which ``make views`` wrote from the
routed database of run 21, and which run 22 wrote again byte for byte when
it rebuilt the layout from an empty build folder. Release 1.3 is not signed
off, for the reason that section 1 of the release notes gives. Run 21 takes
the routed layout of the 1.3 RTL from run 20 through the port skew ECO of
section 6. The clocks, scan chains, supply drop and open items below are
those of run 21. Outline, pins and macros are those of run 9, the release
run of 1.0, and of run 6, whose macros and pins were placed by the same
scripts. Releases 1.2.1 and 1.3 keep them, with the same keep-out. The
previous release, 1.2.1 (commit 2ddeb62), has its own views in its checkout.
Section 6 lists what is still open.

1. Block
========

The macro is a rectangle of class BLOCK. All coordinates in this document
are in um from the lower-left corner of the die, with the block placed in
R0. The outline and contents are given below.

.. table:: Outline

   ===================  =======================================================
   Item                 Value
   ===================  =======================================================
   Die                  197.046 x 158.490 um (31,229.8 um2)
   Core                 192.726 x 154.170 um, from (2.160, 2.160) to
                        (194.886, 156.330)
   Origin               Lower-left die corner (``FOREIGN feq 0 0``, no ``ORIGIN``
                        offset in the LEF)
   Orientation          R0. The LEF has no ``SYMMETRY`` statement, and the pin
                        edges and the keep-out corner below hold for R0 only
   Standard cells       77,180 placed (run 21), 8,603 of them scan flip-flops
   SRAM macros          Eight ``fakeram_256x64``, 16.72 x 42.00 um each
   Signal routing       M2 to M7
   Supply routing       M1 and M2 rails, straps on M5 to M9, pins on M9
   ===================  =======================================================

The eight SRAMs hold the two table banks (T0 to T3) along the north edge and
the ping-pong symbol buffer (S0 to S3) along the south edge. Their places in
the routed database are given below.

.. table:: SRAM macros

   ====  ========================================  ======  =====================  =====================
   Name  Instance                                  Orient  Lower left             Upper right
   ====  ========================================  ======  =====================  =====================
   T0    ``u_front/u_tables/tbl_ram0/u_ram``       MY      (2.160, 114.288)       (18.880, 156.288)
   T2    ``u_front/u_tables/tbl_ram2/u_ram``       R0      (35.910, 114.288)      (52.630, 156.288)
   T1    ``u_front/u_tables/tbl_ram1/u_ram``       MY      (52.650, 114.288)      (69.370, 156.288)
   T3    ``u_front/u_tables/tbl_ram3/u_ram``       R0      (86.400, 114.288)      (103.120, 156.288)
   S0    ``u_back/u_sbuf/sbuf_ram0/u_ram``         R0      (82.134, 2.160)        (98.854, 44.160)
   S1    ``u_back/u_sbuf/sbuf_ram1/u_ram``         MY      (98.874, 2.160)        (115.594, 44.160)
   S2    ``u_back/u_sbuf/sbuf_ram2/u_ram``         R0      (132.624, 2.160)       (149.344, 44.160)
   S3    ``u_back/u_sbuf/sbuf_ram3/u_ram``         MY      (149.364, 2.160)       (166.084, 44.160)
   ====  ========================================  ======  =====================  =====================

1.1 Keep-out for the process monitor
------------------------------------

The north-east corner of the die is kept free for the chip's process
monitor. The block has no cells and no M1 to M4 shapes of any net there,
and its LEF has no shape below M5 there, as the table below sets out.

.. table:: Keep-out

   ===================  =======================================================
   Item                 Value
   ===================  =======================================================
   Area                 18 x 18 um, from (179.046, 140.490) to (197.046, 158.490)
   Cells                None. A hard placement blockage covers it, and the rows
                        are cut back to its edge, so taps, endcaps and the M1
                        and M2 rails stop there
   M1 to M4             No shapes. In the routed database, obstructions on M1
                        to M4 cover the square and keep the block's router out.
                        The LEF has no obstruction and no pin there on M1 to
                        M4, nor on the implant layers
   M5 to M9             VDD and VSS straps of the block cross it on M5 to M9,
                        with their vias, and one VDD pin on M9 (x 179.360 to
                        180.960) runs through it. No signal wire enters it.
                        The LEF keeps these shapes as obstructions and pin
   ===================  =======================================================

The monitor's cells and its wires on M1 to M4 can therefore be placed in
the square against the block's abstract as it stands, and its wires above
M4 must avoid the block's straps there. The block's own shapes below M5
stop short of the square's edge. The closest approach on each layer,
measured by the view check of ``make views`` on the routed database of
run 21, is given below.

.. table:: Closest block shape to the keep-out

   =====  ============  ===========================================  ==============
   Layer  Gap (um)      Closest shape                                Minimum spacing
   =====  ============  ===========================================  ==============
   M1     0.036         VDD rails of the rows west of the square     0.018
   M2     0.036         Signal wire ``u_back/u_output/_0253_``,      0.018
                        south of the square
   M3     0.031         Signal wire ``u_back/u_output/_0253_``,      0.018
                        south of the square
   M4     0.078         VSS via pads below the M5 straps, south      0.024
   =====  ============  ===========================================  ==============

Every gap is wider than the minimum spacing of its layer in the technology
LEF, so the monitor's shapes may reach the square's edge on M1 to M4 as
far as the minimum spacing rule goes. The chip's own DRC of the monitor
against the block's GDS decides the other rules.

1.2 Obstructions in the LEF
---------------------------

``write_abstract_lef`` keeps the block's own shapes as obstructions rather
than covering whole layers. ``flow/views.tcl`` removes the keep-out
obstructions of the database before it writes the abstract, in its own
session, and the routed database on disk is not changed. The table gives
the share of the die that each layer's obstructions cover in the LEF of
release 1.3, as the view check printed it for run 21's database, with
those of releases 1.2 (run 16's database), 1.0.1 (run 9's database) and
1.0 beside it.

.. table:: LEF obstructions

   ======================  ===========  ===========  ===========  ===========
   Layer                   1.3          1.2          1.0.1        1.0
   ======================  ===========  ===========  ===========  ===========
   M1                      92.5%        92.5%        92.5%        93.6%
   M2                      94.2%        94.2%        94.2%        95.2%
   M3                      76.0%        75.6%        75.4%        76.4%
   M4                      65.9%        66.3%        66.9%        68.0%
   M5                      17.3%        17.1%        17.6%        17.6%
   M6                      26.5%        27.9%        28.3%        28.3%
   M7                      13.8%        13.8%        13.8%        13.8%
   M8                      20.7%        20.7%        20.7%        20.7%
   M9                      21.3%        21.3%        21.3%        21.3%
   LVTN, LVTP              17.5%        17.5%        16.5%        16.5%
   RVTN, RVTP              12.3%        12.3%        13.8%        13.8%
   SLVTN, SLVTP            7.5%         7.5%         6.9%         6.9%
   ======================  ===========  ===========  ===========  ===========

In the square, the LEF of release 1.0 had 26 obstruction rectangles on M1
to M4 (2 on M1, 2 on M2, 1 on M3 and 21 on M4), and that of release 1.0.1
has none, nor have those of 1.2 and 1.3 (view checks of runs 16 and 21).
Above M4 the LEF files of 1.0, 1.0.1 and 1.3 have the same 16 rectangles
there (6 on M5, 6 on M6, 2 on M7, 1 on M8 and 1 on M9) and the VDD pin on
M9. The LEF files of 1.0 and 1.0.1 differ only in M1 to M4 obstruction
rectangles that reach to within 0.9 um of the square, because the writer
no longer merges the block's shapes there with the keep-out obstructions.

M8 and M9 hold only the supply mesh, and the layers above M4 leave gaps between the block's
wires and straps, in which a chip router can pass over the block. The
block's sign-off covered no chip wiring over it. Run 21 has 107,713 um of
signal wire on M2, 142,614 um on M3, 71,229 um on M4, 13,505 um on M5,
15,944 um on M6 and 35 um on M7.

2. Pins
=======

Every signal pin sits on the die edge. Pins on the west and east edges are
M4 shapes of 0.084 x 0.024 um, and pins on the north and south edges are M5
shapes of 0.024 x 0.084 um, at a pitch of at least 0.096 um. The table
gives each port's edge, layer and the span of its pin centres along the
edge (y for west and east, x for north and south).

.. table:: Signal pins

   ===============  =====  ===  =====  =====  ================================
   Port             Width  Dir  Edge   Layer  Span (um)
   ===============  =====  ===  =====  =====  ================================
   ``fft_tvalid``   1      in   west   M4     105.708
   ``fft_tready``   1      out  west   M4     106.476
   ``fft_tdata``    48     in   west   M4     101.196 to 113.100
   ``fft_tlast``    1      in   west   M4     109.068
   ``fft_tuser``    10     in   west   M4     103.020 to 109.548
   ``tbl_tvalid``   1      in   north  M5     85.932
   ``tbl_tready``   1      out  north  M5     85.452
   ``tbl_tdata``    64     in   north  M5     32.268 to 35.820 (38 bits),
                                              82.764 to 86.316 (26 bits)
   ``tbl_tlast``    1      in   north  M5     83.820
   ``tbl_tuser``    9      in   north  M5     83.148 to 86.124
   ``llr_valid``    1      out  east   M4     111.852
   ``llr_ready``    1      in   east   M4     111.948
   ``llr_data``     100    out  east   M4     109.068 to 135.276
   ``llr_last``     1      out  east   M4     118.956
   ``llr_user``     5      out  east   M4     118.092 to 120.012
   ``paddr``        12     in   south  M5     1.068 to 61.452
   ``psel``         1      in   south  M5     57.324
   ``penable``      1      in   south  M5     58.860
   ``pwrite``       1      in   south  M5     55.596
   ``pwdata``       32     in   south  M5     1.260 to 57.132
   ``prdata``       32     out  south  M5     55.500 to 61.548
   ``pready``       1      out  south  M5     57.420
   ``pslverr``      1      out  south  M5     57.228
   ``irq``          1      out  south  M5     58.668
   ``clk``          1      in   south  M5     116.940
   ``scan_en``      1      in   south  M5     117.036
   ``pclk``         1      in   south  M5     122.316
   ``presetn``      1      in   south  M5     130.092
   ``test_mode``    1      in   south  M5     131.724
   ``rst_n``        1      in   south  M5     132.588
   ``scan_in``      9      in   south  M5     115.596 to 129.804
   ``scan_out``     9      out  south  M5     115.788 to 126.732
   ===============  =====  ===  =====  =====  ================================

The table pins lie above the two channels of the table row, and the LLR pins
end below the keep-out. The routed database, the LEF, every Liberty model
and the netlist list the same 353 ports (351 signal pins and the two supply
nets).

2.1 Supply pins
---------------

VDD and VSS each have nine pins on M9, which are the vertical straps of the
block's top mesh. They are listed below.

.. table:: Supply pins

   =====  =====  ====  ==========  ==========  =====================  =====================
   Net    Layer  Pins  Width (um)  Pitch (um)  First pin, x (um)      Last pin, x (um)
   =====  =====  ====  ==========  ==========  =====================  =====================
   VDD    M9     9     1.600       21.6        6.560 to 8.160         179.360 to 180.960
   VSS    M9     9     1.600       21.6        3.360 to 4.960         176.160 to 177.760
   =====  =====  ====  ==========  ==========  =====================  =====================

Every pin runs from y 2.151 to 156.339 um. Below them the block has M8
straps of 1.6 um at a 21.6 um pitch, M7 at 10.8 um, and M5 and M6 at
5.4 um, down to the M1 and M2 rails. The chip grid must connect to all 18
pins, from the layer above through V9 or by M9 straps that continue them,
because the block's IR drop was analysed with ideal supplies on all nine
pins of each net.

2.2 IR drop share
-----------------

Static IR drop must stay within 3% per rail, and the drops of the block's
grid and the chip's grid add at the block's pins. The block's own worst
drop in the sign-off of run 21 and the share left for the chip are given
below.

.. table:: Static IR drop, run 21

   =====  ========================  ======  ============================
   Rail   Block's own worst drop    Limit   Left for the chip grid
   =====  ========================  ======  ============================
   VDD    1.52% (10.6 mV)           3%      1.48% (10.4 mV)
   VSS    1.01% (7.05 mV)           3%      1.99% (13.95 mV)
   =====  ========================  ======  ============================

The analysis ran at TT with a 0.70 V supply on the bench's workload
(87.0 mW). Each SRAM drew 6.16 mW, which is the figure of its typical-only
Liberty view on that workload and more than the 3 mW a macro that the
specification takes. The drop is therefore an estimate. The chip's grid
must keep its own drop at the M9 pins within the right-hand column under the
same load.

3. Clocks, resets and modes
===========================

The two clocks are asynchronous, and the chip needs no phase relation
between them. Every flip-flop is clocked on the rising edge. Port budgets
(section 4) count from the mean clock arrival at the block's registers, so
that mean is the block's insertion delay as the chip's clock tree sees it.
The clocks are given below with their periods in each mode.

.. table:: Clocks

   =====  ======  ======  =====  ===========  ==================  =====================
   Clock  func    shift   Duty   Uncertainty  Driver assumed      Mean register arrival
                                 setup, hold                      SS, TT, FF (run 21)
   =====  ======  ======  =====  ===========  ==================  =====================
   clk    889 ps  10 ns   50%    27 ps, 8 ps  BUFx4_ASAP7_75t_R   330.7, 246.0, 200.3 ps
   pclk   10 ns   10 ns   50%    27 ps, 8 ps  BUFx4_ASAP7_75t_R   153.5, 111.5, 89.0 ps
   =====  ======  ======  =====  ===========  ==================  =====================

At the ports the chip sees the clock through the registers at the pins.
Every port register of ``clk`` (262 in func) lies within 39.3 ps of the
mean arrival at SS, 33.8 ps at TT and 31.0 ps at FF, against the 44.45 ps
that the port budgets allow, the farthest being
``u_front/u_constants/term_restart$_SDFF_PP0_`` at every corner. Those of
``pclk`` (67) lie within 2.2, 1.9 and 2.1 ps. These are the figures of
the ``signoff`` clocks check of run 21, the same in both modes. The
register skew inside the block, 113.4 ps at SS, 88.9 ps at TT and 75.3 ps
at FF for ``clk`` (own clock check of run 21), lies between internal
registers and is timed inside the block.
The duty cycle is that of the SDC's default waveform. The chip must keep
the jitter of each clock at its pin within the uncertainty above.

Both resets are active low and may be asserted asynchronously. Inside the
block each is synchronized to its own clock on both edges by three
flip-flops. What each reset does at the ports is given below.

.. table:: Resets

   ===========  ======  =======  ====================================================
   Reset        Clock   Minimum  At the ports, when asserted alone
                        low
   ===========  ======  =======  ====================================================
   ``rst_n``    clk     40 ns    ``fft_tready``, ``tbl_tready`` and ``llr_valid``
                                 fall within 3 ``clk`` cycles of the falling edge
                                 and open again within 3 cycles of the rising edge.
                                 No beat is accepted or sent in between. An APB
                                 access to a core register ends at once with
                                 ``pslverr``, and does so for up to 4 ``pclk``
                                 cycles after the release. Tables, symbols and LLRs
                                 in flight are lost, and the input and the table
                                 loader wait for the next ``first`` flag
   ``presetn``  pclk    40 ns    The APB-side registers return to their reset
                                 values, so ``irq`` falls. The datapath and the
                                 streams run on with their configuration, and
                                 events while ``presetn`` is low are lost
   ===========  ======  =======  ====================================================

When both resets are asserted, each side behaves as above and the block
starts from the later release. At power-up the stream ports show the start
values of their registers until the first ``clk`` edge with ``rst_n`` low.
A beat in those cycles carries no data, so the FFT, the MAC and the LDPC
decoder must ignore it or hold their own valid or ready low while in reset.

The block has a mission mode and a scan shift mode, set by two ports as
shown below.

.. table:: Modes

   =====  ===========  =============  ======  ======  =========================================
   Mode   ``scan_en``  ``test_mode``  clk     pclk    Resets
   =====  ===========  =============  ======  ======  =========================================
   func   0            0              889 ps  10 ns   Synchronized, as above
   shift  1            1              10 ns   10 ns   Synchronizers bypassed. ``rst_n`` and
                                                      ``presetn`` reset their domains directly,
                                                      and the stream ports close in the cycle
                                                      in which ``rst_n`` falls
   =====  ===========  =============  ======  ======  =========================================

``scan_en`` opens every clock gate. The shift constraints hold it at 1 on
the SE pins of the scan flops and not at the port, because a gate whose SE
pin is held at 1 passes no clock edge in a timer that reads the kit's
Liberty as shipped. Held at the port, as in releases 1.0 to 1.2, such a
timer (OpenSTA with the kit's files, as an integration run would use it)
clocks only the 369 registers and SRAM clock pins behind no gate, 4.3% of
8,597, and times nothing behind a gate in shift mode. The sign-off command
reads its own copy of the kit's Liberty, in which the gates' clock arcs
carry no condition, so its shift mode clocked every register in 1.0.1 and
1.2 too (8,589 register clock pins in the timing tables of runs 10 and 16,
the same as in func). What shift mode of 1.0 to 1.2 timed at no corner was
the SE pins of the 225 clock gates, which the case analysis on the port made
constant. Since 1.2.1 they are timed from ``scan_en`` against both clocks,
and shift mode at sign-off times the endpoints below at every corner.

.. table:: Endpoints timed at sign-off, release 1.3 (run 21)

   =====  ==============  ==============  ==============================================
   Mode   Setup           Hold            Register clock pins with a clock arrival
   =====  ==============  ==============  ==============================================
   func   18,120          18,052          8,603 (8,514 ``clk``, 89 ``pclk``)
   shift  19,021          18,278          8,603 (8,514 ``clk``, 89 ``pclk``)
   =====  ==============  ==============  ==============================================

In shift mode the hold checks cover the SI pins of all 8,603 scan flops,
8,478 D pins, 226 gate enables and 226 gate SE pins. The scan chains of run
21 are listed below. Their count, clocks and ports are those of every run
since run 6, and their lengths changed with the RTL of 1.3. ASAP7 scan
flip-flops have only an inverting output, so a chain of odd length inverts
its data.

.. table:: Scan chains, run 21

   ==============  =====  ======  =========
   Chains          Clock  Flops   Inverting
   ==============  =====  ======  =========
   0 to 2, 4 to 6  clk    1,064   no
   3, 7            clk    1,065   yes
   8               pclk   89      yes
   ==============  =====  ======  =========

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The order of the flops
is written with each layout and can change from one run to the next.
Since 1.2 each chain is stitched along the clock tree after the tree is
built, so that it takes the flops of one leaf together and enters each
gate domain once. In run 21, 946 of the 8,594 links between chain
neighbours cross from one clock leaf to another, against 5,571 of 8,580
along the placement bands of 1.0.1 (``runs/clock_hold.rst``). The chain
record of the flow declares that order on its first line, and the scan
check then holds each chain to it.

4. Port budgets
===============

Every stream port is registered at the pin inside the block. The chip must
meet the delays below on its side of each pin. For an input, the data must
reach the pin no later than the maximum and no earlier than the minimum
input delay after the clock edge at the reference pin. For an output, the
chip's path from the pin to its capturing register may take up to the
maximum output delay, setup included, and must meet hold against the
minimum. The delays of each interface are listed below.

.. table:: Port delays (ps)

   ======================================  =====  ===========  ===========  ===========
   Ports                                   Clock  func         shift        Edge
                                                  max, min     max, min
   ======================================  =====  ===========  ===========  ===========
   ``fft_*`` in and out                    clk    400, 0       400, 0       west
   ``tbl_*`` in and out                    clk    445, 0       445, 0       north
   ``llr_*`` in and out                    clk    355, 0       355, 0       east
   APB ports and ``irq``                   pclk   5000, 0      5000, 0      south
   ``scan_in[7:0]``, ``scan_out[7:0]``     clk    178, 0       2000, 0      south
   ``scan_en`` (input)                     clk    178, 0       2000, 0      south
                                           pclk   none         2000, 0
   ``test_mode`` (input)                   clk    178, 0       2000, 0      south
   ``scan_in[8]``, ``scan_out[8]``         pclk   2000, 0      2000, 0      south
   ======================================  =====  ===========  ===========  ===========

Every delay is referenced to a register clock pin at the mean clock arrival
of its clock, so the clock's insertion delay in the block is already
counted. The hand-off SDC of each mode names these pins with
``-reference_pin`` (section 5).

The reset inputs carry no hold check. Their path from the pin to the first
synchronizer stage is bounded at 889 ps in mission mode. In shift mode the
synchronizers are bypassed, and the whole reset tree is bounded at 5 ns.

The SDC sets no input transition, so the slew at each input is that of the
assumed driver into the pin's load. The drivers, loads and resulting slews
are given below.

.. table:: Drivers and loads

   ==============================  ===================  =====  ==========================
   Ports                           Driver assumed       Load   Input slew at SS (run 6)
   ==============================  ===================  =====  ==========================
   Stream and APB inputs           BUFx2_ASAP7_75t_R           8.1 to 32.8 ps
   ``scan_in``, ``scan_en``        BUFx2_ASAP7_75t_R           11.8 to 107.1 ps
   ``test_mode``                   BUFx2_ASAP7_75t_R           155.7 ps
   ``clk``, ``pclk``               BUFx4_ASAP7_75t_R           56.2 ps, 49.7 ps
   ``rst_n``, ``presetn``          BUFx4_ASAP7_75t_R           15.6 ps, 15.4 ps
   Every output                                         4 fF
   ==============================  ===================  =====  ==========================

5. Views
========

``make views`` writes the hand-off views of the routed database into
``build/views`` and checks them against the database. The check requires
every port of the database in the LEF, every Liberty model and the netlist
(all 353 on run 21), and no LEF shape below M5 in the keep-out, and it
fails on any shape of the database below M5 inside the keep-out. It also
holds each mode's SDC and models to the case analysis of that mode
(section 3). A port that the mode holds has no arc in its models, and
every other input that reaches a cell has a setup or recovery arc.
``make views-fault`` shows the check failing on damaged views, on the LEF
of release 1.0 (``tests/cases/views_1_0``), on the SDC and slow model of
release 1.2.1 (``tests/cases/views_1_2_1``) and on a database with a wire
drawn into the keep-out. The views are listed below.

.. table:: Views

   ====================  =================  =====  ==============================================  =========
   File                  Corner             Mode   Written by                                      Committed
   ====================  =================  =====  ==============================================  =========
   ``feq.gds``           all                all    Copy of the flow's final GDS                    no
   ``feq.lef``           all                all    ``write_abstract_lef``, SS run, keep-out free   yes
   ``feq.v``             all                all    ``write_verilog`` without filler, tap, endcap   no
                                                   and antenna cells, SS run
   ``feq_SS.spef``       SS                 all    ``extract_parasitics``, SS run                  no
   ``feq_FF.spef``       FF                 all    ``extract_parasitics``, FF run                  no
   ``feq_func.sdc``      SS and FF          func   ``write_sdc`` of ``constraints/feq_func.sdc``   yes
   ``feq_shift.sdc``     SS and FF          shift  ``write_sdc`` of ``constraints/feq_shift.sdc``  yes
   ``feq_func_SS.lib``   SS, 0.63 V, 100 C  func   ``write_timing_model``, SS func run             yes
   ``feq_func_FF.lib``   FF, 0.77 V, 0 C    func   ``write_timing_model``, FF func run             yes
   ``feq_shift_SS.lib``  SS, 0.63 V, 100 C  shift  ``write_timing_model``, SS shift run            yes
   ``feq_shift_FF.lib``  FF, 0.77 V, 0 C    shift  ``write_timing_model``, FF shift run            yes
   ====================  =================  =====  ==============================================  =========

Each view is written by an OpenROAD run of its own. ``flow/views.tcl``
writes the SPEF of one corner, and at SS the LEF and the netlist too.
``flow/views_sdc.tcl`` writes the SDC of one mode and
``flow/views_model.tcl`` the model of one mode at one corner. A model run
loads only its corner's cells, because with both corners in one session
the fast model takes the slow corner's clock-to-output delays.
``write_timing_model`` can emit the timing groups of an input timed
against both clocks in either order from one build to the next. In the
shift models these
inputs are ``scan_en``, ``rst_n`` and ``presetn``, and the func models
have none. ``scripts/order_liberty.py`` therefore sorts the timing groups of every
pin by related pin and timing type as each model is written, so that a
rebuild is byte-equal to the committed model. ``make views-order``, which
CI runs, reverses the groups of one pin in a copy of each committed model
and shows the step restoring the committed file. The platform has one set
of extraction rules, so both SPEF files hold the same parasitics. ``make
views-commit`` copies the LEF, both SDC files and the four models into
``views/``. Each of them is a ``[[rebuilt]]`` entry of
``signoff/feq.toml``, so every sign-off run compares the committed file
with the one rebuilt from its own layout, and ``make signoff`` builds the
views before it runs the checks.

Each hand-off SDC holds the sign-off constraints of its mode. They are
read on the routed database with the SPEF and cells of SS and FF and
written back with ``write_sdc``. The sign-off constraints place their
port delays through the clock-arrival procedures of the sign-off command,
which pick the register clock pin nearest the mean arrival of each clock.
The hand-off SDC names the pin chosen at SS and FF together as
``-reference_pin``, so it reads without those procedures. The func SDC
holds ``scan_en`` and ``test_mode`` at 0 at the ports. The shift SDC holds
``test_mode`` at 1 at its port and the SE pins of the scan flops at 1, and
times ``scan_en`` into the SE pins of the clock gates against both clocks.

The flow's own SDC is not handed off. It leaves ``scan_en`` free, with a
false path for setup from it, so that one layout run repairs the hold of
both modes, and it limits fanout to 64 for repair.

Each model is written from its mode's hand-off SDC without its
``set_driving_cell`` lines, because ``write_timing_model`` would otherwise
add the assumed driver's delay to every arc. Their arcs start at the pins,
and the chip's timing adds its own drivers. In the func models
``scan_en`` and ``test_mode`` have no arcs. In the shift models
``test_mode`` has none, and ``scan_en`` has setup and hold arcs against
``clk`` and ``pclk``. The models are written with the derates of the
SDC in force, which are the same in both modes and are listed below.

.. table:: Derates

   ==========================  =============  ==================
   Cells                       Early, late    Delays
   ==========================  =============  ==================
   Standard cells and nets     0.95, 1.05     Cell and net
   ``fakeram_256x64``          0.90, 1.10     Cell
   ==========================  =============  ==================

The SRAM has only a typical view (TT, 0.7 V, 25 C), and the flow and the
block models read that view at every corner. The SS and FF models therefore
carry the SRAM arcs of the typical view, widened by the doubled derate
above in place of slow and fast SRAM data. ``signoff/feq.toml`` sets no
derate of its own for the macro. The SRAM power (49.3 mW of the 87.0 mW
workload total at TT in run 21) and every figure built on it, such as the IR
drop in section 2.2, are estimates.

6. Known limits of this release
===============================

Sign-off passes on run 21. One target of the specification is missed, and
it stands in ``signoff/pending`` with the figures of run 21.

.. table:: Open items, run 21

   ===========================  ==========================================================
   Key                          Figure and cause
   ===========================  ==========================================================
   ``power_partial_ratio``      Partial load (every data subcarrier at 4 bits) at 76.3%
                                of full load against 65% (28.76 of 37.67 mW, routed
                                netlist with SPEF, TT), mixed loads of 1 to 4 bits at
                                72.9%, the burst without pilots at 72.7% on run 9's
                                netlist. A budget of seven changes reaches at best
                                66.6%, because the rotator turns every data subcarrier
                                in every input cycle at every load
                                (``runs/power_partial.rst``)
   ===========================  ==========================================================

Hold has little margin at both corners. It is +4.1 ps at SS, from
``scan_in[1]`` into the SI pin of a scan flop, and +4.3 ps at FF, from
``tbl_tuser[4]`` into ``u_front/u_tbl_in/push_data[69]``, so the chip
should keep the port budgets of section 4 exactly. Setup at SS is +14.3
ps. The setup ECO of 1.2 is no longer in the flow, because setup met its
margin on the routed database. The port skew ECO of 1.3
(``flow/eco_port_skew.tcl``) swapped two clock buffers above
``u_front/u_constants/term_restart``, ``clkbuf_leaf_14_clk_regs`` and
``clock_split_buffer_31``, from ``BUFx16f_ASAP7_75t_L`` to
``BUFx16f_ASAP7_75t_SL`` of the same footprint, and no wire changed.

Release 1.2 lowered the hold buffers (12,993 to 3,599) and the
standard-cell area (11,199 to 10,514 um2) on the RTL, outline, pins and
views interface of 1.0.1. Release 1.2.1 kept that layout and changed the
shift constraints alone (section 3), and release 1.3 lays out its repaired
RTL again on the same outline, pins and macros. The targets of 1.2 for
register skew, mean clock arrival and clock tree power are still missed
(``runs/clock_hold.rst``). The clock tree and gates draw 11.625 mW at full
load in run 21, and the clock structure that the three targets need is not
built yet (``runs/clock_structure.rst``). The port interface of the views
is unchanged since 1.0.1: the same 353 ports on the same edges and layers,
and the same keep-out.
